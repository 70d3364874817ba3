#!/usr/bin/env python3
"""Write a copy of a sign-off configuration without its shift-mode entry for
the lane control flops' clears, leaving the core's shift entry alone.

make test-shift-crossings judges the copy with scripts/shift_crossings.py,
which must then report the lane clears as unlisted in shift.
"""
import sys

source, target = sys.argv[1], sys.argv[2]
blocks = open(source).read().split("\n\n")
kept = [b for b in blocks
        if not (b.startswith("[[crossing]]") and 'modes = ["shift"]' in b and "u_lane.rise_seen" in b)]
if len(kept) != len(blocks) - 1:
    sys.exit(f"{source}: expected one shift entry for the lane clears, found {len(blocks) - len(kept)}")
open(target, "w").write("\n\n".join(kept))
