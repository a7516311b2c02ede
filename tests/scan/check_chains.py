#!/usr/bin/env python3
import argparse
import re
import sys

BALANCE_LIMIT_PCT = 2.0

PART_LINE = re.compile(r"^chain (\d+): (\d+) flops from scan_in\[(\d+)\] to scan_out\[(\d+)\], inverted ([01])$")
TOP_LINE = re.compile(r"^chain (\d+): scan_in\[(\d+)\], (\d+) top flops, (\w+) scan_in\[(\d+)\] to "
                      r"scan_out\[(\d+)\], scan_out\[(\d+)\]$")
SIM_LINE = re.compile(r"^chain (\d+) length (\d+) inverted ([01])$")


def read_lines(path):
    try:
        with open(path) as file:
            return [line.rstrip("\n") for line in file]
    except OSError as error:
        sys.exit(f"check_chains: {error}")


def partition_chains(path):
    chains = {}
    for line in read_lines(path):
        match = PART_LINE.match(line)
        if match:
            chain, flops, _, _, inverted = (int(value) for value in match.groups())
            chains[chain] = (flops, inverted)
    if not chains:
        sys.exit(f"check_chains: no chain lines in {path}")
    return chains


def top_chains(path, partition, instances):
    chains = {}
    entered = {}
    for line in read_lines(path):
        match = TOP_LINE.match(line)
        if not match:
            continue
        chain, _, flops, instance, entry, _, _ = match.groups()
        entry = int(entry)
        if entry not in partition:
            sys.exit(f"check_chains: {instance} chain {entry} is not in the partition's report")
        entered.setdefault(instance, []).append(entry)
        # every scan flop inverts from its scan input to QN, and the lockup latches do not invert
        length = int(flops) + partition[entry][0]
        chains[int(chain)] = (length, length % 2)
    if not chains:
        sys.exit(f"check_chains: no chain lines in {path}")

    # each partition chain must sit in exactly one top chain
    if len(entered) != instances:
        sys.exit(f"check_chains: top chains enter {len(entered)} partitions, {instances} expected")
    for instance, entries in sorted(entered.items()):
        if sorted(entries) != sorted(partition):
            sys.exit(f"check_chains: {instance} chains entered {sorted(entries)}, expected {sorted(partition)}")
    print(f"partition chains entered: {len(entered)} partitions of {len(partition)} chains")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Compare simulated scan chains with the flow's chain report.")
    parser.add_argument("--log", required=True, help="log of the shift simulation")
    parser.add_argument("--chains", required=True, help="chain report of the level")
    parser.add_argument("--partition-chains", help="chain report of the partition, for a top-level report")
    parser.add_argument("--partitions", type=int, default=4, help="partition instances in the top")
    arguments = parser.parse_args()

    if arguments.partition_chains:
        expected = top_chains(arguments.chains, partition_chains(arguments.partition_chains), arguments.partitions)
    else:
        expected = partition_chains(arguments.chains)

    log = read_lines(arguments.log)
    simulated = {}
    for line in log:
        match = SIM_LINE.match(line)
        if match:
            chain, length, inverted = (int(value) for value in match.groups())
            simulated[chain] = (length, inverted)
    if not simulated:
        sys.exit(f"check_chains: no chain lines in {arguments.log}")
    if "SCAN PASS" not in log:
        sys.exit(f"check_chains: the shift simulation did not pass, see {arguments.log}")

    failures = 0
    print(f"{'chain':>5}  {'report':>6}  {'inverted':>8}  {'simulated':>9}  {'inverted':>8}")
    for chain in sorted(set(expected) | set(simulated)):
        want = expected.get(chain)
        got = simulated.get(chain)
        status = "ok" if want is not None and want == got else "MISMATCH"
        if status != "ok":
            failures += 1
        want_text = f"{want[0]:>6}  {want[1]:>8}" if want else f"{'-':>6}  {'-':>8}"
        got_text = f"{got[0]:>9}  {got[1]:>8}" if got else f"{'-':>9}  {'-':>8}"
        print(f"{chain:>5}  {want_text}  {got_text}  {status}")

    lengths = [length for length, _ in simulated.values()]
    mean = sum(lengths) / len(lengths)
    balance = 100.0 * (max(lengths) - min(lengths)) / mean
    print(f"chains {len(lengths)}, lengths {min(lengths)} to {max(lengths)}, mean {mean:.1f}, "
          f"balance {balance:.3f}% (limit {BALANCE_LIMIT_PCT}%)")
    if balance > BALANCE_LIMIT_PCT:
        print("balance over the limit")
        failures += 1

    if failures:
        print(f"SCAN CHAINS FAIL: {failures}")
        return 1
    print("SCAN CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
