#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

from clock_gating import FLOP, GATE, LATCH, PHYSICAL, REPEATER, BadInput, read_layout

OUTPUT_PINS = re.compile(r"^(Y|CON|SN|H|L|Q|QN|GCLK|rdata_out(\[\d+\])?)$")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_instances(path):
    rows = {}
    try:
        with open(path) as file:
            reader = csv.DictReader(file, delimiter="\t")
            fields = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
            if reader.fieldnames != fields:
                raise BadInput(f"{path}: columns are not {' '.join(fields)}")
            for row in reader:
                rows[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                         float(row["leakage_w"]))
    except OSError as error:
        raise BadInput(str(error))
    except (TypeError, ValueError):
        raise BadInput(f"{path}:{reader.line_num}: unparsed line")
    return rows


def blend(parts):
    parts = [part for part in parts if part]
    mixed = collections.defaultdict(float)
    for part in parts:
        for unit, value in part.items():
            mixed[unit] += value / len(parts)
    return dict(mixed)


def named_unit(instance, merges):
    name = re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_[A-Z0-9_]+$", "", instance))
    for pattern, label in merges:
        if pattern.search(name):
            return label
    name, _, pin = name.partition(":")
    if name.startswith("port ") or "." not in name:
        return name if name.startswith("port ") else "top module: " + re.sub(r"\[\*\]", "", name)
    return name.rsplit(".", 1)[0] + (":" + pin if pin else "")


