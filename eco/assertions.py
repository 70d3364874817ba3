#!/usr/bin/env python3
"""Runs the bench of eco/design.json on patched RTL built with assertions on.

usage: eco/assertions.py [--run PLUSARGS] RTL_FOLDER BUILD_FOLDER
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from glob import glob
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FAILURE = re.compile(r"%Error|Assertion failed")
FINISH_NOTE = re.compile(r"^- \S+:\d+: Verilog \$finish$")


def fail(message):
    print(f"FAIL eco-assertions: {message}")
    sys.exit(1)


def build(rtl, folder, design):
    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    sources = sorted(glob(str(rtl / "*.sv")))
    if not sources:
        fail(f"no RTL in {rtl}")

    # macro and clock gate models, the run-time copies of the netlist checks
    os.environ["NETLIST_BUILD"] = str(folder)
    sys.path.insert(0, str(ROOT / "tests/netlist"))
    import netlist_sim
    try:
        models = netlist_sim.write_models()
    except (netlist_sim.CheckError, OSError) as error:
        fail(error)
    models = [str(m) for m in models if m.name.startswith(("seq_q_delay", "fakeram", "fakeregfile"))]

    bench = [str(ROOT / name) for name in design["bench"]["files"]]
    for name in bench:
        if not Path(name).is_file():
            fail(f"bench file {name} is missing")
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "-j", "4",
               "--Mdir", str(folder / "obj"), "--top-module", design["bench"]["top"], "-o", "bench",
               f"-I{rtl}", f"-I{ROOT / 'tb'}", *models, *sources, *bench]
    binary = folder / "obj/bench"
    binary.unlink(missing_ok=True)
    log = folder / "build.log"
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not binary.is_file():
        fail(f"the bench did not build with --assert (status {status}), see {log}")
    print(f"built the bench with --assert on {len(sources)} RTL files from {rtl} in {time.time() - start:.0f} s", flush=True)
    return binary


def run(binary, folder, plusargs, seconds):
    name = re.sub(r"\W+", "_", plusargs.replace("+test=", "").replace("+", "")).strip("_")
    log = folder / f"{name}.log"
    log.unlink(missing_ok=True)
    began = time.time()

    # The simulator's own report is dropped and its $finish note skipped, so
    # that the last line is the bench's.
    try:
        with open(log, "w") as output:
            status = subprocess.run([str(binary), "+verilator+quiet", *plusargs.split(), "+period_ns=1.0"], cwd=ROOT,
                                    stdout=output, stderr=subprocess.STDOUT, timeout=seconds).returncode
    except subprocess.TimeoutExpired:
        return f"FAIL {plusargs}: ran past {seconds} s, see {log}"
    elapsed = time.time() - began

    lines = log.read_text(errors="replace").splitlines()
    found = [line for line in lines if FAILURE.search(line)]
    last = next((line for line in reversed(lines) if line.strip() and not FINISH_NOTE.match(line)), "")
    if found:
        return f"FAIL {plusargs}: {found[0].strip()} ({elapsed:.1f} s), see {log}"
    if status != 0:
        return f"FAIL {plusargs}: stopped with status {status} ({elapsed:.1f} s), see {log}"
    if last.strip() != "BENCH PASS":
        return f"FAIL {plusargs}: last line '{last.strip()}' ({elapsed:.1f} s), see {log}"
    return f"PASS {plusargs}: BENCH PASS ({elapsed:.1f} s)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", help="one run's plusargs in place of every run of eco/design.json")
    parser.add_argument("rtl")
    parser.add_argument("build")
    options = parser.parse_args()

    design_file = ROOT / "eco/design.json"
    if not design_file.is_file():
        fail(f"{design_file} is missing")
    design = json.loads(design_file.read_text())
    folder = (ROOT / options.build).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    binary = build((ROOT / options.rtl).resolve(), folder, design)

    runs = [options.run] if options.run else design["bench"]["plusargs"]
    results = []
    for plusargs in runs:
        results.append(run(binary, folder, plusargs, design["bench"]["seconds"]))
        print(results[-1], flush=True)
    passed = sum(line.startswith("PASS") for line in results)
    print(f"eco-assertions: {passed} of {len(results)} runs passed with assertions on")
    sys.exit(0 if passed == len(results) else 1)


if __name__ == "__main__":
    main()
