import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_BUILD = ROOT / (os.environ.get("FLOW_BUILD") or "build/barwing_xtp12/flow")
BUILD = ROOT / (os.environ.get("NETLIST_BUILD") or "build/netlist")
REGFILE_MODEL = ROOT / "models/fakeregfile_128x64.v"

# stage databases, 4_2_scan_stitch and later are stitched
LAYOUT_STAGE = re.compile(r"^([4-9])_(?:(\d+)_)?\w+\.odb$")


class CheckError(Exception):
    pass


def fail(check, message):
    print(f"FAIL {check}: {message}")
    sys.exit(1)


def require_tool(name):
    if shutil.which(name) is None:
        raise CheckError(f"{name} is not installed")


def require_file(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{what} {path} is missing")
    return path


def kit_models():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's cell models can't be found")
    verilog = Path(flow_home) / "platforms/asap7/verilog"
    cells = verilog / "stdcell"
    files = {
        "seq": require_file(cells / "asap7sc7p5t_SEQ_RVT_TT_220101.v", "kit cell model"),
        "ram": require_file(verilog / "fakeram_256x128.v", "kit macro model"),
    }
    files["combinational"] = [
        require_file(cells / f"asap7sc7p5t_{group}_RVT_TT_201020.v", "kit cell model")
        for group in ("AO", "INVBUF", "OA", "SIMPLE")
    ]
    files["physical"] = require_file(cells / "empty.v", "kit cell model")
    return files


_models = []
_models_lock = threading.Lock()


def prepare_models():
    with _models_lock:
        if not _models:
            _models.extend(write_models())
    return list(_models)


def write_models():
    """Run-time copies of the two kit models that need a change, in the build folder."""
    kit = kit_models()
    models = BUILD / "models"
    models.mkdir(parents=True, exist_ok=True)

    # Flop and latch outputs get 50 ps, so that a flop behind a deeper
    # zero-delay clock path still samples the old value of its neighbour.
    seq = kit["seq"].read_text()
    seq, count = re.subn(r"^(\s*)buf \((QN?), ", r"\1buf #(0.05) (\2, ", seq, flags=re.M)
    if count == 0:
        raise CheckError(f"no flop output found in {kit['seq']}")

    # The timing-check gates and the delayed inputs of the checks are dropped,
    # so that each flop reads its pins directly. They took 40% of the run time.
    seq = re.sub(r"^\s*// Timing\n.*?^\s*endspecify\n", "", seq, flags=re.M | re.S)
    seq = re.sub(r"\bdelayed_(\w+)", r"\1", seq)
    (models / "seq_q_delay.v").write_text(seq)

    # The kit's 256x128 model ORs new data into the old word. The copy writes
    # the word, and drops the specify block (Icarus can't parse it) and the
    # per-cycle warning on an unknown address.
    ram = kit["ram"].read_text()
    ram, count = re.subn(r"mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;", ram)
    if count != 1:
        raise CheckError(f"the write statement of {kit['ram']} was not found")
    ram = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", ram, flags=re.M | re.S)
    ram = re.sub(r'^\s*\$display\("warning:.*$', "", ram, flags=re.M)
    (models / "fakeram_256x128.v").write_text(ram)

    require_file(REGFILE_MODEL, "macro model")
    return [*kit["combinational"], kit["physical"], models / "seq_q_delay.v", models / "fakeram_256x128.v", REGFILE_MODEL]


def sim_netlist(netlist, folder):
    """Copy of a netlist with every cell on the kit's RVT model, which has the same function."""
    text = Path(netlist).read_text()
    text = re.sub(r"_ASAP7_75t_(?:L|SL|R)\b", "_ASAP7_75t_R", text)
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / "netlist_rvt.v"
    copy.write_text(text)
    return copy


def newest_layout_odb():
    """The newest database written at or after scan stitching."""
    stitch = FLOW_BUILD / "4_2_scan_stitch.odb"
    if not stitch.is_file():
        raise CheckError(f"no stitched database {stitch}")
    candidates = []
    for path in FLOW_BUILD.glob("*.odb"):
        match = LAYOUT_STAGE.match(path.name)
        if not match or "test" in path.name:
            continue
        if (int(match.group(1)), int(match.group(2) or 99)) < (4, 2):
            continue
        candidates.append(path)
    return max(candidates, key=lambda path: path.stat().st_mtime)


def layout_netlist(odb=None):
    """Verilog of a stitched database, written by OpenROAD into the build folder."""
    require_tool("openroad")
    odb = Path(odb) if odb else newest_layout_odb()
    require_file(odb, "database")

    # a database that the flow is still writing is read once it has settled
    for wait in range(60):
        age = time.time() - odb.stat().st_mtime
        if age > 30:
            break
        time.sleep(10)
    else:
        raise CheckError(f"{odb} kept changing for 10 minutes")
    folder = BUILD / "layout"
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / (odb.stem + ".v")
    if netlist.is_file() and netlist.stat().st_mtime > odb.stat().st_mtime:
        return odb, netlist
    script = folder / (odb.stem + ".tcl")
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}.part\n")
    log = folder / (odb.stem + ".log")
    try:
        with open(log, "w") as output:
            result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "2", str(script)],
                                    stdout=output, stderr=subprocess.STDOUT, timeout=600)
    except subprocess.TimeoutExpired:
        raise CheckError(f"OpenROAD ran past 600 s on {odb}")
    if result.returncode != 0 or not Path(f"{netlist}.part").is_file():
        raise CheckError(f"OpenROAD could not write the netlist of {odb} (see {log})")
    os.replace(f"{netlist}.part", netlist)
    return odb, netlist


def simulate(bench, top, netlist, folder, plusargs=(), timeout=600):
    """Compiles and runs a bench on a netlist with Icarus; returns the run's output."""
    require_tool("iverilog")
    require_tool("vvp")
    models = prepare_models()
    copy = sim_netlist(netlist, folder)
    image = folder / "sim.vvp"
    start = time.time()
    try:
        compile_run = subprocess.run(
            ["iverilog", "-g2012", "-s", top, "-o", str(image), str(bench), str(copy), *map(str, models)],
            capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"Icarus ran past {timeout} s compiling {netlist}")
    (folder / "compile.log").write_text(compile_run.stdout + compile_run.stderr)
    if compile_run.returncode != 0:
        raise CheckError(f"Icarus could not compile {netlist} (see {folder / 'compile.log'})")
    try:
        run = subprocess.run(["vvp", "-n", str(image), *plusargs], capture_output=True, text=True,
                             timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation of {netlist} ran past {timeout} s")
    (folder / "sim.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        raise CheckError(f"the simulation of {netlist} stopped with status {run.returncode} (see {folder / 'sim.log'})")
    return run.stdout, time.time() - start


if __name__ == "__main__":
    # prints the Verilog of the newest stitched database, for make
    try:
        print(layout_netlist()[1])
    except (CheckError, OSError) as error:
        fail("netlist", error)
