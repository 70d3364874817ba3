#!/usr/bin/env python3
import argparse
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import netlist_sim
from netlist_sim import BUILD, FLOW_BUILD, CheckError

BENCH = Path(__file__).with_name("reset_x_tb.v")


def run(name, netlist):
    """Simulates one netlist; returns its verdict and the lines to show."""
    lines = []
    try:
        output, seconds = netlist_sim.simulate(BENCH, "reset_x_tb", netlist, BUILD / name, timeout=900)
    except (CheckError, OSError) as error:
        return False, [f"FAIL reset_x {name}: {error}"]
    failures = None
    for line in output.splitlines():
        if line.startswith("FAIL "):
            lines.append(f"FAIL {name}: {line[5:]}")
        elif line.startswith("reset_x: "):
            match = re.match(r"reset_x: (\d+) failures", line)
            if match:
                failures = int(match.group(1))
            else:
                lines.append(f"{name}: {line[9:]}")
    if failures is None:
        lines.append(f"FAIL reset_x {name}: the bench ended without a verdict (see {BUILD / name / 'sim.log'})")
        return False, lines
    verdict = "PASS" if failures == 0 else "FAIL"
    lines.append(f"{verdict} {name}: {failures} failures in {seconds:.0f} s ({netlist})")
    return failures == 0, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", default=[], metavar="NAME=FILE",
                        help="netlist to simulate in place of the flow's")
    args = parser.parse_args()

    start = time.time()
    netlists = []
    try:
        if args.netlist:
            for item in args.netlist:
                name, _, path = item.partition("=")
                netlists.append((name, netlist_sim.require_file(path, "netlist")))
        else:
            netlists.append(("synth", netlist_sim.require_file(FLOW_BUILD / "1_synth.v", "synthesized netlist")))
            if (FLOW_BUILD / "4_2_scan_stitch.odb").is_file():
                odb, netlist = netlist_sim.layout_netlist()
                netlists.append((odb.stem, netlist))
    except (CheckError, OSError) as error:
        netlist_sim.fail("reset_x", error)

    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda item: run(*item), netlists))
    for _, lines in results:
        for line in lines:
            print(line)
    passed = sum(ok for ok, _ in results)
    failed = len(results) - passed
    print(f"reset_x: {len(results)} netlists in {time.time() - start:.0f} s")
    print(f"reset_x: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
