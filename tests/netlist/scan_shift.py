#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

import netlist_sim
from netlist_sim import BUILD, FLOW_BUILD, CheckError

CHAIN_CLOCKS = ["core_clk"] * 8 + ["rd0_clk", "rd1_clk", "rd2_clk"]

# strobes compared after each chain is flushed
OVERLAP = 256


def chain_lengths(report):
    lengths = {}
    for line in netlist_sim.require_file(report, "chain report").read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) < 3:
            continue
        chain, clock, flops = int(fields[0]), fields[1], int(fields[2])
        if chain >= len(CHAIN_CLOCKS) or clock != CHAIN_CLOCKS[chain]:
            raise CheckError(f"{report} puts chain {chain} on {clock}")
        lengths[chain] = flops
    if sorted(lengths) != list(range(len(CHAIN_CLOCKS))):
        raise CheckError(f"{report} lists chains {sorted(lengths)}, not 0 to {len(CHAIN_CLOCKS) - 1}")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", help="stitched database (default: the newest after stitching)")
    parser.add_argument("--netlist", help="Verilog netlist to simulate in place of the database's")
    parser.add_argument("--report", default=str(FLOW_BUILD / "reports/scan_chains.txt"))
    parser.add_argument("--name", default="scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    start = time.time()
    try:
        lengths = chain_lengths(args.report)
        if args.netlist:
            netlist = netlist_sim.require_file(args.netlist, "netlist")
            print(f"scan_shift: netlist {netlist}")
        else:
            odb, netlist = netlist_sim.layout_netlist(args.odb)
            print(f"scan_shift: netlist of {odb}")
        cycles = max(lengths.values()) + OVERLAP
        plusargs = [f"+cycles={cycles}", f"+seed={args.seed}"]
        plusargs += [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
        output, seconds = netlist_sim.simulate(Path(__file__).with_name("scan_shift_tb.v"), "scan_shift_tb",
                                               netlist, BUILD / args.name, plusargs)
    except (CheckError, OSError) as error:
        netlist_sim.fail("scan_shift", error)

    results = [line for line in output.splitlines() if re.match(r"^(PASS|FAIL) ", line)]
    closing = [line for line in output.splitlines() if line.startswith("scan_shift: ")]
    for line in results:
        print(line)
    passed = {line.split()[2] for line in results if line.startswith("PASS chain ")}
    failed = {line.split()[2] for line in results if line.startswith("FAIL chain ")}
    if any(line.startswith("FAIL scan_shift") for line in results):
        failed.add("bench")
    passed, failed = len(passed - failed), len(failed)
    if not closing or passed + failed < len(CHAIN_CLOCKS):
        print(f"FAIL scan_shift: the bench ended without a result for every chain (see {BUILD / args.name / 'sim.log'})")
        failed = max(failed, 1)
    print(f"scan_shift: {cycles} shift cycles in {seconds:.0f} s, {time.time() - start:.0f} s in all")
    print(f"scan_shift: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
