import argparse
import json
import os
import re
import subprocess
import sys
from glob import glob
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests/netlist"))
import netlist_sim  # noqa: E402

TEST_NAME = re.compile(r"\+test=(\S+)")
RULE = re.compile(r"a queued estimate left (\d+) cycles after its window's last decision word, under the (\d+) of the others")


def fail(message):
    print(f"FAIL test-bench-rules: {message}")
    sys.exit(1)


def backpressure_run(design):
    for plusargs in design["bench"]["plusargs"]:
        name = TEST_NAME.search(plusargs)
        if name and name.group(1).split("/")[-1] == "backpressure":
            return plusargs.split()
    fail("the design description names no backpressure run")


def build(design, folder):
    rtl = sorted(f for pattern in design["files"] for f in glob(str(ROOT / pattern)))
    if not rtl:
        fail("the design description's files match nothing")
    defines = [f"-D{name}={value}" for name, value in (design.get("defines") or {}).items()]
    os.environ["NETLIST_BUILD"] = str(folder)
    try:
        models = netlist_sim.write_models()
    except (netlist_sim.CheckError, OSError) as error:
        fail(error)
    rams = [str(m) for m in models if m.name.startswith(("seq_q_delay", "fakeram", "fakeregfile"))]
    bench = [str(ROOT / f) for f in design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "-j", "4", "--Mdir", str(folder / "obj"),
               "--top-module", design["bench"]["top"], "-o", "bench", *defines, f"-I{ROOT / 'rtl'}", f"-I{ROOT / 'tb'}",
               *rams, *rtl, *bench]
    with open(folder / "build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the bench did not build, see {folder / 'build.log'}")
    return folder / "obj/bench"


def run(binary, folder, case, name, extra):
    log = folder / f"{name}.log"
    with open(log, "w") as out:
        status = subprocess.run([str(binary), *case, *extra], cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                timeout=300).returncode
    return status, log.read_text()


def main():
    parser = argparse.ArgumentParser(description="the bench's queued-estimate rule at and one cycle under its latency")
    parser.add_argument("design")
    parser.add_argument("build")
    options = parser.parse_args()
    design_file = ROOT / options.design
    if not design_file.is_file():
        fail(f"{options.design} is missing")
    design = json.loads(design_file.read_text())
    case = backpressure_run(design)
    name = TEST_NAME.search(" ".join(case)).group(1)
    if not any((ROOT / data / name).is_dir() for data in design["bench"]["data"]):
        fail(f"the case folder of {name} is missing")
    folder = (ROOT / options.build).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    binary = build(design, folder)
    print(f"{options.design}: {' '.join(case)}")

    # clean run
    status, text = run(binary, folder, case, "clean", [])
    if status != 0 or "BENCH PASS" not in text or "BENCH FAIL" in text:
        fail("the backpressure run does not pass without the shift")
    floor = re.search(r"earliest estimate behind other words: (\d+) cycles", text)
    latency = re.search(r"estimate timing: \d+ estimates (\d+) cycles", text)
    if not floor or not latency:
        fail("the backpressure run reports no estimate behind other words")
    floor, latency = int(floor.group(1)), int(latency.group(1))
    print(f"clean run: estimates {latency} cycles after their window's last decision word, earliest queued {floor}")

    # the earliest queued estimate taken as offered at exactly the fixed latency, then one cycle under it
    status, text = run(binary, folder, case, "boundary", [f"+queued_offer_shift={floor - latency}"])
    if status != 0 or "BENCH PASS" not in text or "BENCH FAIL" in text:
        fail(f"a queued estimate at exactly {latency} cycles was failed")
    status, text = run(binary, folder, case, "early", [f"+queued_offer_shift={floor - latency + 1}"])
    found = RULE.search(text)
    if "BENCH PASS" in text or not found or int(found.group(1)) != latency - 1:
        fail(f"a queued estimate at {latency - 1} cycles was not failed by the queued-estimate rule")
    print(f"early run: {found.group(0)}")
    print(f"test-bench-rules: {options.design}: the queued-estimate rule failed one cycle early and passed at the boundary")


if __name__ == "__main__":
    main()
