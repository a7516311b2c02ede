#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

# kit cell families, by name
GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
                   r"|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|([(){},.=;#]))")


class BadInput(Exception):
    pass


class Layout:
    def __init__(self):
        self.cells = {}
        self.pins = collections.defaultdict(dict)
        self.nets = collections.defaultdict(list)
        self.inputs = set()
        self.outputs = set()

    def connect(self, instance, pin, net):
        self.pins[instance][pin] = net
        self.nets[net].append((instance, pin))


def unescape(name):
    return name.replace("\\", "")


# flat verilog

def tokens(text, line):
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise BadInput(f"line {line}: can't read '{text[position:position + 40].strip()}'")
        position = match.end()
        escaped, word, number, select, mark = match.groups()
        if escaped:
            found.append(("name", escaped[1:]))
        elif word:
            found.append(("name", word))
        elif number:
            found.append(("const", number))
        elif select:
            found.append(("select", select.replace(" ", "")))
        else:
            found.append(("mark", mark))
    return found


def range_bits(select):
    high, _, low = select[1:-1].partition(":")
    high = int(high)
    low = int(low) if low else high
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def expression(items, index, widths):
    kind, value = items[index]
    if kind == "mark" and value == "{":
        nets = []
        index += 1
        while True:
            part, index = expression(items, index, widths)
            nets += part
            kind, value = items[index]
            index += 1
            if value == "}":
                return nets, index
            if value != ",":
                raise BadInput(f"'{value}' inside a concatenation")
    if kind == "const":
        return [None], index + 1
    if kind != "name":
        raise BadInput(f"'{value}' where a net was expected")
    index += 1
    if index < len(items) and items[index][0] == "select":
        bits = range_bits(items[index][1])
        return [f"{value}[{bit}]" for bit in bits], index + 1
    if value in widths:
        return [f"{value}[{bit}]" for bit in widths[value]], index
    return [value], index


def read_verilog(path, text):
    layout = Layout()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.DOTALL)
    modules = re.findall(r"^\s*module\s", text, re.MULTILINE)
    if len(modules) != 1:
        raise BadInput(f"{len(modules)} modules; a flat netlist is expected")
    body = text[text.index(")", re.search(r"\bmodule\b", text).end()):]
    body = body[body.index(";") + 1:]
    if "endmodule" not in body:
        raise BadInput("no endmodule")
    body = body[:body.rindex("endmodule")]
    widths = {}
    line = text[:text.index(body)].count("\n") + 1
    for statement in body.split(";"):
        first = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        if not statement.strip():
            continue
        items = tokens(statement, first)
        head = items[0][1]
        if head in ("input", "output", "inout", "wire", "supply0", "supply1"):
            select = items[1][1] if items[1][0] == "select" else None
            for kind, value in items[1:]:
                if kind != "name":
                    continue
                bits = [f"{value}[{bit}]" for bit in range_bits(select)] if select else [value]
                if select:
                    widths[value] = range_bits(select)
                if head == "input":
                    layout.inputs.update(bits)
                elif head == "output":
                    layout.outputs.update(bits)
            continue
        if head == "assign":
            raise BadInput(f"line {first}: assign statements are not read")
        try:
            cell, instance = items[0][1], items[1][1]
            if items[0][0] != "name" or items[1][0] != "name" or items[2][1] != "(" or items[-1][1] != ")":
                raise BadInput("not an instance")
            layout.cells[instance] = cell
            index = 3
            while index < len(items) - 1:
                if items[index][1] != ".":
                    raise BadInput(f"'{items[index][1]}' where a pin was expected")
                pin = items[index + 1][1]
                if items[index + 2][1] != "(":
                    raise BadInput(f"pin {pin} without a connection")
                index += 3
                nets = [None]
                if items[index][1] != ")":
                    nets, index = expression(items, index, widths)
                if items[index][1] != ")":
                    raise BadInput(f"pin {pin} not closed")
                index += 1
                for bit, net in enumerate(nets):
                    if net is not None:
                        layout.connect(instance, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]", net)
                if items[index][1] == ",":
                    index += 1
                elif index != len(items) - 1:
                    raise BadInput(f"'{items[index][1]}' after pin {pin}")
        except (BadInput, IndexError) as error:
            reason = str(error) or "statement ends early"
            raise BadInput(f"line {first}: unparsed statement ({reason}): {' '.join(statement.split())[:80]}")
    return layout


# def

