#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TEST_NAME = re.compile(r"\+test=(\S+)")
DEFAULT_LAGS = re.compile(r"^`define XTP_LAGS (\d+)$", re.M)

OP_WORD = 0x01
ID = 0x00
ID_HIGH = 0x7B00
READER_MASK = 0x08
TEMPLATE = 0x10
TEMPLATE_BLOCK = 16


def entries(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    count = int(lines[0], 16)
    found = [int(line, 16) for line in lines[1:]]
    if len(found) != count:
        raise ValueError("%s: %d entries, count says %d" % (path, len(found), count))
    return found


def stream_words(path):
    return [entry & 0xFFFF for entry in entries(path) if entry >> 56 == OP_WORD]


def expected_reads(folder):
    # address, value and compare mask of each expected read response
    reads = []
    for entry in entries(folder / "responses.hex"):
        word = entry & 0xFFFFFFFF
        reads.append(((word >> 16) & 0xFF, word & 0xFFFF, (entry >> 96) & 0xFFFF))
    return reads


def accesses(folder):
    writes = {}
    reads = {}
    header = None
    for word in stream_words(folder / "script.hex"):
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


def lags(design):
    value = (design.get("defines") or {}).get("XTP_LAGS")
    if value is not None:
        return int(value)
    for pattern in design["files"]:
        for path in sorted(ROOT.glob(pattern)):
            found = DEFAULT_LAGS.search(path.read_text())
            if found:
                return int(found.group(1))
    raise ValueError("no XTP_LAGS define and no default in the design's files")


def design_cases(design):
    cases = []
    for plusargs in design["bench"]["plusargs"]:
        name = TEST_NAME.search(plusargs).group(1)
        folders = [ROOT / data / name for data in design["bench"]["data"]]
        cases.append((name, next((f for f in folders if f.is_dir()), folders[0])))
    return cases


def main():
    parser = argparse.ArgumentParser(description="register addresses that each bench case writes and reads")
    parser.add_argument("design")
    parser.add_argument("folders", nargs="*", help="case folders in place of the design's runs")
    options = parser.parse_args()

    design = json.loads((ROOT / options.design).read_text())
    try:
        lag_count = lags(design)
    except ValueError as error:
        print("FAIL %s: %s" % (options.design, error))
        return 1
    last_template = TEMPLATE + lag_count - 1
    if options.folders:
        cases = [(Path(folder).name, Path(folder)) for folder in options.folders]
    else:
        cases = design_cases(design)
    print("%s: LAGS %d, TEMPLATE 0x%02X to 0x%02X, %d cases"
          % (options.design, lag_count, TEMPLATE, last_template, len(cases)))

    failures = []
    for name, folder in cases:
        if not (folder / "script.hex").is_file() or not (folder / "responses.hex").is_file():
            failures.append("%s: %s has no script.hex or responses.hex" % (name, folder))
            continue
        writes, reads = accesses(folder)
        print("%s: writes %s" % (name, listing(writes)))
        print("%s: reads %s" % (name, listing(reads)))
        touched = set(writes) | set(reads)
        if READER_MASK in touched and name.split("/")[-1] != "mask":
            failures.append("READER_MASK (0x%02X) accessed by %s" % (READER_MASK, name))

        # The cases also write and read unlisted addresses beside TEMPLATE,
        # which must then read 0, so the configuration shows in the expected
        # reads alone.
        for address, value, mask in expected_reads(folder):
            if address == ID and (value ^ (ID_HIGH | lag_count)) & mask:
                failures.append("%s expects ID 0x%04X, not 0x%04X" % (name, value, ID_HIGH | lag_count))
            if last_template < address < TEMPLATE + TEMPLATE_BLOCK and value & mask:
                failures.append("%s expects TEMPLATE data 0x%04X at 0x%02X, outside 0x%02X to 0x%02X"
                                % (name, value, address, TEMPLATE, last_template))
    for line in dict.fromkeys(failures):
        print("FAIL " + line)
    if failures:
        return 1
    print("PASS %d cases: READER_MASK in the mask run alone, ID 0x%04X, TEMPLATE data within 0x%02X to 0x%02X"
          % (len(cases), ID_HIGH | lag_count, TEMPLATE, last_template))
    return 0


if __name__ == "__main__":
    sys.exit(main())
