#!/usr/bin/env python3
import argparse
import json
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import case_addresses as cases  # noqa: E402

ROOT = cases.ROOT
WRITE_HEADER = 0x8000


def case_folder(design, test):
    for plusargs in design["bench"]["plusargs"]:
        name = cases.TEST_NAME.search(plusargs).group(1)
        if name.split("/")[-1] == test:
            for data in design["bench"]["data"]:
                if (ROOT / data / name).is_dir():
                    return ROOT / data / name
            sys.exit(f"the case folder of {name} is missing")
    sys.exit(f"the design description names no {test} run")


def read_hex(path):
    lines = path.read_text().splitlines()
    comments = [line for line in lines if line.startswith("//")]
    entries = [line for line in lines if line.strip() and not line.startswith("//")][1:]
    return comments, entries


def write_hex(path, comments, entries, digits):
    text = comments + [f"{len(entries):0{digits}x}"] + entries
    path.write_text("\n".join(text) + "\n")


def retarget(entries, address, change):
    # first expected read of the address, its word changed
    for index, line in enumerate(entries):
        word = int(line[-8:], 16)
        if (word >> 16) & 0xFF == address:
            entries[index] = line[:-8] + f"{change(word):08x}"
            return
    sys.exit(f"no expected read of 0x{address:02X}")


def main():
    parser = argparse.ArgumentParser(description="spoiled copies of a configuration's resets case")
    parser.add_argument("design")
    parser.add_argument("out")
    options = parser.parse_args()
    design = json.loads((ROOT / options.design).read_text())
    lags = cases.lags(design)
    source = case_folder(design, "resets")
    out = Path(options.out)

    copies = {}
    for kind in ("mask_write", "other_id", "template_read"):
        folder = out / kind / "resets"
        if folder.exists():
            shutil.rmtree(folder)
        shutil.copytree(source, folder)
        copies[kind] = folder

    # READER_MASK written ahead of the first word
    script = copies["mask_write"] / "script.hex"
    comments, entries = read_hex(script)
    header = f"{cases.OP_WORD:02x}ffffff0000{WRITE_HEADER | cases.READER_MASK:04x}"
    data = f"{cases.OP_WORD:02x}ffffff00000002"
    write_hex(script, comments, [header, data] + entries, 16)

    # the ID of the other configuration expected
    other = 12 if lags != 12 else 6
    responses = copies["other_id"] / "responses.hex"
    comments, entries = read_hex(responses)
    retarget(entries, cases.ID, lambda word: (word & ~0xFF) | other)
    write_hex(responses, comments, entries, 32)

    # TEMPLATE[0]'s expected read moved one address past the range
    responses = copies["template_read"] / "responses.hex"
    comments, entries = read_hex(responses)
    past = cases.TEMPLATE + lags
    retarget(entries, cases.TEMPLATE, lambda word: (word & ~0xFF0000) | (past << 16))
    write_hex(responses, comments, entries, 32)

    for kind, folder in copies.items():
        print(f"{kind} {folder}")


if __name__ == "__main__":
    main()
