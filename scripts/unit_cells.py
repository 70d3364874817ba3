#!/usr/bin/env python3
import json
import re
import sys

UNIT_ORDER = [
    "reset_sync", "lane_rx", "step_join", "aligner", "det_parser", "xtp_regs",
    "run_ctrl", "bit_history", "correlator", "history_bank", "solver",
    "solver_mul", "recip_seed", "estimator", "servo_out", "barwing_xtp",
]
FLOP = re.compile(r"(DFF|ASYNC_DFF|SDF|DHL|DLL)")
MACRO = re.compile(r"fake(ram|regfile)_")


def classify(cell_type):
    if MACRO.match(cell_type):
        return "macros"
    if cell_type.startswith("ICG"):
        return "clock_gates"
    if FLOP.match(cell_type):
        return "flops"
    return "combinational"


def read_units(path):
    with open(path) as channel:
        modules = json.load(channel)["modules"]
    modules = {name.lstrip("\\"): data for name, data in modules.items()}
    units = []
    for name, data in modules.items():
        unit, _, instance = name.partition("$")
        instance = instance.partition(".")[2] or "(top)"
        counts = {"flops": 0, "clock_gates": 0, "combinational": 0, "macros": 0}
        children = []
        for cell_type, number in data["num_cells_by_type"].items():
            cell_type = cell_type.lstrip("\\")
            if cell_type in modules:
                children.append(cell_type)
            else:
                counts[classify(cell_type)] += number
        counts["cells"] = counts["flops"] + counts["clock_gates"] + counts["combinational"]
        units.append({"name": name, "unit": unit, "instance": instance,
                      "children": children, **counts})
    units.sort(key=lambda item: (UNIT_ORDER.index(item["unit"]), item["instance"]))
    return units


def read_flat(path):
    total = None
    macros = 0
    with open(path) as channel:
        for line in channel:
            fields = line.split()
            if len(fields) == 3 and fields[2] == "cells" and total is None:
                total = int(fields[0])
            elif len(fields) == 3 and MACRO.match(fields[2]):
                macros += int(fields[0])
    if total is None:
        sys.exit(f"no cell count in {path}")
    return total - macros, macros


def main():
    units_json, flat_stat, report = sys.argv[1:4]
    units = read_units(units_json)
    by_name = {item["name"]: item for item in units}
    flat_cells, flat_macros = read_flat(flat_stat)

    lines = ["Mapped cells by unit instance, hierarchy kept at the units", ""]
    lines.append(f"{'instance':36} {'unit':13} {'flops':>6} {'icg':>4} {'combinational':>13} {'cells':>7} {'macros':>6}")
    for item in units:
        lines.append(f"{item['instance']:36} {item['unit']:13} {item['flops']:6d} {item['clock_gates']:4d} "
                     f"{item['combinational']:13d} {item['cells']:7d} {item['macros']:6d}")

    # by unit, each instance alone
    lines += ["", "Cells by unit, without the units below it", ""]
    lines.append(f"{'unit':13} {'instances':>9} {'each':>11} {'total':>7}")
    kinds = []
    for item in units:
        if item["unit"] not in kinds:
            kinds.append(item["unit"])
    for kind in kinds:
        counts = [item["cells"] for item in units if item["unit"] == kind]
        each = str(counts[0]) if len(set(counts)) == 1 else f"{min(counts)} to {max(counts)}"
        lines.append(f"{kind:13} {len(counts):9d} {each:>11} {sum(counts):7d}")

    # the solver with its multipliers and seed table
    def subtree(item):
        return item["cells"] + sum(subtree(by_name[child]) for child in item["children"])

    for item in units:
        if item["unit"] == "solver":
            lines.append(f"{'solver with its parts':35} {subtree(item):7d}")

    unit_sum = sum(item["cells"] for item in units)
    unit_macros = sum(item["macros"] for item in units)
    difference = unit_sum - flat_cells
    lines += ["", "Totals, standard cells without macros", ""]
    lines.append(f"{'sum of the units':36} {unit_sum:7d}")
    lines.append(f"{'flat synthesis, synth_stat.txt':36} {flat_cells:7d}")
    lines.append(f"{'difference':36} {difference:+7d} ({100.0 * difference / flat_cells:+.1f}% of flat)")
    lines.append(f"{'macros, units and flat':36} {unit_macros:7d} {flat_macros:7d}")

    with open(report, "w") as channel:
        channel.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
