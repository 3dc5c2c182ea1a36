#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys

# Netlist tokens and cell classes
TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S", re.S)
SCAN_FLOP = re.compile(r"^SDF([HL])x\w*_ASAP7_75t_(R|L|SL)$")
LATCH = re.compile(r"^D[HL]Lx\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx|HB\dx)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w*_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}

    def root(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


def constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        text = format(int(digits, {"d": 10, "o": 8}[base]), "b")
    width = int(size) if size else len(text)
    text = text.rjust(width, "0")[-width:]
    return [f"const{bit}" for bit in text]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise TraceError("netlist ends early")
        if expected is not None and token != expected:
            raise TraceError(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def skip_to(self, stop):
        while self.take() != stop:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{token}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{token}[{first}]"]
        return module.bits(token)

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                width = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if width:
                        module.widths[name] = width
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise TraceError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                for target, source in zip(left, right):
                    if target != source:
                        module.aliases[target] = source
            else:
                if self.peek() == "#":
                    self.take("#")
                    depth = 0
                    while True:
                        item = self.take()
                        depth += {"(": 1, ")": -1}.get(item, 0)
                        if depth == 0:
                            break
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances[name] = (token, pins)


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as file:
            parser = Parser(file.read())
        while parser.peek() is not None:
            token = parser.take()
            if token == "module":
                module = parser.module()
                modules[module.name] = module
    return modules


class Level:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.loads = {}
        self.port_bits = {}
        for port in module.ports:
            for bit in module.bits(port):
                self.port_bits.setdefault(module.root(bit), []).append(bit)
        for name, (master, pins) in module.instances.items():
            child = modules.get(master)
            for pin, nets in pins.items():
                if child:
                    pin_bits = child.bits(pin)
                else:
                    pin_bits = [pin] if len(nets) == 1 else [f"{pin}[{index}]" for index in reversed(range(len(nets)))]
                if len(pin_bits) != len(nets):
                    if not nets:
                        continue
                    raise TraceError(f"{name}: pin {pin} has {len(pin_bits)} bits and {len(nets)} nets")
                for pin_bit, net in zip(pin_bits, nets):
                    net = module.root(net)
                    if child:
                        output = child.directions.get(pin) == "output"
                    else:
                        output = pin in ("Q", "QN", "Y", "GCLK")
                    if not output:
                        self.loads.setdefault(net, []).append((name, pin_bit))

    def net_of(self, instance, pin):
        master, pins = self.module.instances[instance]
        child = self.modules.get(master)
        base = pin.split("[")[0]
        nets = pins.get(base, [])
        pin_bits = child.bits(base) if child else [base]
        if pin not in pin_bits or len(nets) != len(pin_bits):
            raise TraceError(f"{instance}: pin {pin} is not connected")
        return self.module.root(nets[pin_bits.index(pin)])

    def next_element(self, net):
        # Follow buffers, inverters and latches to the next scan input or the chain's output port
        found = []
        seen = set()
        stack = [(net, 0, [])]
        while stack:
            net, inversions, latches = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.port_bits.get(net, []):
                if bit.startswith("scan_out["):
                    found.append(("out", bit, inversions, latches))
            for instance, pin in self.loads.get(net, []):
                master = self.module.instances[instance][0]
                if master in self.modules:
                    if pin.startswith("scan_in["):
                        found.append(("chain", (instance, pin), inversions, latches))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inversions, latches))
                elif LATCH.match(master) and pin == "D":
                    stack.append((self.net_of(instance, "Q"), inversions, latches + [instance]))
                elif BUFFER.match(master) and pin == "A":
                    stack.append((self.net_of(instance, "Y"), inversions, latches))
                elif INVERTER.match(master) and pin == "A":
                    stack.append((self.net_of(instance, "Y"), inversions + 1, latches))
        return found


def trace(level, chains_below, prefix="", spare_prefix=None):
    module = level.module
    flops = {name for name, (master, _) in module.instances.items() if SCAN_FLOP.match(master)}
    # Spare flops stay off the chains, as the spare plan has it: their clocks are held off
    spares = sorted(name for name in flops if spare_prefix and name.startswith(spare_prefix))
    if spares:
        print(f"scan_chains: {module.name}: {len(spares)} spare flops left off the chains, such as {spares[0]}")
    flops -= set(spares)
    falling = [name for name in flops if SCAN_FLOP.match(module.instances[name][0]).group(1) == "L"]
    if falling:
        raise TraceError(f"{len(falling)} falling-edge scan flops in {module.name}, which the bench does not time")
    results = {}
    used = {}
    entered = set()

    # Walk each chain from its scan input
    for start in module.bits("scan_in"):
        net = module.root(start)
        elements = []
        latches = []
        inversions = 0
        flop_count = 0
        while True:
            found = level.next_element(net)
            where = elements[-1][1] if elements else start
            if not found:
                raise TraceError(f"{module.name} {start}: the chain ends after {where}, with no scan input or scan_out after it")
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                raise TraceError(f"{module.name} {start}: {where} reaches {len(found)} scan inputs ({names})")
            kind, target, path_inversions, path_latches = found[0]
            inversions += path_inversions
            latches += [prefix + name for name in path_latches]
            elements += [(None, prefix + name) for name in path_latches]
            if kind == "out":
                break
            if kind == "flop":
                if target in used:
                    raise TraceError(f"{module.name} {start}: {target} is already in the chain of {used[target]}")
                used[target] = start
                elements.append((flop_count, prefix + target))
                flop_count += 1
                inversions += 1
                net = level.net_of(target, "QN")
                continue
            instance, pin = target
            if target in entered:
                raise TraceError(f"{module.name} {start}: {instance}/{pin} is entered twice")
            entered.add(target)
            below = chains_below[pin]
            elements += [(None if position is None else flop_count + position, f"{prefix}{instance}/{name}")
                         for position, name in below["elements"]]
            latches += [f"{prefix}{instance}/{name}" for name in below["latches"]]
            flop_count += below["flops"]
            inversions += below["inversions"]
            net = level.net_of(instance, below["out"])
        results[start] = {"out": target, "flops": flop_count, "inversions": inversions,
                          "latches": latches, "elements": elements}

    # Check that every flop and partition pin is on a chain
    missing = sorted(flops - set(used))
    if missing:
        raise TraceError(f"{module.name}: {len(missing)} scan flops are in no chain, such as {missing[0]}")
    for name, (master, _) in module.instances.items():
        if master in level.modules:
            for pin in level.modules[master].bits("scan_in"):
                if (name, pin) not in entered:
                    raise TraceError(f"{module.name}: {name}/{pin} is not on any chain")
    return results


def cut(source, target, chains):
    # Tie the scan input of chain 0's middle flop to 0
    first = sorted(chains, key=lambda bit: int(bit[8:-1]))[0]
    flops = [name for position, name in chains[first]["elements"] if position is not None]
    victim = flops[len(flops) // 2].split("/")[-1]
    with open(source) as file:
        text = file.read()
    declaration = re.search(r"\s\\?" + re.escape(victim) + r"\s*\(", text)
    if not declaration:
        raise TraceError(f"{victim} is not found in {source}")
    scan_input = re.compile(r"\.SI\([^)]*\)").search(text, declaration.end())
    if not scan_input or text.find(";", declaration.end()) < scan_input.start():
        raise TraceError(f"{victim} has no scan input in {source}")
    with open(target, "w") as file:
        file.write(text[:scan_input.start()] + ".SI(1'b0)" + text[scan_input.end():])
    print(f"scan_chains: cut the scan input of {victim}, flop {len(flops) // 2} of chain 0, in {target}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", required=True, help="partition netlist")
    parser.add_argument("--top", help="top netlist, for the chains of the whole top")
    parser.add_argument("--order", required=True, help="file for the chain order")
    parser.add_argument("--plusargs", required=True, help="file for the bench's chain lengths")
    parser.add_argument("--cut", help="copy of the partition netlist with chain 0 cut at its middle flop")
    parser.add_argument("--spare-prefix", help="name prefix of the spare cells, whose flops are on no chain")
    options = parser.parse_args()

    # Read the netlists and trace both levels
    try:
        modules = read_modules([options.port] + ([options.top] if options.top else []))
        if "monsoon_port" not in modules:
            raise TraceError(f"{options.port} holds no monsoon_port")
        print(f"scan_chains: reading monsoon_port, {len(modules['monsoon_port'].instances)} instances")
        port = Level(modules["monsoon_port"], {})
        chains = trace(port, {}, spare_prefix=options.spare_prefix)
        if options.top:
            if "monsoon_noc" not in modules:
                raise TraceError(f"{options.top} holds no monsoon_noc")
            print(f"scan_chains: reading monsoon_noc, {len(modules['monsoon_noc'].instances)} instances")
            top = Level(modules["monsoon_noc"], {"monsoon_port": modules["monsoon_port"]})
            chains = trace(top, chains, spare_prefix=options.spare_prefix)
            level = modules["monsoon_noc"]
        else:
            level = modules["monsoon_port"]
    except (TraceError, OSError) as error:
        print(f"scan_chains: FAIL, {error}")
        return 1

    # Count the registers without scan
    registers = 0
    unscanned = 0
    for module in ([modules["monsoon_port"]] + ([modules["monsoon_noc"]] if options.top else [])):
        copies = 8 if options.top and module.name == "monsoon_port" else 1
        for master, _ in module.instances.values():
            if REGISTER.match(master):
                registers += copies
                if not SCAN_FLOP.match(master):
                    unscanned += copies

    # Cut a copy for the bad run
    if options.cut:
        try:
            cut(options.port, options.cut, chains)
        except (TraceError, OSError) as error:
            print(f"scan_chains: FAIL, {error}")
            return 1

    # Write the order and the bench's lengths
    plusargs = [f"+chains={len(chains)}"]
    total = 0
    with open(options.order, "w") as order:
        for index, start in enumerate(sorted(chains, key=lambda bit: int(bit[8:-1]))):
            chain = chains[start]
            total += chain["flops"]
            line = (f"chain {index}: {start} to {chain['out']}, {chain['flops']} flops, "
                    f"{len(chain['latches'])} lockup latches, {chain['inversions']} inversions")
            print(f"scan_chains: {line}")
            order.write(line + "\n")
            for position, element in chain["elements"]:
                order.write(f"  {'lockup' if position is None else position} {element}\n")
            plusargs += [f"+length{index}={chain['flops']}", f"+invert{index}={chain['inversions'] % 2}"]
    with open(options.plusargs, "w") as file:
        file.write(" ".join(plusargs) + "\n")
    print(f"scan_chains: {level.name}, {len(chains)} chains, {total} scan flops of {registers} registers, "
          f"{unscanned} registers without scan")
    if unscanned:
        print(f"scan_chains: FAIL, {unscanned} registers have no scan input")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
