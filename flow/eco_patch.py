#!/usr/bin/env python3
"""Functional ECO patch between two synthesized netlists."""

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
TRANSPARENT = re.compile(r"^(BUF|HB\d)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_$][A-Za-z0-9_$]*|\d+'[bB][01xXzZ]+|\d+|\S")


def fail(message):
    print("eco_patch: FAIL, %s" % message, flush=True)
    sys.exit(1)


def function_of(master):
    """Logic function of a kit cell, without drive strength and threshold flavour."""
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
    return re.sub(r"(x\d+(p\d+)?|xp\d+)$", "", base)


class Netlist:
    """Flat gate-level netlist, every connection split into single bits."""

    def __init__(self, path):
        self.path = path
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        with open(path) as file:
            tokens = TOKEN.findall(file.read())
        self.parse(tokens)

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def declare(self, tokens, position):
        low = high = None
        if tokens[position] == "[":
            high, low = int(tokens[position + 1]), int(tokens[position + 3])
            position += 5
        names = []
        while True:
            names.append(self.name(tokens[position]))
            position += 1
            if tokens[position] == ";":
                break
            position += 1
        for name in names:
            self.widths[name] = (high, low)
        return position + 1, names, (high, low)

    def bits_of_name(self, name):
        high, low = self.widths.get(name, (None, None))
        if high is None:
            return [name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def expression(self, tokens, position):
        """Bits of a connection, most significant first, and the next position."""
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                part, position = self.expression(tokens, position)
                bits.extend(part)
                if tokens[position] == ",":
                    position += 1
            return bits, position + 1
        if "'" in token:
            digits = token.split("'")[1][1:]
            return ["1'b" + digit for digit in digits], position + 1
        name = self.name(token)
        position += 1
        if tokens[position] == "[":
            index = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                high, low = index, int(tokens[position + 3])
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], position + 5
            return ["%s[%d]" % (name, index)], position + 3
        return self.bits_of_name(name), position

    def parse(self, tokens):
        position = tokens.index("(") if "(" in tokens else 0
        position = tokens.index(";", position) + 1
        while position < len(tokens):
            token = tokens[position]
            if token == "endmodule":
                break
            if token in ("input", "output", "wire", "inout"):
                position, names, _ = self.declare(tokens, position + 1)
                for name in names:
                    if token == "input":
                        self.inputs.extend(self.bits_of_name(name))
                    elif token == "output":
                        self.outputs.extend(self.bits_of_name(name))
                continue
            if token == "assign":
                left, position = self.expression(tokens, position + 1)
                right, position = self.expression(tokens, position + 1)
                if len(left) != len(right):
                    fail("%s: assign of unequal widths" % self.path)
                for target, source in zip(left, right):
                    self.cells["assign:" + target] = ("BUF", {"A": source, "Y": target})
                position += 1
                continue
            master = token
            instance = self.name(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                if tokens[position + 3] == ")":
                    bits, position = [], position + 4
                else:
                    bits, position = self.expression(tokens, position + 3)
                    position += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin, index)] = bit
            position += 2
            self.cells[instance] = (master, pins)
        for instance, (master, pins) in self.cells.items():
            for pin, bit in pins.items():
                if pin.split("[")[0] in OUTPUT_PINS:
                    if bit in self.drivers:
                        fail("%s: %s has two drivers" % (self.path, bit))
                    self.drivers[bit] = (instance, pin)
                else:
                    self.loads[bit].append((instance, pin))

    def kind(self, instance):
        master = self.cells[instance][0]
        if SEQUENTIAL.match(master):
            return "flop"
        if master.endswith("_ASAP7_75t_R") or master.endswith("_ASAP7_75t_L") or master.endswith("_ASAP7_75t_SL") \
                or master == "BUF":
            return "gate"
        return "macro"


