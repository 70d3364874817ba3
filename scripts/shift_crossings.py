#!/usr/bin/env python3
"""Judge the reset pins' crossings in shift mode against a configuration.

Sign-off's crossings check does not search mode shift ("mode shift only
shifts scan chains, and was not searched"), although the lane control flops
are clocked in shift, are on no chain, and take their asynchronous clears
from the lane reset pins. This check stands in for that part. It reads the
trace that scripts/shift_crossings.tcl writes (every endpoint that each reset
pin reaches under the shift SDC's case analysis) and the configuration's
[[crossing]] entries whose modes are shift alone, which sign-off takes first
in that mode, and fails when:

- a register that a reset pin reaches is taken by no such entry (the first
  entry whose 'from' names the pin and whose 'to' matches the register takes
  it, as in sign-off);
- such an entry has no 'to', so that it would take any register that a later
  change puts behind the pins;
- a pattern of an entry's 'to' takes nothing (a stale name);
- an entry takes registers of more than one kind (below), so that one reason
  is made to cover paths of different structure;
- the trace is missing, empty, lacks a reset pin, or has a line or an
  endpoint that this script cannot read.

Each endpoint is classed from the trace: 'held scan mux' (the D pin of a
scan flop whose SE is held at 1), 'held clock gate' (the enable of a clock
gate whose SE is held at 1), 'asynchronous clear' (a recovery or removal
check), 'blocked' (a gate that is not a register and whose outputs are all
held constant), 'data' (any other register or macro pin). Blocked endpoints
are not crossings and are listed as such. Held scan muxes and held clock
gates are one kind, 'held by scan_en'; asynchronous clears and data are one
kind each. The report gives each entry's registers by class, so that its
reason can be read against what it takes. OpenSTA passes no clock edge
through a clock gate whose SE is held at 1, so the registers behind such a
gate show clock '-' in the trace.

A pattern matches a register name as sign-off's do: '[*]' stands for one
index, '*' for any text, and a pattern without the trailing indices of a
register (its bits) matches every bit. The suffix that synthesis appends to
some register names ('$_SDFFE_PP0P_') is dropped.
"""
import argparse
import re
import sys
import tomllib

FIELDS = ["port", "pin", "instance", "cell", "register", "role", "clock", "se", "outputs"]


def pattern_regex(pattern):
    out = ""
    i = 0
    while i < len(pattern):
        if pattern.startswith("[*]", i):
            out += r"\[\d+\]"
            i += 3
        elif pattern[i] == "*":
            out += ".*"
            i += 1
        else:
            out += re.escape(pattern[i])
            i += 1
    return re.compile(out + r"(\[\d+\])*$")


def register_name(instance):
    return instance.split("$", 1)[0]


def group_name(register):
    """The register's name with every index written [*] and its bits dropped."""
    base = re.sub(r"(\[\d+\])+$", "", register)
    return re.sub(r"\[\d+\]", "[*]", base)


def classify(row):
    pin = row["pin"].rsplit("/", 1)[-1]
    if row["role"] in ("recovery", "removal"):
        return "asynchronous clear" if row["register"] == "1" else None
    if row["register"] == "1":
        if row["se"] == "1" and pin == "D":
            return "held scan mux"
        return "data"
    if row["cell"].startswith("ICG") and pin == "ENA" and row["se"] == "1":
        return "held clock gate"
    outputs = row["outputs"].split(",") if row["outputs"] != "-" else []
    if outputs and all(o.rsplit("=", 1)[-1] in ("0", "1") for o in outputs):
        return "blocked"
    return None


KIND = {
    "held scan mux": "held by scan_en",
    "held clock gate": "held by scan_en",
    "asynchronous clear": "asynchronous clear",
    "data": "data",
}


