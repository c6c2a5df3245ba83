#!/usr/bin/env python3
"""Reset domains of the registers read across clocks."""

import argparse
import collections
import os
import re
import sys

CLOCKS = ("clk", "aclk")


def fail(message):
    print(f"reset_domains: FAIL, {message}")
    sys.exit(1)


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# Liberty reader

LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*[\s\S]*?\*/|"(?:[^"\\]|\\[\s\S])*"'
                           r'|[^\s{}();,":\[\]\\]+(?:\[\d+(?::\d+)?\])?|[{}();,:]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()

    # Split into tokens, refusing any character the reader does not know
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            fail(f"{path} line {line_of(text, position)} is not Liberty")
        token = match.group()
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token.strip('"'), position))
        position = match.end()

    # Build the group tree
    root = Group("file", [])
    stack = [root]
    index = 0
    try:
        while index < len(tokens):
            token, position = tokens[index]
            if token == "}":
                stack.pop()
                index += 1
            elif token == ";":
                index += 1
            elif tokens[index + 1][0] == ":":
                stack[-1].attrs[token] = tokens[index + 2][0]
                index += 3
            elif tokens[index + 1][0] == "(":
                end = index + 2
                while tokens[end][0] != ")":
                    end += 1
                args = [value for value, _ in tokens[index + 2:end] if value != ","]
                if end + 1 < len(tokens) and tokens[end + 1][0] == "{":
                    group = Group(token, args)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index = end + 2
                else:
                    stack[-1].attrs.setdefault(token, args)
                    index = end + 1
            else:
                fail(f"{path} line {line_of(text, position)} is not Liberty")
    except IndexError:
        fail(f"{path} ends inside a group")
    if len(stack) != 1:
        fail(f"{path} ends inside a group")
    return root


def names_in(expression):
    return set(re.findall(r"[A-Za-z_]\w*", expression or ""))


def inactive_level(expression, path, cell):
    # Only a single pin, true or complemented, is read as a reset condition
    text = expression.replace(" ", "")
    match = re.fullmatch(r"(!)?\(?(\w+)\)?(')?", text)
    if match is None:
        fail(f"{path}: reset condition '{expression}' of {cell} not understood")
    active_low = bool(match.group(1)) != bool(match.group(3))
    return match.group(2), "1" if active_low else "0"