def evaluate(function, inputs, mask):
    """Bit-parallel value of a kit cell's output from its inputs by pin name."""
    values = [inputs[pin] for pin in sorted(inputs)]
    inverted = False
    family = re.match(r"^(AOI?|OAI?)\d", function)
    if family:
        groups = defaultdict(list)
        for pin in sorted(inputs):
            groups[pin[0]].append(inputs[pin])
        terms = []
        for group in groups.values():
            term = group[0]
            for value in group[1:]:
                term = term & value if function.startswith("AO") else term | value
            terms.append(term)
        result = terms[0]
        for term in terms[1:]:
            result = result | term if function.startswith("AO") else result & term
        inverted = function[2] == "I"
    elif function.startswith("INV"):
        result, inverted = values[0], True
    elif re.match(r"^N?AND\d", function):
        result = mask
        for value in values:
            result &= value
        inverted = function.startswith("N")
    elif re.match(r"^N?OR\d", function):
        result = 0
        for value in values:
            result |= value
        inverted = function.startswith("N")
    elif re.match(r"^X(N?)OR\d", function):
        result = 0
        for value in values:
            result ^= value
        inverted = function.startswith("XN")
    elif function.startswith("MAJ"):
        a, b, c = values
        result = (a & b) | (b & c) | (a & c)
        inverted = function.startswith("MAJI")
    else:
        fail("no logic function known for cell %s" % function)
    return result ^ mask if inverted else result


class Simulator:
    """Random-pattern values of every net, with registers, ports and macro pins as named inputs."""

    uniform_width = 16384
    biased_width = 4096
    width = uniform_width + 2 * biased_width

    def __init__(self, netlist, flop_label):
        self.netlist = netlist
        self.flop_label = flop_label
        self.mask = (1 << self.width) - 1
        self.memo = {}

    def leaf(self, *key):
        text = "|".join(hex(part) if isinstance(part, int) else str(part) for part in key)
        seed = int.from_bytes(hashlib.sha256(text.encode()).digest()[:8], "little")
        generator = random.Random(seed)
        value = generator.getrandbits(self.uniform_width)

        # Add patterns that are mostly ones and mostly zeros
        # Even patterns almost never fill a wide counter, and a layout net that differed from the wanted value only
        # while SAT_COUNT was saturated was taken as equal.
        dense = ~0
        sparse = ~0
        for _ in range(4):
            dense &= ~generator.getrandbits(self.biased_width)
            sparse &= generator.getrandbits(self.biased_width)
        dense = ~dense & ((1 << self.biased_width) - 1)
        return value | (dense << self.uniform_width) | (sparse << (self.uniform_width + self.biased_width))

    def net(self, bit):
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            value, pending = self.value(top)
            if pending:
                stack.extend(pending)
                continue
            self.memo[top] = value
            stack.pop()
        return self.memo[bit]

    def value(self, bit):
        """Value of a net, or the nets still to evaluate first."""
        if bit.startswith("1'b"):
            return (self.mask if bit[3] == "1" else 0), []
        driver = self.netlist.drivers.get(bit)
        if driver is None:
            return self.leaf("port" if bit in self.netlist.inputs else "undriven", bit), []
        instance, pin = driver
        master, pins = self.netlist.cells[instance]
        kind = self.netlist.kind(instance)
        if kind == "flop":
            return self.leaf("flop", self.flop_label(instance), pin), []
        if kind == "macro":
            return self.leaf("macro", instance, pin), []
        function = function_of(master)
        if function in ("TIEHI", "TIELO"):
            return (self.mask if function == "TIEHI" else 0), []
        inputs = {p: pins[p] for p in pins if p.split("[")[0] not in OUTPUT_PINS}
        pending = [net for net in inputs.values() if net not in self.memo]
        if pending:
            return None, pending
        values = {p: self.memo[net] for p, net in inputs.items()}
        if TRANSPARENT.match(function):
            return values["A"], []
        if function.startswith("ICG"):
            return self.leaf("gate", values["CLK"] & 0xFFFFFFFF, values["ENA"], values["SE"] & 0xFFFF), []
        return evaluate(function, values, self.mask), []


