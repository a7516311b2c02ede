#!/usr/bin/env python3
import argparse
import collections
import re
import sys

LIMIT_PCT = 32.0

# standard cells end in their threshold voltage; taps, fillers and decaps are not counted as cells
CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def def_masters(path, text):
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.MULTILINE)
    end = re.search(r"^END COMPONENTS", text, re.MULTILINE)
    if not start or not end:
        sys.exit(f"slvt_share: no COMPONENTS section in {path}")
    masters = [match.group(1) for match in
               re.finditer(r"^\s*-\s+\S+\s+(\S+)", text[start.end():end.start()], re.MULTILINE)]
    if len(masters) != int(start.group(1)):
        sys.exit(f"slvt_share: {path} declares {start.group(1)} components and lists {len(masters)}")
    return masters


def verilog_masters(path, text):
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE)
    if len(modules) != 1:
        sys.exit(f"slvt_share: {path} holds {len(modules)} modules; a flat netlist is expected")
    masters = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.MULTILINE):
        if match.group(1) not in KEYWORDS:
            masters.append(match.group(1))
    return masters


def count(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        sys.exit(f"slvt_share: {error}")
    masters = def_masters(path, text) if path.endswith(".def") else verilog_masters(path, text)
    return collections.Counter(masters)


def classify(masters, blocks):
    tally = collections.Counter()
    for master, number in masters.items():
        if master in blocks:
            tally += collections.Counter({key: value * number for key, value in blocks[master].items()})
        elif PHYSICAL.match(master):
            tally["physical"] += number
        elif CELL.search(master):
            tally["cells"] += number
            if master.endswith("_SL"):
                tally["slvt"] += number
        else:
            tally["other"] += number
    return tally


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a DEF or a flat netlist.")
    parser.add_argument("layout", help="DEF or flat Verilog netlist of the level")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=FILE",
                        help="count each instance of block NAME as the cells of FILE")
    arguments = parser.parse_args()

    blocks = {}
    for item in arguments.block:
        name, _, path = item.partition("=")
        if not path:
            sys.exit(f"slvt_share: --block {item} is not NAME=FILE")
        blocks[name] = classify(count(path), {})
        print(f"{name}: {blocks[name]['slvt']} SLVT of {blocks[name]['cells']} cells in {path}")

    masters = count(arguments.layout)
    for name in blocks:
        if name not in masters:
            sys.exit(f"slvt_share: no instance of {name} in {arguments.layout}")
    tally = classify(masters, blocks)
    if tally["cells"] == 0:
        sys.exit(f"slvt_share: no standard cells in {arguments.layout}")

    share = 100.0 * tally["slvt"] / tally["cells"]
    instances = ", ".join(f"{masters[name]} x {name}" for name in blocks)
    print(f"{arguments.layout}{' with ' + instances if instances else ''}: {tally['cells']} cells, "
          f"{tally['slvt']} SLVT, {share:.1f}% (limit {LIMIT_PCT:.0f}%); not counted: {tally['physical']} taps, "
          f"fillers and decaps, {tally['other']} macros and blocks")
    if share > LIMIT_PCT:
        print("SLVT FAIL")
        return 1
    print("SLVT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
