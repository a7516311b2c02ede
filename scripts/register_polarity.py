#!/usr/bin/env python3
import argparse
import collections
import re
import sys

FLOP = re.compile(r"^(DFFHQN|SDFH)\w*_ASAP7_75t_(L|R|SL)$")
ASYNC_FLOP = re.compile(r"^DFFASRHQN\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^INVx\w*_ASAP7_75t_(L|R|SL)$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
CLASSES = ["flop", "port", "flop and logic", "logic", "port and logic"]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token.startswith("//"):
            continue
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens(text))
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError("netlist ends inside a module")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}' and found '{token}' at token {self.position}")
        self.position += 1
        return token

    def done(self):
        return self.position >= len(self.tokens)

    def skip_statement(self):
        while self.take() != ";":
            pass

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"expected a number and found '{token}'")
        return int(token)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    # a connection as a list of bit nets, most significant first; constants become None
    def expression(self, widths):
        token = self.take()
        if token == "{":
            bits = self.expression(widths)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(widths)
            self.take("}")
            return bits
        if "'" in token:
            size = int(token.split("'")[0])
            return [None] * size
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                return [f"{token}[{bit}]" for bit in bit_range(msb, lsb)]
            self.take("]")
            return [f"{token}[{msb}]"]
        if token in widths:
            msb, lsb = widths[token]
            return [f"{token}[{bit}]" for bit in bit_range(msb, lsb)]
        return [token]


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def parse(text):
    parser = Parser(text)
    modules = {}
    if parser.done():
        raise NetlistError("no module in the netlist")
    while not parser.done():
        parser.take("module")
        name = parser.take()
        widths = {}
        outputs = set()
        instances = []
        aliases = []
        parser.skip_statement()
        while True:
            token = parser.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                span = parser.range() if parser.peek() == "[" else None
                names = [parser.take()]
                while parser.peek() == ",":
                    parser.take(",")
                    names.append(parser.take())
                parser.take(";")
                for net in names:
                    if span:
                        widths[net] = span
                    if token == "output":
                        outputs.update([f"{net}[{bit}]" for bit in bit_range(*span)] if span else [net])
                continue
            if token == "assign":
                left = parser.expression(widths)
                parser.take("=")
                right = parser.expression(widths)
                parser.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal widths in module {name}")
                aliases.extend(zip(left, right))
                continue
            cell = token
            instance = parser.take()
            parser.take("(")
            pins = {}
            while parser.peek() != ")":
                parser.take(".")
                pin = parser.take()
                parser.take("(")
                pins[pin] = parser.expression(widths) if parser.peek() != ")" else []
                parser.take(")")
                if parser.peek() == ",":
                    parser.take(",")
            parser.take(")")
            parser.take(";")
            instances.append((cell, instance, pins))
        modules[name] = (outputs, instances, aliases)
    return modules


# the register's name in the source: the instance name without its bit indices and the mapper's suffix
def register_name(instance):
    stem = instance.split("$")[0]
    return re.sub(r"\[\d+\]", "[*]", stem).removesuffix("[*]").removesuffix("[*]")


def is_flop(cell):
    return bool(FLOP.match(cell) or ASYNC_FLOP.match(cell))


# a macro's or a hardened partition's input pin counts as a port, since the level cannot absorb the inverter there
def classify(outputs, instances, aliases):
    union = {}

    def find(net):
        while union.get(net, net) != net:
            net = union[net]
        return net

    for left, right in aliases:
        if left is not None and right is not None:
            union[find(left)] = find(right)

    drivers = {}
    sinks = collections.defaultdict(list)
    for cell, instance, pins in instances:
        for pin, bits in pins.items():
            for bit in bits:
                if bit is None:
                    continue
                net = find(bit)
                if STANDARD_CELL.search(cell) and pin in OUTPUT_PINS:
                    drivers[net] = (cell, instance, pin)
                else:
                    sinks[net].append((cell, instance, pin))
    ports = {find(net) for net in outputs}

    classes = collections.Counter()
    registers = collections.defaultdict(collections.Counter)
    for cell, instance, pins in instances:
        if not INVERTER.match(cell):
            continue
        if len(pins.get("A", [])) != 1 or len(pins.get("Y", [])) != 1:
            raise NetlistError(f"inverter {instance} has no single input and output")
        source = drivers.get(find(pins["A"][0]))
        if source is None or not is_flop(source[0]) or source[2] != "QN":
            continue
        net = find(pins["Y"][0])
        loads = sinks.get(net, [])
        to_flop = any(is_flop(load[0]) and load[2] == "D" for load in loads)
        to_port = net in ports or any(not STANDARD_CELL.search(load[0]) for load in loads)
        to_logic = any(STANDARD_CELL.search(load[0]) and not (is_flop(load[0]) and load[2] == "D") for load in loads)
        if to_flop:
            kind = "flop and logic" if to_logic or to_port else "flop"
        elif to_port:
            kind = "port and logic" if to_logic else "port"
        else:
            kind = "logic"
        classes[kind] += 1
        registers[register_name(source[1])][kind] += 1
    return classes, registers


def main():
    parser = argparse.ArgumentParser(description="inverters on the inverted outputs of flops, by register")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="module to count; the only or last module by default")
    parser.add_argument("--registers", type=int, default=30, help="register groups listed, most inverters first")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
        modules = parse(text)
        name = args.top or list(modules)[-1]
        if name not in modules:
            raise NetlistError(f"no module {name}")
        outputs, instances, aliases = modules[name]
        flops = sum(1 for cell, _, _ in instances if FLOP.match(cell))
        if not flops:
            raise NetlistError(f"module {name} has no flops")
        classes, registers = classify(outputs, instances, aliases)
    except (OSError, NetlistError) as error:
        sys.exit(f"register_polarity: {args.netlist}: {error}")

    inverters = sum(1 for cell, _, _ in instances if INVERTER.match(cell))
    print(f"module {name}")
    print(f"cells {len(instances)}")
    print(f"inverters {inverters}")
    print(f"flops {flops}")
    print(f"flops with asynchronous reset {sum(1 for cell, _, _ in instances if ASYNC_FLOP.match(cell))}")
    for kind in CLASSES:
        print(f"flop to {kind}: {classes[kind]}")
    ranked = sorted(registers.items(), key=lambda item: (-sum(item[1].values()), item[0]))[:args.registers]
    width = max([len("register")] + [len(register) for register, _ in ranked])
    print()
    print(f"{'register':{width}}  " + "  ".join(f"{kind:>14}" for kind in CLASSES))
    for register, counts in ranked:
        print(f"{register:{width}}  " + "  ".join(f"{counts[kind]:>14}" for kind in CLASSES))


if __name__ == "__main__":
    main()
