#!/usr/bin/env python3
"""List the flops of a netlist whose output is known after a reset."""

import argparse
import gzip
import re
import sys

X = 2

# The netlist runs in three states from an unknown start, first in reset and
# then idle in functional mode, with every other input, memory output and
# undriven net unknown. A flop is listed when it is known at the end of the
# reset and in every idle cycle after it.
RESET_INPUTS = {"rst_n": 0, "presetn": 0, "scan_en": 0}
IDLE_INPUTS = {"rst_n": 1, "presetn": 1, "scan_en": 0, "cap_valid": 0, "apb_psel": 0, "apb_penable": 0,
               "evt_ready": 1}


def opened(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Liberty functions: ! and ' invert, * & and juxtaposition are and, ^ is
# exclusive or, + and | are or
def tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&^+|()]", text)


def parse_function(text):
    items = tokens(text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "!":
            node = ("not", primary())
        elif item == "(":
            node = either()
            take()
        elif item in ("0", "1"):
            node = ("const", int(item))
        else:
            node = ("pin", item)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    return either()


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        value = evaluate(node[1], values)
        return X if value == X else 1 - value
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else X
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else X
    return X if X in (left, right) else left ^ right


class Cell:
    def __init__(self, name):
        self.name = name
        self.functions = {}
        self.inputs = []
        self.next_state = None
        self.clock = None
        self.state_table = False
        self.cache = {}

    @property
    def kind(self):
        if self.state_table:
            return "gate"
        if self.next_state is not None:
            return "flop"
        return "logic"

    def outputs(self, values):
        key = tuple(values[pin] for pin in self.inputs)
        if key not in self.cache:
            self.cache[key] = {pin: evaluate(node, values) for pin, node in self.functions.items()}
        return self.cache[key]

    def next_value(self, values):
        key = ("next",) + tuple(values[pin] for pin in self.inputs)
        if key not in self.cache:
            self.cache[key] = evaluate(self.next_state, values)
        return self.cache[key]


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        direction = {}
        state_names = ()
        with opened(path) as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    direction = {}
                    continue
                if cell is None:
                    continue
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", line)
                if match and pin:
                    direction[pin] = match.group(1)
                    if match.group(1) == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    continue
                match = re.match(r"(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    state_names = (match.group(2), match.group(3))
                    continue
                match = re.match(r"next_state\s*:\s*\"([^\"]*)\"", line)
                if match:
                    cell.next_state = parse_function(match.group(1))
                    cell.state_names = state_names
                    continue
                match = re.match(r"clocked_on\s*:\s*\"([^\"]*)\"", line)
                if match:
                    cell.clock = match.group(1).strip()
                    continue
                if line.startswith("statetable"):
                    cell.state_table = True
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and pin and direction.get(pin) == "output":
                    cell.functions[pin] = parse_function(match.group(1))
    return cells


# flat structural Verilog: ports, and instances with named connections
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    name = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    inputs = []
    for match in re.finditer(r"\binput\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text):
        names = [item.strip() for item in match.group(3).split(",")]
        for port in names:
            if match.group(1) is None:
                inputs.append(port)
            else:
                high, low = int(match.group(1)), int(match.group(2))
                step = 1 if high >= low else -1
                inputs += [f"{port}[{bit}]" for bit in range(low, high + step, step)]
    instances = []
    pattern = re.compile(rf"^\s*({name})\s+({name})\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, instance, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            pins[pin] = net
        instances.append((master, instance.lstrip("\\").strip(), pins))
    return inputs, instances


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Simulation:
    def __init__(self, cells, inputs, instances):
        self.inputs = inputs
        self.logic = []
        self.flops = []
        self.gates = []
        driver = {}
        for master, instance, pins in instances:
            cell = cells.get(master)
            if cell is None:
                continue
            connections = {pin: net_name(net) for pin, net in pins.items() if net and not net.startswith("{")}
            entry = (cell, instance, connections)
            if cell.kind == "flop":
                self.flops.append(entry)
            elif cell.kind == "gate":
                self.gates.append(entry)
            else:
                self.logic.append(entry)
                for pin in cell.functions:
                    if pin in connections:
                        driver[connections[pin]] = entry
        self.driver = driver
        self.order = self.levelize(driver)

    def levelize(self, driver):
        order = []
        done = set()
        entered = set()
        for entry in self.logic:
            if id(entry) in done:
                continue
            stack = [(entry, False)]
            while stack:
                item, expanded = stack.pop()
                if id(item) in done:
                    continue
                if expanded:
                    done.add(id(item))
                    order.append(item)
                    continue
                if id(item) in entered:
                    raise ValueError(f"combinational loop through {item[1]}")
                entered.add(id(item))
                stack.append((item, True))
                cell, _, connections = item
                for pin in cell.inputs:
                    source = driver.get(connections.get(pin))
                    if source is not None and id(source) not in done:
                        stack.append((source, False))
        return order

    def settle(self, nets):
        for cell, _, connections in self.order:
            values = {pin: nets.get(connections.get(pin), X) for pin in cell.inputs}
            for pin, value in cell.outputs(values).items():
                if pin in connections:
                    nets[connections[pin]] = value

    def clock_enables(self, nets):
        # a flop's clock is on when every clock gate in front of it is on
        enable = {}
        for cell, _, connections in self.gates:
            on = evaluate(("or", ("pin", "ENA"), ("pin", "SE")),
                          {"ENA": nets.get(connections.get("ENA"), X), "SE": nets.get(connections.get("SE"), X)})
            enable[connections.get("GCLK")] = (connections.get("CLK"), on)
        return enable

    def clock_on(self, net, enable):
        on = 1
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in enable:
                net, gate_on = enable[net]
                if gate_on == 0:
                    return 0
                if gate_on == X:
                    on = X
            elif net in self.driver:
                cell, _, connections = self.driver[net]
                if len(cell.inputs) != 1:
                    return X
                net = connections.get(cell.inputs[0])
            else:
                break
        return on

    def run(self, reset_cycles, idle_cycles):
        state = {instance: X for _, instance, _ in self.flops}
        known = {instance: True for _, instance, _ in self.flops}
        for cycle in range(reset_cycles + idle_cycles):
            values = RESET_INPUTS if cycle < reset_cycles else IDLE_INPUTS
            nets = {port: values.get(port, X) for port in self.inputs}
            nets.update({"1'b0": 0, "1'b1": 1})
            for cell, instance, connections in self.flops:
                value = state[instance]
                for pin, node in cell.functions.items():
                    if pin in connections:
                        names = dict(zip(cell.state_names, (value, X if value == X else 1 - value)))
                        nets[connections[pin]] = evaluate(node, names)
            self.settle(nets)
            enable = self.clock_enables(nets)
            following = {}
            for cell, instance, connections in self.flops:
                values_in = {pin: nets.get(connections.get(pin), X) for pin in cell.inputs}
                next_value = cell.next_value(values_in)
                on = self.clock_on(connections.get(cell.clock), enable)
                if on == 0:
                    next_value = state[instance]
                elif on == X and next_value != state[instance]:
                    next_value = X
                following[instance] = next_value
            state = following
            if cycle >= reset_cycles - 1:
                for instance, value in state.items():
                    if value == X:
                        known[instance] = False
        return sorted(instance for instance, value in known.items() if value)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--idle-cycles", type=int, default=300)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    inputs, instances = read_netlist(arguments.netlist)
    simulation = Simulation(cells, inputs, instances)
    if not simulation.flops:
        print(f"reset flops: no flops found in {arguments.netlist}", file=sys.stderr)
        return 2
    listed = simulation.run(arguments.reset_cycles, arguments.idle_cycles)
    with open(arguments.output, "w") as handle:
        handle.writelines(name + "\n" for name in listed)
    print(f"reset flops: {len(listed)} of {len(simulation.flops)} flops known after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