def load_cells(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
        library = read_liberty(path)
        for top in library.groups:
            types = {group.args[0]: int(group.attrs.get("bit_width", "1"))
                     for group in top.groups if group.kind == "type"}
            for group in top.groups:
                if group.kind != "cell":
                    continue
                cells[group.args[0]] = describe_cell(group, types, path)
        print(f"reset_domains: liberty {os.path.basename(path)}")
    print(f"reset_domains: {len(cells)} cells read")
    return cells


def describe_cell(group, types, path):
    name = group.args[0]
    cell = {"pins": {}, "kind": "logic", "clocks": set(), "data": set(),
            "resets": {}, "out": None}
    for member in group.groups:
        if member.kind not in ("pin", "bus"):
            continue
        direction = member.attrs.get("direction")
        if direction not in ("input", "output", "inout"):
            continue
        width = types.get(member.attrs.get("bus_type"), 1) if member.kind == "bus" else 1
        cell["pins"][member.args[0]] = (direction, width, member.attrs)
    inputs = {pin for pin, (direction, _, _) in cell["pins"].items() if direction == "input"}

    # Registers, latches, clock gates and macros
    storage = [member for member in group.groups if member.kind in ("ff", "latch")]
    if "clock_gating_integrated_cell" in group.attrs:
        cell["kind"] = "gate"
        for pin, (_, _, attrs) in cell["pins"].items():
            if attrs.get("clock_gate_clock_pin") == "true":
                cell["clocks"].add(pin)
            if attrs.get("clock_gate_out_pin") == "true":
                cell["out"] = pin
        cell["data"] = inputs - cell["clocks"]
    elif storage:
        cell["kind"] = "register"
        for member in storage:
            clock = member.attrs.get("clocked_on", member.attrs.get("enable"))
            cell["clocks"] |= names_in(clock) & inputs
            for key in ("clear", "preset"):
                if key in member.attrs:
                    pin, level = inactive_level(member.attrs[key], path, name)
                    cell["resets"][pin] = level
        cell["data"] = inputs - cell["clocks"] - set(cell["resets"])
    elif any(member.kind == "memory" for member in group.groups) or \
            any(attrs.get("clock") == "true" for _, _, attrs in cell["pins"].values()):
        cell["kind"] = "macro"
        cell["clocks"] = {pin for pin, (_, _, attrs) in cell["pins"].items()
                          if attrs.get("clock") == "true"}
        cell["data"] = inputs - cell["clocks"]
    if not cell["clocks"] and cell["kind"] != "logic":
        fail(f"{path}: {name} stores state but has no clock pin")
    return cell


def follows_input(cell):
    # Return the input of a buffer or inverter, or None
    inputs = [pin for pin, (direction, _, _) in cell["pins"].items() if direction == "input"]
    outputs = [attrs for direction, _, attrs in cell["pins"].values() if direction == "output"]
    if cell["kind"] != "logic" or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = outputs[0].get("function", "").replace(" ", "")
    if re.fullmatch(r"!?\(?" + inputs[0] + r"\)?'?", function):
        return inputs[0]
    return None


# Netlist reader

NETLIST_TOKEN = re.compile(r"\s+|//[^\n]*|/\*[\s\S]*?\*/|\(\*[\s\S]*?\*\)|\\\S+"
                           r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[A-Za-z_][\w$]*"
                           r"|[()\[\]{},.;:=#]")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.path = path
        self.tokens = []
        position = 0
        while position < len(self.text):
            match = NETLIST_TOKEN.match(self.text, position)
            if match is None:
                self.unparsed(position)
            token = match.group()
            if not (token.isspace() or token[:2] in ("//", "/*", "(*")):
                self.tokens.append((token, position))
            position = match.end()
        self.index = 0
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []
        self.ended = False
        self.parse()
        if not self.ended:
            fail(f"{path} has no endmodule")

    def unparsed(self, position):
        fail(f"{self.path} line {line_of(self.text, position)} not parsed")

    def peek(self):
        if self.index >= len(self.tokens):
            fail(f"{self.path} ends inside a statement")
        return self.tokens[self.index][0]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            self.unparsed(self.tokens[self.index][1])
        self.index += 1
        return token

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.fullmatch(r"[A-Za-z_][\w$]*", token):
            self.unparsed(self.tokens[self.index - 1][1])
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.unparsed(self.tokens[self.index - 1][1])
        return int(token)

    def parse(self):
        while self.index < len(self.tokens):
            keyword, position = self.tokens[self.index]
            if keyword == "module":
                if self.module is not None:
                    fail(f"{self.path} holds more than one module, so it is not flat")
                self.take()
                self.module = self.identifier()
                self.take("(")
                while self.peek() != ")":
                    self.identifier()
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
            elif keyword == "endmodule":
                self.take()
                self.ended = True
            elif self.module is None:
                self.unparsed(position)
            elif keyword in ("input", "output", "inout", "wire"):
                self.declaration()
            elif keyword == "assign":
                self.take()
                target = self.expression()
                self.take("=")
                self.assigns.append((target, self.expression(), position))
                self.take(";")
            else:
                self.instance()

    def declaration(self):
        kind = self.take()
        bounds = None
        if self.peek() == "[":
            self.take()
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.identifier()
            self.ranges[name] = bounds
            if kind != "wire":
                self.ports[name] = kind
            if self.peek() != ",":
                break
            self.take()
        self.take(";")

    def bits_of(self, name, bounds, position):
        if name not in self.ranges:
            fail(f"{self.path} line {line_of(self.text, position)}: net {name} is not declared")
        declared = self.ranges[name]
        if bounds is None:
            if declared is None:
                return [name]
            bounds = declared
        elif declared is None or not all(min(declared) <= bit <= max(declared) for bit in bounds):
            fail(f"{self.path} line {line_of(self.text, position)}: {name}{list(bounds)} is out of range")
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        token, position = self.tokens[self.index]
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.peek() == "}":
                    break
                self.take(",")
            self.take("}")
            return bits
        if "'" in token:
            self.take()
            width, value = token.split("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                fail(f"{self.path} line {line_of(self.text, position)}: unknown constant {token}")
            binary = format(int(digits, base), "b").zfill(int(width or 32))
            return [f"1'b{bit}" for bit in binary[-int(width or 32):]]
        name = self.identifier()
        bounds = None
        if self.peek() == "[":
            self.take()
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take()
                low = self.number()
            self.take("]")
            bounds = (high, low)
        return self.bits_of(name, bounds, position)

    def instance(self):
        cell_type = self.identifier()
        position = self.tokens[self.index - 1][1]
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append((cell_type, name, pins, position))


# Connectivity

class Design:
    def __init__(self, netlist, cells):
        self.cells = cells
        self.alias = {}
        for target, source, position in netlist.assigns:
            if len(target) != len(source):
                fail(f"{netlist.path} line {line_of(netlist.text, position)}: widths differ")
            for left, right in zip(target, source):
                self.alias[self.net(left)] = self.net(right)

        # Drivers and loads of every net bit
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.instances = {}
        for port, direction in netlist.ports.items():
            if direction != "output":
                for bit in netlist.bits_of(port, None, 0):
                    self.drive(self.net(bit), ("port", port))
        for cell_type, name, pins, position in netlist.instances:
            if cell_type not in cells:
                fail(f"{netlist.path} line {line_of(netlist.text, position)}: "
                     f"cell {cell_type} is in no Liberty file")
            cell = cells[cell_type]
            connections = {}
            for pin, bits in pins.items():
                if pin not in cell["pins"]:
                    fail(f"{netlist.path} line {line_of(netlist.text, position)}: "
                         f"{cell_type} has no pin {pin}")
                direction, width, _ = cell["pins"][pin]
                if bits and len(bits) != width:
                    fail(f"{netlist.path} line {line_of(netlist.text, position)}: "
                         f"{name}.{pin} takes {width} bits, not {len(bits)}")
                nets = [self.net(bit) for bit in bits]
                connections[pin] = nets
                for net in nets:
                    if direction == "output":
                        self.drive(net, ("cell", name, pin))
                    else:
                        self.loads[net].append((name, pin))
            self.instances[name] = (cell_type, connections)
        for bit in list(self.driver):
            if bit.startswith("1'b"):
                fail(f"a cell output drives the constant {bit}")

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def drive(self, net, source):
        if net in self.driver:
            fail(f"net {net} has two drivers")
        self.driver[net] = source

    def cell_of(self, name):
        return self.cells[self.instances[name][0]]

    def pin_nets(self, name, pin):
        return self.instances[name][1].get(pin, [])

    def input_nets(self, name):
        cell = self.cell_of(name)
        return [net for pin, nets in self.instances[name][1].items()
                if cell["pins"][pin][0] == "input" for net in nets]

    def constant(self, net):
        # Return '0' or '1' for a tied net, through buffers and inverters
        seen = set()
        inverted = False
        while net not in seen:
            seen.add(net)
            if net.startswith("1'b"):
                value = net[3:]
                return str(1 - int(value)) if inverted else value
            source = self.driver.get(net)
            if source is None or source[0] != "cell":
                return None
            cell = self.cell_of(source[1])
            function = cell["pins"][source[2]][2].get("function", "").strip()
            if function in ("0", "1") and cell["kind"] == "logic":
                return str(1 - int(function)) if inverted else function
            pin = follows_input(cell)
            if pin is None:
                return None
            if re.search(r"!|'", function):
                inverted = not inverted
            net = self.pin_nets(source[1], pin)[0]
        return None

    def trace_clock(self, net):
        # Follow a clock pin back to its port through buffers, inverters and clock gates
        seen = set()
        while net not in seen:
            seen.add(net)
            if self.constant(net) is not None:
                return "constant"
            source = self.driver.get(net)
            if source is None:
                return f"undriven net {net}"
            if source[0] == "port":
                return source[1]
            cell = self.cell_of(source[1])
            if cell["kind"] == "gate" and source[2] == cell["out"]:
                pin = next(iter(cell["clocks"]))
            else:
                pin = follows_input(cell)
            if pin is None:
                return f"{self.instances[source[1]][0]} {source[1]}"
            net = self.pin_nets(source[1], pin)[0]
        return f"a loop at net {net}"


def display(design, name):
    # Name a register by its instance, or by its output net when synthesis numbered it
    shown = re.sub(r"\$_\w+_$", "", name)
    if re.fullmatch(r"_\d+_", shown):
        cell = design.cell_of(name)
        outputs = [nets[0] for pin, nets in design.instances[name][1].items()
                   if nets and cell["pins"][pin][0] == "output"]
        if outputs:
            shown = outputs[0]
    return shown


def reset_origin(design, net):
    # Follow buffers and inverters, then list the registers and ports in the driver's cone
    pin_net = net
    level = design.constant(net)
    if level is not None:
        return f"{pin_net}, tied to {level}, which holds the register in reset"
    while True:
        source = design.driver.get(net)
        if source is None:
            return f"{pin_net}, undriven"
        if source[0] == "port":
            return f"{pin_net}, from port {source[1]}"
        cell = design.cell_of(source[1])
        pin = follows_input(cell)
        if pin is None:
            break
        net = design.pin_nets(source[1], pin)[0]
    if cell["kind"] != "logic":
        return f"{pin_net}, from register {display(design, source[1])}"
    found = set()
    stack = [net]
    seen = {net}
    while stack:
        driver = design.driver.get(stack.pop())
        if driver is None:
            continue
        if driver[0] == "port":
            found.add(f"port {driver[1]}")
        elif design.cell_of(driver[1])["kind"] != "logic":
            found.add(f"register {display(design, driver[1])}")
        else:
            for input_net in design.input_nets(driver[1]):
                if input_net not in seen:
                    seen.add(input_net)
                    stack.append(input_net)
    cell_type = design.instances[source[1]][0]
    return f"{pin_net} (net {net} of {cell_type} {source[1]}, from " + ", ".join(sorted(found)) + ")"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    options = parser.parse_args()

    if not os.path.isfile(options.netlist) or os.path.getsize(options.netlist) == 0:
        fail(f"{options.netlist} is missing or empty")
    cells = load_cells(options.liberty)
    print(f"reset_domains: netlist {options.netlist}")
    netlist = Netlist(options.netlist)
    design = Design(netlist, cells)
    print(f"reset_domains: module {netlist.module}, {len(design.instances)} instances, "
          f"{len(design.driver)} driven nets")

    # Clock of every register, clock gate and macro port
    domain = {}
    untraced = []
    for name, (cell_type, connections) in design.instances.items():
        cell = cells[cell_type]
        if cell["kind"] == "logic":
            continue
        clocks = {}
        for pin in cell["clocks"]:
            nets = connections.get(pin, [])
            clocks[pin] = design.trace_clock(nets[0]) if nets else "unconnected"
        live = {pin: clock for pin, clock in clocks.items() if clock != "constant"}
        if cell["kind"] == "macro" and len(set(live.values())) > 1:
            # Ports of a macro on two clocks each take the clock of their own prefix
            for pin, clock in live.items():
                domain[(name, pin.split("_")[0])] = clock
        elif live:
            domain[(name, None)] = next(iter(live.values()))
        else:
            domain[(name, None)] = "constant"
    for (name, prefix), clock in domain.items():
        if clock not in CLOCKS:
            untraced.append(f"{display(design, name)} ({clock})")
    if untraced:
        for entry in untraced:
            print(f"reset_domains: clock not traced to clk or aclk: {entry}")
        fail(f"{len(untraced)} register(s) with no traceable clock")

    def clock_of(name, pin):
        return domain.get((name, pin.split("_")[0]), domain.get((name, None)))

    # Count what each clock holds
    counts = collections.Counter()
    for name, (cell_type, _) in design.instances.items():
        cell = cells[cell_type]
        if cell["kind"] == "logic":
            continue
        for clock in sorted({clock_of(name, pin) for pin in cell["clocks"]}):
            counts[(clock, cell["kind"])] += 1
            if any(design.constant(net) != level for pin, level in cell["resets"].items()
                   for net in design.pin_nets(name, pin)):
                counts[(clock, "reset")] += 1
    for clock in CLOCKS:
        print(f"reset_domains: {clock}: {counts[(clock, 'register')]} registers "
              f"({counts[(clock, 'reset')]} with an asynchronous reset), "
              f"{counts[(clock, 'gate')]} clock gates, {counts[(clock, 'macro')]} macros")

    # Walk back from the data and enable inputs of each clock through logic
    reach = {}
    for clock in CLOCKS:
        marks = {}
        queue = collections.deque()
        for name, (cell_type, connections) in design.instances.items():
            cell = cells[cell_type]
            if cell["kind"] == "logic":
                continue
            for pin in cell["data"]:
                if clock_of(name, pin) != clock:
                    continue
                for net in connections.get(pin, []):
                    if net not in marks:
                        marks[net] = ("end", name, pin)
                        queue.append(net)
        while queue:
            net = queue.popleft()
            source = design.driver.get(net)
            if source is None or source[0] != "cell" or design.cell_of(source[1])["kind"] != "logic":
                continue
            for input_net in design.input_nets(source[1]):
                if input_net not in marks:
                    marks[input_net] = ("via", net, source[1])
                    queue.append(input_net)
        reach[clock] = marks

    # Registers whose outputs reach the other clock, and their reset pins
    offenders = []
    sources = set()
    for name, (cell_type, connections) in design.instances.items():
        cell = cells[cell_type]
        if cell["kind"] not in ("register", "macro"):
            continue
        for pin, nets in connections.items():
            if cell["pins"][pin][0] != "output":
                continue
            home = clock_of(name, pin)
            for other in CLOCKS:
                if other == home or not any(net in reach[other] for net in nets):
                    continue
                sources.add((home, other, name))
                for reset, level in cell["resets"].items():
                    reset_net = design.pin_nets(name, reset)
                    if reset_net and design.constant(reset_net[0]) == level:
                        continue
                    start = next(net for net in nets if net in reach[other])
                    offenders.append((name, home, other, reset, reset_net, start))
    empty = False
    for home in CLOCKS:
        for other in CLOCKS:
            if home != other:
                names = sorted(display(design, name) for (first, second, name) in sources
                               if (first, second) == (home, other))
                print(f"reset_domains: {home} registers read by {other}: {len(names)}")
                if not names:
                    empty = True
                buses = collections.Counter(re.sub(r"\[\d+\]$", "", name) for name in names)
                for bus, width in sorted(buses.items()):
                    print(f"reset_domains:   {bus} ({width} bits)" if width > 1 else f"reset_domains:   {bus}")

    # Report each offender with its reset source and one path into the other clock
    for name, home, other, reset, reset_net, start in offenders:
        origin = reset_origin(design, reset_net[0]) if reset_net else "unconnected"
        steps = 0
        mark = reach[other][start]
        while mark[0] == "via":
            steps += 1
            mark = reach[other][mark[1]]
        print(f"reset_domains: OFFENDER {display(design, name)} ({home}) reaches "
              f"{display(design, mark[1])}.{mark[2]} ({other}) through {steps} cells, "
              f"and its {reset} is on {origin}")
    # A netlist with no crossing in one direction is not this design
    if empty:
        fail("no register is read across clocks in one direction, so the crossings were not found")
    if offenders:
        fail(f"{len(offenders)} register(s) read across clocks with an asynchronous reset")
    print("reset_domains: PASS, every register read across clocks has its reset pins tied inactive")


if __name__ == "__main__":
    main()
