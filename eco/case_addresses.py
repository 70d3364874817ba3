#!/usr/bin/env python3
"""Lists the register addresses that each bench case writes and reads on the decision stream.

With no arguments it reads the cases of release 1.1, those that design.json runs,
and fails if any of them writes or reads READER_MASK, which release 1.2 adds.
"""

import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

OP_WORD = 0x01
READER_MASK = 0x08


def stream_words(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    count = int(lines[0], 16)
    entries = [int(line, 16) for line in lines[1:]]
    if len(entries) != count:
        raise ValueError("%s: %d entries, count says %d" % (path, len(entries), count))
    return [entry & 0xFFFF for entry in entries if entry >> 56 == OP_WORD]


def accesses(folder):
    writes = {}
    reads = {}
    header = None
    for word in stream_words(os.path.join(folder, "script.hex")):
        if header is not None:
            writes[header] = writes.get(header, 0) + 1
            header = None
        elif word & 0x8000 and word & 0x4000:
            reads[word & 0xFF] = reads.get(word & 0xFF, 0) + 1
        elif word & 0x8000:
            header = word & 0xFF
    if header is not None:
        raise ValueError("%s: the stream ends with a write header and no data word" % folder)
    return writes, reads


def listing(counts):
    return " ".join("0x%02X (%d)" % (address, counts[address]) for address in sorted(counts)) or "none"


def release_cases():
    with open(os.path.join(ROOT, "design.json")) as handle:
        plusargs = json.load(handle)["bench"]["plusargs"]
    names = [re.search(r"\+test=(\S+)", entry).group(1) for entry in plusargs]
    return [os.path.join(ROOT, "tests", "cases", name) for name in names]


def main():
    folders = sys.argv[1:] or release_cases()
    touched = []
    for folder in folders:
        name = os.path.basename(os.path.normpath(folder))
        writes, reads = accesses(folder)
        print("%s: writes %s" % (name, listing(writes)))
        print("%s: reads %s" % (name, listing(reads)))
        if READER_MASK in writes or READER_MASK in reads:
            touched.append(name)
    if touched:
        print("FAIL READER_MASK (0x%02X) accessed by %s" % (READER_MASK, ", ".join(touched)))
        return 1
    print("PASS no case of %d accesses READER_MASK (0x%02X)" % (len(folders), READER_MASK))
    return 0


if __name__ == "__main__":
    sys.exit(main())
