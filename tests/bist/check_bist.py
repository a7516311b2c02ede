#!/usr/bin/env python3
import argparse
import re
import sys

# the first run of the BIST test starts with the ports idle, and its report covers every macro
MACRO_LINE = re.compile(r"^idle: BIST (partition \d+ macro \d+|flow-state macro \d+) (pass|FAIL)$")
CYCLES_LINE = re.compile(r"^FIGURE bist_cycles (\d+)$")


def main():
    parser = argparse.ArgumentParser(description="Every macro passing and the cycle count of a BIST run.")
    parser.add_argument("log", help="log of the testbench's BIST run")
    parser.add_argument("--macros", type=int, required=True, help="number of macros in the design")
    parser.add_argument("--limit", type=int, required=True, help="cycle count that the run must stay under")
    arguments = parser.parse_args()

    try:
        with open(arguments.log) as file:
            lines = [line.strip() for line in file]
    except OSError as error:
        sys.exit(f"check_bist: {error}")

    results = {}
    cycles = None
    for line in lines:
        match = MACRO_LINE.match(line)
        if match:
            results[match.group(1)] = match.group(2)
        match = CYCLES_LINE.match(line)
        if match:
            cycles = int(match.group(1))

    failures = []
    passing = sum(1 for result in results.values() if result == "pass")
    failures += [f"{macro} FAIL" for macro, result in results.items() if result != "pass"]
    if len(results) != arguments.macros:
        failures.append(f"{len(results)} macros reported, {arguments.macros} expected")
    if cycles is None:
        failures.append("no cycle count")
    elif cycles >= arguments.limit:
        failures.append(f"{cycles} cycles, limit {arguments.limit}")
    if "BENCH PASS" not in lines:
        failures.append("the run did not pass")

    print(f"BIST: {passing} of {arguments.macros} macros pass in {cycles} cycles (limit {arguments.limit})")
    for failure in failures:
        print(failure)
    print("BIST FAIL" if failures else "BIST PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
