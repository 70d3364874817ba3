#!/usr/bin/env python3
"""Check that a make target builds every build file that a sign-off
configuration reads.

Usage: signoff_inputs.py CONFIG TARGET [MAKE ARGS...]

CONFIG is a sign-off configuration (TOML). Every string in it, and in the
design description that its "design" key names, that starts with "build/"
is a file that sign-off reads from the build folder. The script asks make
for its rule database (make -p -n -B TARGET, so that nothing is run and
every rule is printed whatever the build folder holds), follows the
prerequisites of TARGET, and reports each such file as made or not:

- a plain path is made when it is a target reached from TARGET;
- a pattern (with * or ?) is made when a target reached from TARGET lies
  in the folder of its first wildcard part.

Only targets with a rule of their own count; a file that make names as a
prerequisite but lists as "Not a target" is not made by anything.

It exits with 1 when a file is not made, and with 2 when make, the
configuration or the database cannot be read, so that nothing unread is
taken for a pass.
"""
import json
import os
import subprocess
import sys
import tomllib


def strings(node):
    if isinstance(node, str):
        yield node
    elif isinstance(node, dict):
        for value in node.values():
            yield from strings(value)
    elif isinstance(node, list):
        for value in node:
            yield from strings(value)


def configured_paths(config):
    with open(config, "rb") as f:
        data = tomllib.load(f)
    found = [s for s in strings(data) if s.startswith("build/")]
    design = data.get("design")
    if design:
        with open(design) as f:
            found += [s for s in strings(json.load(f)) if s.startswith("build/")]
    return sorted(set(found))


def rule_graph(target, make_args):
    cmd = ["make", "-p", "-n", "-B", target] + make_args
    run = subprocess.run(cmd, capture_output=True, text=True, timeout=600)
    if run.returncode != 0:
        print(f"ERROR make -p -n -B {target} exited with {run.returncode}")
        print(run.stderr[-2000:])
        sys.exit(2)
    graph = {}
    in_files = False
    not_target = False
    for line in run.stdout.splitlines():
        if line.startswith("# Files"):
            in_files = True
            continue
        if line.startswith("# Not a target"):
            not_target = True
            continue
        if not in_files or not line or line[0] in "#\t ":
            continue
        if not_target:
            not_target = False
            continue
        if ":" not in line:
            continue
        head, _, tail = line.partition(":")
        if tail.startswith("="):
            continue  # a variable assignment
        tail = tail.lstrip(":&")  # double-colon and grouped targets
        prereqs = tail.replace("|", " ").split()
        for t in head.split():
            graph.setdefault(t, set()).update(prereqs)
    if target not in graph:
        print(f"ERROR make's database has no rule for {target}")
        sys.exit(2)
    return graph


def reached(graph, target):
    seen, todo = set(), [target]
    while todo:
        t = todo.pop()
        if t in seen:
            continue
        seen.add(t)
        todo.extend(graph.get(t, ()))
    return seen


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        sys.exit(2)
    config, target, make_args = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        paths = configured_paths(config)
    except (OSError, ValueError) as e:
        print(f"ERROR reading {config}: {e}")
        sys.exit(2)
    if not paths:
        print(f"ERROR {config} names no build file")
        sys.exit(2)
    graph = rule_graph(target, make_args)
    made = {t for t in reached(graph, target) if t in graph}
    missing = 0
    for p in paths:
        if any(c in p for c in "*?["):
            first = min(p.index(c) for c in "*?[" if c in p)
            folder = os.path.dirname(p[:first]) + "/"
            ok = any(t.startswith(folder) for t in made)
            how = f"a target under {folder}"
        else:
            ok = p in made
            how = "a target"
        print(f"{'PASS' if ok else 'FAIL'} {p}: {'made' if ok else 'not made'} by {target} ({how})")
        missing += not ok
    print(f"{len(paths) - missing} of {len(paths)} configured build files made by {target}")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