def match_flops(old, new, base_names=False):
    """Registers of the new netlist matched to the old by name, then by structure."""
    old_flops = {name for name in old.cells if old.kind(name) == "flop"}
    new_flops = {name for name in new.cells if new.kind(name) == "flop"}
    matched = {name: name for name in new_flops & old_flops}

    # Match names that differ only in Yosys's register type suffix
    # A register whose reset or enable logic changed keeps its place in the layout and takes its new next state.
    if base_names:
        def base(name):
            return re.sub(r"\$_\w+_$", "", name)
        old_by_base = defaultdict(list)
        for name in sorted(old_flops - set(matched.values())):
            old_by_base[base(name)].append(name)
        for name in sorted(new_flops - set(matched)):
            if len(old_by_base.get(base(name), [])) == 1:
                matched[name] = old_by_base[base(name)][0]
    for _ in range(8):
        reverse = set(matched.values())
        old_left = sorted(old_flops - reverse)
        new_left = sorted(new_flops - set(matched))
        if not old_left or not new_left:
            break
        old_hash = Simulator(old, lambda name: name if name in reverse else "?")
        new_hash = Simulator(new, lambda name: matched.get(name, "?"))

        def signature(hasher, netlist, name):
            pins = netlist.cells[name][1]
            return tuple((pin, hasher.net(bit)) for pin, bit in sorted(pins.items())
                         if pin.split("[")[0] not in OUTPUT_PINS)

        by_signature = defaultdict(list)
        for name in old_left:
            by_signature[signature(old_hash, old, name)].append(name)
        found = 0
        candidates = defaultdict(list)
        for name in new_left:
            candidates[signature(new_hash, new, name)].append(name)
        for key, names in candidates.items():
            if len(names) == 1 and len(by_signature.get(key, [])) == 1:
                matched[names[0]] = by_signature[key][0]
                found += 1
        if not found:
            break
    return matched, sorted(new_flops - set(matched)), sorted(old_flops - set(matched.values()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed design")
    parser.add_argument("--layout", required=True, help="netlist written from the layout")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--match-base-names", action="store_true",
                        help="match registers whose names differ only in the register type suffix")
    parser.add_argument("--edits", required=True, help="Tcl edit list to write")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    print("eco_patch: reading %s, %s and %s" % (arguments.old, arguments.new, arguments.layout), flush=True)
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    layout = Netlist(arguments.layout)
    if old.inputs != new.inputs or old.outputs != new.outputs:
        fail("the ports differ between %s and %s" % (arguments.old, arguments.new))
    for name in layout.inputs + layout.outputs:
        if name not in old.inputs + old.outputs and not name.startswith("scan_"):
            fail("layout port %s is not in %s" % (name, arguments.old))

    matched, added_flops, removed_flops = match_flops(old, new, arguments.match_base_names)
    renamed = sorted(name for name, target in matched.items() if name != target)

    # Evaluate both netlists with the old register names as inputs
    old_hash = Simulator(old, lambda name: name)
    next_state = defaultdict(list)
    for name in sorted(name for name in old.cells if old.kind(name) == "flop"):
        pins = old.cells[name][1]
        next_state[(old_hash.net(pins["D"]), old_hash.net(pins["CLK"]))].append(name)

    # Take a new register whose next state equals an old one's as a copy of it
    copies_of = {}
    for _ in range(4):
        new_hash = Simulator(new, lambda name: matched.get(name, copies_of.get(name, "new:" + name)))
        found = 0
        for name in added_flops:
            pins = new.cells[name][1]
            twins = next_state.get((new_hash.net(pins["D"]), new_hash.net(pins["CLK"])))
            if twins and copies_of.get(name) != twins[0]:
                copies_of[name] = twins[0]
                found += 1
        if not found:
            break
    added_flops = [name for name in added_flops if name not in copies_of]
    print("eco_patch: %d registers matched (%d by structure), %d copies of old registers, %d new, %d gone" %
          (len(matched), len(renamed), len(copies_of), len(added_flops), len(removed_flops)), flush=True)
    matched.update(copies_of)
    for bit in old.drivers:
        old_hash.net(bit)
    for bit in old.inputs:
        old_hash.net(bit)

    # Endpoints whose logic changed
    def endpoints(netlist):
        found = {}
        for instance, (master, pins) in netlist.cells.items():
            if netlist.kind(instance) == "gate" and not function_of(master).startswith("ICG"):
                continue
            for pin, bit in pins.items():
                if pin.split("[")[0] not in OUTPUT_PINS:
                    found[(instance, pin)] = bit
        for bit in netlist.outputs:
            found[("port", bit)] = bit
        return found

    old_ends = endpoints(old)
    new_ends = endpoints(new)
    changed = []
    for (instance, pin), bit in sorted(new_ends.items()):
        kind = "port" if instance == "port" else new.kind(instance)
        if kind == "gate":
            continue
        target = matched.get(instance, instance) if kind == "flop" else instance
        if kind == "flop" and instance not in matched:
            changed.append((instance, pin, bit, "new"))
            continue
        before = old_ends.get((target, pin))
        if before is None:
            fail("endpoint %s/%s has no counterpart in %s" % (target, pin, arguments.old))
        if new_hash.net(bit) != old_hash.net(before):
            changed.append((instance, pin, bit, "changed"))
    print("eco_patch: %d endpoints changed or new" % len(changed), flush=True)

    # Layout nets that still carry an old net's function
    # Layout nets by value
    # Each value is taken from one layout net, the one with the fewest loads, so that the patch touches as few
    # layout nets as it can. The ECO script isolates a net that gains several loads behind a buffer.
    layout_hash = Simulator(layout, lambda name: name)
    in_layout = defaultdict(list)
    for bit in sorted(set(layout.drivers) | set(layout.inputs)):
        in_layout[layout_hash.net(bit)].append(bit)

    def reusable(bit, value):
        names = in_layout.get(value)
        if not names:
            return None
        return min(names, key=lambda name: (len(layout.loads[name]), name))

    # Copy each changed cone down to nets that the layout already has
    lines = []
    copies = {}
    made = {}
    new_nets = []
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return "%s%s%d" % (arguments.prefix, kind, counter[0])

    clock_pins = []
    inverter = "INVx1_ASAP7_75t_R"

    def build(bit):
        if bit in made:
            return made[bit]
        existing = reusable(bit, new_hash.net(bit))
        if existing is not None:
            made[bit] = ("old", existing)
            return made[bit]

        # Invert a layout net that carries the complement
        complement = reusable(bit, new_hash.net(bit) ^ new_hash.mask)
        if complement is not None:
            name = fresh("g")
            net = fresh("n")
            new_nets.append(net)
            made[bit] = ("new", net)
            copies[name] = (inverter, [("Y", made[bit]), ("A", ("old", complement))])
            return made[bit]
        driver = new.drivers.get(bit)
        if driver is None:
            fail("net %s of %s has no driver and no counterpart in the layout" % (bit, arguments.new))
        instance, pin = driver
        master, pins = new.cells[instance]
        if new.kind(instance) == "flop":
            if instance in matched:
                fail("register %s: its output %s is missing from the layout" % (instance, bit))
            made[bit] = ("new", flop_output(instance))
            return made[bit]
        if new.kind(instance) == "macro":
            fail("macro pin %s/%s is missing from the layout" % (instance, pin))
        if TRANSPARENT.match(function_of(master)):
            made[bit] = build(pins["A"])
            return made[bit]
        name = fresh("g")
        net = fresh("n")
        new_nets.append(net)
        made[bit] = ("new", net)
        connections = []
        for input_pin in sorted(p for p in pins if p.split("[")[0] not in OUTPUT_PINS):
            source = pins[input_pin]
            if function_of(master).startswith("ICG") and input_pin in ("CLK", "SE"):
                clock_pins.append((name, input_pin, root_of(source)))
                continue
            connections.append((input_pin, build(source)))
        copies[name] = (master, [(pin, made[bit])] + connections)
        return made[bit]

    def root_of(bit):
        """Clock or test port behind a clock gate or register pin, through buffers."""
        while bit in new.drivers:
            instance, _ = new.drivers[bit]
            master, pins = new.cells[instance]
            if TRANSPARENT.match(function_of(master)):
                bit = pins["A"]
            elif function_of(master).startswith("ICG"):
                return ("gated", instance)
            else:
                break
        return ("port", bit)

    flop_outputs = {}

    def flop_output(instance):
        if instance not in flop_outputs:
            flop_outputs[instance] = fresh("q")
        return flop_outputs[instance]

    rewires = []
    port_rewires = []
    new_flops = []
    for instance, pin, bit, status in changed:
        if status == "new":
            if instance not in new_flops:
                new_flops.append(instance)
                flop_output(instance)
            continue
        if instance == "port":
            port_rewires.append((bit, bit))
            continue
        if pin == "CLK" or pin.startswith("clk"):
            fail("the clock of %s changed, which this ECO does not handle" % instance)
        rewires.append((matched.get(instance, instance), pin, bit))
    for instance in new_flops:
        master, pins = new.cells[instance]
        for pin, bit in sorted(pins.items()):
            if pin == "CLK":
                clock_pins.append((instance, pin, root_of(bit)))
            elif pin.split("[")[0] not in OUTPUT_PINS:
                build(bit)
    rewired = [(instance, pin, build(bit)) for instance, pin, bit in rewires]
    ports_rewired = [(port, build(bit)) for port, bit in port_rewires]

    # Gated clocks: a new flop behind an unchanged gate takes that gate's clock
    def clock_target(root):
        kind, name = root
        if kind == "port":
            return ("port", name)
        bit = new.cells[name][1]["GCLK"]
        existing = reusable(bit, new_hash.net(bit))
        if existing is not None:
            return ("gated", layout.drivers[existing][0])
        copy = made.get(bit)
        if copy is None:
            build(bit)
            copy = made[bit]
        return ("new", copy[1])

    # Write the edit list
    lines.append("# Generated by flow/eco_patch.py from %s and %s; do not edit" % (arguments.old, arguments.new))
    for net in new_nets:
        lines.append("eco_net %s" % net)
    for instance in new_flops:
        lines.append("eco_net %s" % flop_outputs[instance])
    for name in sorted(copies, key=lambda text: int(re.sub(r"\D", "", text))):
        master, connections = copies[name]
        lines.append("eco_cell %s %s" % (name, master))
        for pin, (kind, net) in connections:
            lines.append("eco_pin %s %s %s {%s}" % (name, pin, kind, net))
    for instance in new_flops:
        master, pins = new.cells[instance]
        lines.append("eco_flop {%s} %s" % (instance, master))
        for pin, bit in sorted(pins.items()):
            if pin == "CLK":
                continue
            if pin == "QN":
                lines.append("eco_pin {%s} QN new %s" % (instance, flop_outputs[instance]))
            else:
                kind, net = made[bit]
                lines.append("eco_pin {%s} %s %s {%s}" % (instance, pin, kind, net))
    for instance, pin, root in clock_pins:
        target = clock_target(root) if root[0] == "gated" else root
        lines.append("eco_clock {%s} %s %s {%s}" % (instance, pin, target[0], target[1]))
    for instance, pin, (kind, net) in rewired:
        lines.append("eco_rewire {%s} %s %s {%s}" % (instance, pin, kind, net))
    for port, (kind, net) in ports_rewired:
        lines.append("eco_port {%s} %s {%s}" % (port, kind, net))
    for instance in removed_flops:
        lines.append("eco_remove_flop {%s}" % instance)
    with open(arguments.edits, "w") as file:
        file.write("\n".join(lines) + "\n")

    # Report
    cells = defaultdict(int)
    for master, _ in copies.values():
        cells[function_of(master)] += 1
    with open(arguments.report, "w") as file:
        file.write("# Generated by flow/eco_patch.py\n")
        file.write("registers matched: %d (%d by structure)\n" % (len(matched), len(renamed)))
        for name in renamed:
            file.write("  matched by structure: %s = %s\n" % (name, matched[name]))
        file.write("registers merged into an old register with the same next state: %d\n" % len(copies_of))
        for name in sorted(copies_of):
            file.write("  merged: %s = %s\n" % (name, copies_of[name]))
        file.write("registers new: %d\n" % len(new_flops))
        for name in new_flops:
            file.write("  new: %s\n" % name)
        file.write("registers gone: %d\n" % len(removed_flops))
        for name in removed_flops:
            file.write("  gone: %s\n" % name)
        file.write("endpoints rewired: %d\n" % len(rewired))
        for instance, pin, (kind, net) in rewired:
            file.write("  %s/%s <- %s %s\n" % (instance, pin, kind, net))
        file.write("output ports rewired: %d\n" % len(ports_rewired))
        for port, (kind, net) in ports_rewired:
            file.write("  %s <- %s %s\n" % (port, kind, net))
        file.write("gates copied: %d\n" % len(copies))
        for function in sorted(cells):
            file.write("  %s %d\n" % (function, cells[function]))
    print("eco_patch: %d gates copied, %d registers added, %d register inputs and %d output ports rewired, "
          "%d registers removed" % (len(copies), len(new_flops), len(rewired), len(ports_rewired), len(removed_flops)),
          flush=True)
    print("eco_patch: edits in %s, report in %s" % (arguments.edits, arguments.report), flush=True)


if __name__ == "__main__":
    main()