def read_def(path, text):
    layout = Layout()
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    nets = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    pins = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not components or not nets:
        raise BadInput("no COMPONENTS or NETS section")
    for statement in components.group(2).split(";"):
        if not statement.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise BadInput(f"unparsed component: {' '.join(statement.split())[:80]}")
        layout.cells[unescape(match.group(1))] = match.group(2)
    if len(layout.cells) != int(components.group(1)):
        raise BadInput(f"{components.group(1)} components declared, {len(layout.cells)} read")
    if pins:
        for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET\s+\S+\s+\+\s+DIRECTION\s+(\w+)", pins.group(2)):
            (layout.inputs if match.group(2) == "INPUT" else layout.outputs).add(unescape(match.group(1)))
    count = 0
    for statement in nets.group(2).split(";"):
        if not statement.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.DOTALL)
        if not match:
            raise BadInput(f"unparsed net: {' '.join(statement.split())[:80]}")
        count += 1
        net = unescape(match.group(1))
        connections = match.group(2).split(" + ")[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            if instance != "PIN":
                layout.connect(unescape(instance), unescape(pin), net)
    if count != int(nets.group(1)):
        raise BadInput(f"{nets.group(1)} nets declared, {count} read")
    return layout


def read_layout(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise BadInput(str(error))
    try:
        return read_def(path, text) if path.endswith(".def") else read_verilog(path, text)
    except BadInput as error:
        raise BadInput(f"{path}: {error}")


def read_activity(path):
    activity = {}
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                line = line.rstrip("\n")
                if line.startswith("foreach"):
                    break
                if not line.strip():
                    continue
                match = ACTIVITY.match(line)
                if not match:
                    raise BadInput(f"{path}:{number}: unparsed line: {line[:80]}")
                activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    except OSError as error:
        raise BadInput(str(error))
    except ValueError as error:
        raise BadInput(f"{path}: {error}")
    if not activity:
        raise BadInput(f"{path}: no activity")
    return activity


def read_power(path):
    power = {}
    try:
        with open(path) as file:
            reader = csv.DictReader(file, delimiter="\t")
            missing = {"instance", "internal_w", "total_w"} - set(reader.fieldnames or [])
            if missing:
                raise BadInput(f"{path}: no column {', '.join(sorted(missing))}")
            for row in reader:
                power[row["instance"]] = (float(row["internal_w"]), float(row["total_w"]))
    except OSError as error:
        raise BadInput(str(error))
    except (TypeError, ValueError):
        raise BadInput(f"{path}:{reader.line_num}: unparsed line")
    return power


# clock tracing

def driver(layout, net):
    for instance, pin in layout.nets.get(net, []):
        cell = layout.cells.get(instance, "")
        if pin == "Y" and REPEATER.match(cell):
            return instance, "A"
        if pin == "GCLK" and GATE.match(cell):
            return instance, "CLK"
    return None, None


def clock_source(layout, net, memo):
    if net not in memo:
        instance, through = driver(layout, net)
        if instance is None:
            memo[net] = (net if net in layout.inputs else None, [])
        elif layout.pins[instance].get(through) is None:
            memo[net] = (None, [])
        else:
            root, gates = clock_source(layout, layout.pins[instance][through], memo)
            memo[net] = (root, [instance] + gates if through == "CLK" else gates)
    return memo[net]


def register_name(instance):
    name = re.sub(r"\$_[A-Z0-9_]+$", "", instance)
    return re.sub(r"\[\d+\]", "[*]", name)


def pin_activity(activity, instance, pins):
    for pin in pins:
        if f"{instance}.{pin}" in activity:
            return activity[f"{instance}.{pin}"]
    return None


def main():
    parser = argparse.ArgumentParser(description="Share of flops behind a clock gate, and each gate's enable rate.")
    parser.add_argument("layout", help="flat Verilog netlist or DEF of the level")
    parser.add_argument("activity", help="activity that sign-off annotated (activity/activity.tcl of its run)")
    parser.add_argument("--clock", default="clk", help="clock port whose flops are counted (default clk)")
    parser.add_argument("--power", metavar="TSV", help="power/instances.tsv of the same run, for the register table")
    parser.add_argument("--quiet-below", type=float, default=0.05, metavar="RATE",
                        help="list ungated registers whose busiest bit changes in fewer than this share of cycles")
    parser.add_argument("--registers", metavar="TSV", help="write every register group to this file")
    arguments = parser.parse_args()

    try:
        layout = read_layout(arguments.layout)
        activity = read_activity(arguments.activity)
        power = read_power(arguments.power) if arguments.power else None
    except BadInput as error:
        sys.exit(f"clock_gating: {error}")

    if arguments.clock not in activity:
        sys.exit(f"clock_gating: no activity for clock port {arguments.clock}")
    frequency = activity[arguments.clock][0] / 2
    if frequency <= 0:
        sys.exit(f"clock_gating: clock {arguments.clock} does not toggle")

    # every flop and latch, by its clock source and the gates above it
    memo = {}
    flops = {}
    latches = collections.Counter()
    by_root = collections.Counter()
    for instance, cell in layout.cells.items():
        if not (FLOP.match(cell) or LATCH.match(cell)):
            continue
        net = layout.pins[instance].get("CLK")
        root, gates = clock_source(layout, net, memo) if net else (None, [])
        if LATCH.match(cell):
            latches[root] += 1
            continue
        by_root[root] += 1
        if root == arguments.clock:
            flops[instance] = gates
    if not flops:
        sys.exit(f"clock_gating: no flop is clocked from {arguments.clock}")

    gated = sum(1 for gates in flops.values() if gates)
    print(f"layout {arguments.layout}")
    print(f"activity {arguments.activity}, {arguments.clock} at {frequency / 1e9:.4f} GHz")
    for root, number in sorted(by_root.items(), key=lambda item: -item[1]):
        print(f"flops on {root or 'no port'}: {number}")
    if latches:
        print(f"latches: {sum(latches.values())}, not counted")
    print(f"flops on {arguments.clock} behind a gate: {gated} of {len(flops)} ({100 * gated / len(flops):.1f}%)")

    # gates, with the share of clock edges each passes
    fed = collections.Counter(gates[0] for gates in flops.values() if gates)
    rows = []
    for instance, cell in sorted(layout.cells.items()):
        if not GATE.match(cell):
            continue
        values = {pin: activity.get(f"{instance}.{pin}") for pin in ("CLK", "ENA", "GCLK", "SE")}
        missing = [pin for pin, value in values.items() if value is None]
        if missing:
            sys.exit(f"clock_gating: no activity for {instance} pin {', '.join(missing)}")
        passed = values["GCLK"][0] / values["CLK"][0] if values["CLK"][0] else 0.0
        rows.append((instance, fed[instance], values["ENA"][1], passed, values["SE"][1]))
    print()
    print(f"{'gate':54s} {'flops':>6s} {'enable high':>12s} {'edges passed':>13s}")
    for instance, number, high, passed, test in rows:
        note = "  test enable high" if test > 0 else ""
        print(f"{instance:54s} {number:6d} {high:12.3f} {passed:13.3f}{note}")
    if rows:
        weighted = sum(number * passed for _, number, _, passed, _ in rows)
        behind = sum(number for _, number, _, _, _ in rows)
        if behind:
            print(f"{'flops behind gates, mean share of edges passed':54s} {behind:6d} {'':12s} {weighted / behind:13.3f}")

    # registers by group, with their data change rate per clock cycle
    groups = collections.defaultdict(lambda: {"flops": 0, "gated": 0, "rates": [], "internal": 0.0, "total": 0.0,
                                                  "clock": 0.0})
    for instance, gates in flops.items():
        group = groups[register_name(instance)]
        group["flops"] += 1
        group["gated"] += bool(gates)
        value = pin_activity(activity, instance, ("QN", "Q"))
        if value is None:
            sys.exit(f"clock_gating: no activity for the output of {instance}")
        group["rates"].append(value[0] / frequency)
        if power is not None:
            if instance not in power:
                sys.exit(f"clock_gating: {instance} is not in {arguments.power}")
            group["internal"] += power[instance][0]
            group["total"] += power[instance][1]

    # clock-pin internal power of each flop cell, from its ungated flops whose data never moved
    clock_pin = {}
    if power is not None:
        still = collections.defaultdict(list)
        for instance in flops:
            output = pin_activity(activity, instance, ("QN", "Q"))
            data = activity.get(f"{instance}.D")
            clock = activity.get(f"{instance}.CLK", (0.0, 0.0))
            if output[0] == 0 and data is not None and data[0] == 0 and clock[0] >= 0.99 * 2 * frequency:
                still[layout.cells[instance]].append(power[instance][0])
        clock_pin = {cell: sorted(values)[len(values) // 2] for cell, values in still.items()}
        for instance in flops:
            group = groups[register_name(instance)]
            group["clock"] += clock_pin.get(layout.cells[instance], power[instance][0])

    table = []
    for name, group in groups.items():
        rates = group["rates"]
        table.append((name, group["flops"], group["gated"], sum(rates) / len(rates), max(rates),
                      group["internal"] * 1e3, group["total"] * 1e3, group["clock"] * 1e3))
    table.sort(key=lambda row: -row[5] if power is not None else -row[1])

    if arguments.registers:
        with open(arguments.registers, "w") as file:
            file.write("register\tflops\tgated\tmean_change\tmax_change\tinternal_mw\ttotal_mw\tclock_pin_mw\n")
            for row in table:
                file.write("\t".join([row[0], str(row[1]), str(row[2])] + [f"{value:.6g}" for value in row[3:]]) + "\n")

    if power is None:
        return
    print()
    print("clock-pin internal power of an ungated flop whose data never moved")
    for cell, value in sorted(clock_pin.items()):
        print(f"  {cell:28s} {value * 1e6:6.3f} uW")

    quiet = [row for row in table if row[2] == 0 and row[4] < arguments.quiet_below]
    print()
    print(f"ungated registers whose busiest bit changes in under {arguments.quiet_below:.0%} of cycles")
    print(f"{'register':54s} {'flops':>6s} {'mean':>8s} {'max':>8s} {'clock pin mW':>13s} {'x (1 - max)':>12s}")
    for name, number, _, mean, most, _, _, clock in quiet:
        print(f"{name:54s} {number:6d} {mean:8.4f} {most:8.4f} {clock:13.4f} {clock * (1 - most):12.4f}")
    print(f"{'total':54s} {sum(row[1] for row in quiet):6d} {'':8s} {'':8s} "
          f"{sum(row[7] for row in quiet):13.4f} {sum(row[7] * (1 - row[4]) for row in quiet):12.4f}")


if __name__ == "__main__":
    main()