def read_trace(path, resets):
    problems = []
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return [], [f"the trace cannot be read: {error}"]
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        parts = line.split("\t")
        if len(parts) != len(FIELDS):
            problems.append(f"{path}:{number}: unparsed line: {line[:200]}")
            continue
        row = dict(zip(FIELDS, parts))
        if row["port"] not in resets:
            problems.append(f"{path}:{number}: {row['port']} is not a reset pin of the design")
            continue
        row["class"] = classify(row)
        if row["class"] is None:
            problems.append(f"{path}:{number}: endpoint {row['pin']} ({row['cell']}, {row['role']}) cannot be classed")
            continue
        rows.append(row)
    for port in resets:
        if not any(r["port"] == port for r in rows):
            problems.append(f"the trace has no endpoint of {port}")
    return rows, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config", help="sign-off configuration (signoff/NAME.toml)")
    parser.add_argument("trace", help="TSV from scripts/shift_crossings.tcl")
    parser.add_argument("--resets", nargs="+", required=True, help="the design's reset pins")
    parser.add_argument("--mode", default="shift")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    entries = [e for e in config.get("crossing", []) if e.get("modes") == [args.mode]]
    rows, problems = read_trace(args.trace, args.resets)
    failures = list(problems)

    compiled = []
    for index, entry in enumerate(entries):
        label = f"{entry.get('scheme', '?')}/{entry.get('from', ['?'])[0]} (shift entry {index + 1})"
        if "to" not in entry:
            failures.append(f"{label} has no 'to': it takes every register that its pins reach in {args.mode}, and any that a later change puts there")
        patterns = [(p, pattern_regex(p)) for p in entry.get("to", [])]
        compiled.append((label, entry, patterns))

    taken = {label: {} for label, _, _ in compiled}
    used = {(label, p) for label, _, patterns in compiled for p, _ in patterns}
    used = {key: 0 for key in used}
    unlisted = {}
    blocked = []
    for row in rows:
        if row["class"] == "blocked":
            blocked.append(row)
            continue
        register = register_name(row["instance"]) if row["instance"] != "-" else row["pin"]
        owner = None
        for label, entry, patterns in compiled:
            if row["port"] not in entry.get("from", []):
                continue
            if "to" not in entry:
                owner = label
                break
            hit = next((p for p, regex in patterns if regex.match(register)), None)
            if hit is not None:
                used[(label, hit)] += 1
                owner = label
                break
        key = (row["class"], group_name(register), row["clock"])
        if owner is None:
            unlisted.setdefault(key, set()).add(row["port"])
        else:
            taken[owner].setdefault(key, set()).add(row["port"])

    for label, groups in taken.items():
        kinds = sorted({KIND[kind] for (kind, _, _) in groups})
        if len(kinds) > 1:
            failures.append(f"{label} takes registers of {len(kinds)} kinds ({', '.join(kinds)}): one reason cannot describe them all")
    for (label, pattern), count in sorted(used.items()):
        if count == 0:
            failures.append(f"{label}: 'to' pattern {pattern} takes no register")
    for (kind, group, clock), ports in sorted(unlisted.items()):
        failures.append(f"unlisted in {args.mode}: {' '.join(sorted(ports))} -> {group} ({kind}, clock {clock})")

    print(f"shift crossings of {args.config} from {args.trace}")
    print(f"{len(rows)} endpoints of {' '.join(args.resets)} in mode {args.mode}; {len(entries)} entries for {args.mode} alone")
    for label, entry, _ in compiled:
        groups = taken[label]
        kinds = {}
        for (kind, _, _), _ in groups.items():
            kinds[kind] = kinds.get(kind, 0) + 1
        summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "nothing"
        print(f"{label}: takes {len(groups)} register groups: {summary}")
        for (kind, group, clock), ports in sorted(groups.items()):
            print(f"    {kind:18s} {group} (clock {clock}) from {' '.join(sorted(ports))}")
    for row in blocked:
        print(f"not a crossing: {row['port']} -> {row['pin']} ({row['cell']}, outputs {row['outputs']} held by case analysis)")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"shift crossings: FAIL ({len(failures)} items)")
        return 1
    print("shift crossings: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
