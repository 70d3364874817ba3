#!/usr/bin/env python3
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

ROOT = Path(__file__).resolve().parents[2]
FAILURE = re.compile(r"%Error|Assertion failed")
FINISH_NOTE = re.compile(r"^- \S+:\d+: Verilog \$finish$")
TEST_NAME = re.compile(r"\+test=(\S+)")


def fail(message):
    print(f"FAIL assertions: {message}")
    sys.exit(1)


def sources(design, rtl):
    found = []
    for pattern in design["files"]:
        if rtl is None:
            matches = glob(str(ROOT / pattern))
        else:
            matches = glob(str(rtl / Path(pattern).name))
        if not matches:
            fail(f"no file matches {pattern}" + (f" in {rtl}" if rtl else ""))
        found += sorted(matches)
    return found


def defines(table):
    return [f"-D{name}={value}" for name, value in (table or {}).items()]


def build(design, rtl, folder):
    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    rtl_files = sources(design, rtl)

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
    include = Path(rtl_files[0]).parent
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "-j", "4",
               "--Mdir", str(folder / "obj"), "--top-module", design["bench"]["top"], "-o", "bench",
               *defines(design.get("defines")), *defines(design["bench"].get("defines")),
               f"-I{include}", f"-I{ROOT / 'tb'}", *models, *rtl_files, *bench]
    binary = folder / "obj/bench"
    binary.unlink(missing_ok=True)
    log = folder / "build.log"
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not binary.is_file():
        fail(f"the bench did not build with --assert (status {status}), see {log}")
    print(f"built the bench with --assert on {len(rtl_files)} RTL files from {include} in {time.time() - start:.0f} s",
          flush=True)
    return binary


def missing_case(design, plusargs):
    name = TEST_NAME.search(plusargs)
    if name is None:
        return None
    folders = [ROOT / data / name.group(1) for data in design["bench"]["data"]]
    if any(folder.is_dir() for folder in folders):
        return None
    return folders[0].relative_to(ROOT)


def run(binary, folder, design, plusargs, extra, label):
    name = re.sub(r"\W+", "_", label.replace("+test=", "").replace("+", "")).strip("_")
    log = folder / f"{name}.log"
    log.unlink(missing_ok=True)
    missing = missing_case(design, plusargs)
    if missing is not None:
        return f"FAIL {label}: case folder {missing} is missing"
    seconds = design["bench"]["seconds"]
    period = design["clocks"][0]["period_ns"]
    began = time.time()

    # The simulator's own report is dropped and its $finish note skipped, so
    # that the last line is the bench's.
    try:
        with open(log, "w") as output:
            status = subprocess.run([str(binary), "+verilator+quiet", *extra, *plusargs.split(), f"+period_ns={period}"],
                                    cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=seconds).returncode
    except subprocess.TimeoutExpired:
        return f"FAIL {label}: ran past {seconds} s, see {log}"
    elapsed = time.time() - began

    lines = log.read_text(errors="replace").splitlines()
    found = [line for line in lines if FAILURE.search(line)]
    last = next((line for line in reversed(lines) if line.strip() and not FINISH_NOTE.match(line)), "")
    if found:
        return f"FAIL {label}: {found[0].strip()} ({elapsed:.1f} s), see {log}"
    if status != 0:
        return f"FAIL {label}: stopped with status {status} ({elapsed:.1f} s), see {log}"
    if last.strip() != "BENCH PASS":
        return f"FAIL {label}: last line '{last.strip()}' ({elapsed:.1f} s), see {log}"
    return f"PASS {label}: BENCH PASS ({elapsed:.1f} s)"


def workload(runs):
    named = [plusargs for plusargs in runs if "workload" in plusargs]
    return named[0] if named else runs[0]


def main():
    parser = argparse.ArgumentParser(description="the bench of a design description, built with assertions on")
    parser.add_argument("--workload", action="store_true", help="the design's workload run alone")
    parser.add_argument("--rtl", help="folder that holds the design's files in place of their own")
    parser.add_argument("--random-starts", type=int, default=0, metavar="N",
                        help="also run the workload from random initial values, seeds 1 to N")
    parser.add_argument("design")
    parser.add_argument("build")
    options = parser.parse_args()

    design_file = ROOT / options.design
    if not design_file.is_file():
        fail(f"{options.design} is missing")
    design = json.loads(design_file.read_text())
    runs = design["bench"]["plusargs"]
    if not runs:
        fail(f"{options.design} names no run")
    if options.workload:
        runs = [workload(runs)]
    folder = (ROOT / options.build).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    rtl = (ROOT / options.rtl).resolve() if options.rtl else None
    binary = build(design, rtl, folder)

    # zero start, as sign-off's bench
    results = []
    for plusargs in runs:
        results.append(run(binary, folder, design, plusargs, [], plusargs))
        print(results[-1], flush=True)

    # Verilator's random initial values, flops and memories alike
    start = workload(runs)
    for seed in range(1, options.random_starts + 1):
        extra = ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
        results.append(run(binary, folder, design, start, extra, f"{start} random start {seed}"))
        print(results[-1], flush=True)

    passed = sum(line.startswith("PASS") for line in results)
    print(f"assertions: {passed} of {len(results)} runs of {options.design} passed with assertions on")
    sys.exit(0 if passed == len(results) else 1)


if __name__ == "__main__":
    main()
