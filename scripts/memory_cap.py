#!/usr/bin/env python3
# usage: memory_cap.py --cap-gb GB --stage NAME --report FILE --log FILE [--threads N] [--output FILE ...] -- COMMAND ...
import argparse
import os
import resource
import signal
import subprocess
import sys
import time

POLL_SECONDS = 0.5
GRACE_SECONDS = 10
PAGE_BYTES = os.sysconf("SC_PAGE_SIZE")
GB = 1024**3

parser = argparse.ArgumentParser()
parser.add_argument("--cap-gb", type=float, required=True)
parser.add_argument("--stage", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--threads", default="-")
parser.add_argument("--output", action="append", default=[])
parser.add_argument("command", nargs=argparse.REMAINDER)
arguments = parser.parse_args()
command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
if not command:
    sys.exit("memory cap: no command given")
if arguments.cap_gb <= 0:
    sys.exit(f"memory cap: the cap must be above 0 GB, not {arguments.cap_gb}")


# process tree
# Children are found by their parent id, so that a process that left the
# group by setsid is still counted and stopped.
def children_of():
    parents = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        parents.setdefault(int(fields[1]), []).append(int(entry))
    return parents


def tree(root):
    parents = children_of()
    members = [root]
    index = 0
    while index < len(members):
        members.extend(parents.get(members[index], []))
        index += 1
    return members


def resident_bytes(pid):
    try:
        with open(f"/proc/{pid}/statm") as statm:
            return int(statm.read().split()[1]) * PAGE_BYTES
    except OSError:
        return 0


def stop(members):
    for signal_number in (signal.SIGTERM, signal.SIGKILL):
        for pid in members:
            try:
                os.kill(pid, signal_number)
            except ProcessLookupError:
                pass
        deadline = time.monotonic() + GRACE_SECONDS
        while time.monotonic() < deadline and process.poll() is None:
            time.sleep(0.2)
        if process.poll() is not None and not any(os.path.exists(f"/proc/{pid}") for pid in members[1:]):
            return


def record(status, peak, wall):
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "a") as report:
        report.write(f"{arguments.stage} status {status} peak_gb {peak / GB:.2f} wall_s {wall:.0f} "
                     f"cap_gb {arguments.cap_gb:g} threads {arguments.threads}\n")


def remove_outputs():
    for path in arguments.output:
        if os.path.exists(path):
            os.remove(path)
            print(f"memory cap: removed {path}", file=sys.stderr)


started = time.monotonic()
with open(arguments.log, "w") as log:
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)

interrupted = []
for signal_number in (signal.SIGINT, signal.SIGTERM, signal.SIGHUP):
    signal.signal(signal_number, lambda number, frame: interrupted.append(number))

cap = arguments.cap_gb * GB
peak = 0
over = 0
while process.poll() is None:
    members = tree(process.pid)
    resident = sum(resident_bytes(pid) for pid in members)
    peak = max(peak, resident)
    if resident > cap:
        over = resident
        stop(members)
        break
    if interrupted:
        stop(members)
        break
    time.sleep(POLL_SECONDS)
process.wait()
wall = time.monotonic() - started

# The kernel keeps the largest resident size of each waited-for child, which
# catches a peak between two polls.
peak = max(peak, resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss * 1024)

if over:
    record("over_cap", peak, wall)
    remove_outputs()
    print(f"memory cap: {arguments.stage} stopped after {wall:.0f} s at a peak of {peak / GB:.2f} GB, "
          f"over the cap of {arguments.cap_gb:g} GB (MEMORY_CAP_GB); see {arguments.log}", file=sys.stderr)
    sys.exit(1)
if interrupted:
    record("interrupted", peak, wall)
    remove_outputs()
    print(f"memory cap: {arguments.stage} interrupted after {wall:.0f} s at a peak of {peak / GB:.2f} GB", file=sys.stderr)
    sys.exit(1)
if process.returncode != 0:
    record(f"exit_{process.returncode}", peak, wall)
    remove_outputs()
    print(f"memory cap: {arguments.stage} failed with status {process.returncode} after {wall:.0f} s "
          f"at a peak of {peak / GB:.2f} GB; see {arguments.log}", file=sys.stderr)
    sys.exit(process.returncode if process.returncode > 0 else 1)
record("ok", peak, wall)