def main():
    parser = argparse.ArgumentParser(description="Power of one level by sign-off group and by RTL unit.")
    parser.add_argument("layout", help="flat Verilog netlist or DEF that sign-off's power run read")
    parser.add_argument("instances", help="power/instances.tsv of that run")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT", help="clock port (default clk)")
    parser.add_argument("--merge", action="append", default=[], metavar="REGEX=LABEL",
                        help="units whose register names match REGEX are reported as LABEL (first match wins)")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="power that sign-off adds to each instance of CELL")
    arguments = parser.parse_args()

    merges = []
    for item in arguments.merge:
        pattern, _, label = item.rpartition("=")
        if not pattern:
            sys.exit(f"power_by_unit: --merge {item} is not REGEX=LABEL")
        merges.append((re.compile(pattern), label))
    added = {}
    for item in arguments.macro_mw:
        cell, _, value = item.partition("=")
        try:
            added[cell] = float(value) * 1e-3
        except ValueError:
            sys.exit(f"power_by_unit: --macro-mw {item} is not CELL=MW")

    try:
        layout = read_layout(arguments.layout)
        rows = read_instances(arguments.instances)
    except BadInput as error:
        sys.exit(f"power_by_unit: {error}")
    missing = [name for name, cell in layout.cells.items() if not PHYSICAL.match(cell) and name not in rows]
    if missing:
        sys.exit(f"power_by_unit: {len(missing)} instances have no power row, such as {missing[0]}")

    # clock network, the repeaters and gates reached from the clock ports
    clock_cells = set()
    frontier = list(arguments.clock or ["clk"])
    while frontier:
        net = frontier.pop()
        for instance, pin in layout.nets.get(net, []):
            cell = layout.cells.get(instance, "")
            if instance in clock_cells:
                continue
            if (REPEATER.match(cell) and pin == "A") or (GATE.match(cell) and pin == "CLK"):
                clock_cells.add(instance)
                frontier.append(layout.pins[instance]["Y" if REPEATER.match(cell) else "GCLK"])

    def group(instance, cell):
        if FLOP.match(cell) or LATCH.match(cell):
            return "sequential"
        if instance in clock_cells:
            return "clock"
        if not KIT_CELL.search(cell):
            return "macro"
        return "combinational"

    def anchored(instance, cell):
        kind = group(instance, cell)
        return kind in ("sequential", "macro") or (kind == "combinational" and "." in instance)

    # unnamed cells are shared among the registers, macros and ports that their outputs reach, by fan-out
    sys.setrecursionlimit(100000)
    net_share = {}
    cell_share = {}

    def share_of_cell(instance):
        if instance not in cell_share:
            cell_share[instance] = {}
            nets = [net for pin, net in layout.pins[instance].items() if OUTPUT_PINS.match(pin)]
            cell_share[instance] = blend([share_of_net(net) for net in nets])
        return cell_share[instance]

    def share_of_net(net):
        if net not in net_share:
            net_share[net] = {}
            parts = []
            if net in layout.outputs:
                parts.append({named_unit("port " + re.sub(r"\[\d+\]$", "", net), merges): 1.0})
            for instance, pin in layout.nets.get(net, []):
                if OUTPUT_PINS.match(pin):
                    continue
                cell = layout.cells[instance]
                if group(instance, cell) == "macro":
                    parts.append({named_unit(instance + ":" + re.sub(r"\[\d+\]$", "", pin), merges): 1.0})
                elif anchored(instance, cell):
                    parts.append({named_unit(instance, merges): 1.0})
                else:
                    parts.append(share_of_cell(instance))
            net_share[net] = blend(parts)
        return net_share[net]

    table = collections.defaultdict(lambda: collections.defaultdict(float))
    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    flops = collections.Counter()
    unreached = 0.0
    for instance, cell in layout.cells.items():
        if PHYSICAL.match(cell):
            continue
        _, internal, switching, leakage = rows[instance]
        kind = group(instance, cell)
        total = internal + switching + leakage
        if kind == "macro":
            total += added.get(cell, 0.0)
            internal += added.get(cell, 0.0)
        groups[kind][0] += internal
        groups[kind][1] += switching
        groups[kind][2] += leakage
        if kind == "macro":
            continue
        if kind == "sequential" and FLOP.match(cell):
            flops[named_unit(instance, merges)] += 1
        if anchored(instance, cell):
            table[named_unit(instance, merges)][kind] += total
            continue
        share = share_of_cell(instance)
        if not share:
            unreached += total
            share = {"(drives nothing)": 1.0}
        for unit, part in share.items():
            table[unit][kind] += total * part

    print(f"layout {arguments.layout}, power {arguments.instances}")
    print()
    print(f"{'group':16s} {'internal':>9s} {'switching':>10s} {'leakage':>9s} {'total mW':>9s}")
    for kind in ("clock", "sequential", "combinational", "macro"):
        internal, switching, leakage = groups[kind]
        print(f"{kind:16s} {internal * 1e3:9.3f} {switching * 1e3:10.3f} {leakage * 1e3:9.3f} "
              f"{(internal + switching + leakage) * 1e3:9.3f}")
    columns = [sum(values[index] for values in groups.values()) for index in range(3)]
    print(f"{'all':16s} {columns[0] * 1e3:9.3f} {columns[1] * 1e3:10.3f} {columns[2] * 1e3:9.3f} {sum(columns) * 1e3:9.3f}")
    own = sum(sum(values) for kind, values in groups.items() if kind != "macro")
    print(f"{'all less macros':16s} {'':9s} {'':10s} {'':9s} {own * 1e3:9.3f}")

    print()
    print(f"{'unit':52s} {'flops':>6s} {'registers':>10s} {'logic':>8s} {'clock':>8s} {'total mW':>9s} {'share':>6s}")
    order = sorted((unit for unit in table if flops[unit] or sum(table[unit].values()) >= 0.5e-6),
                   key=lambda unit: -sum(table[unit].values()))
    for unit in order:
        values = table[unit]
        total = sum(values.values())
        print(f"{unit:52s} {flops[unit]:6d} {values['sequential'] * 1e3:10.3f} {values['combinational'] * 1e3:8.3f} "
              f"{values['clock'] * 1e3:8.3f} {total * 1e3:9.3f} {100 * total / own:5.1f}%")
    print(f"{'total':52s} {sum(flops.values()):6d} {sum(v['sequential'] for v in table.values()) * 1e3:10.3f} "
          f"{sum(v['combinational'] for v in table.values()) * 1e3:8.3f} "
          f"{sum(v['clock'] for v in table.values()) * 1e3:8.3f} {sum(sum(v.values()) for v in table.values()) * 1e3:9.3f}")
    if unreached:
        print(f"cells whose outputs reach no register, macro or port: {unreached * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
