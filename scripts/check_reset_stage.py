#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import re
import sys
from collections import deque


class Unreadable(Exception):
    pass


# liberty

LIB_CELL = re.compile(r'cell\s*\(\s*"?([^"()\s]+)"?\s*\)\s*\{')
LIB_ITEM = re.compile(r'(?:\b(cell|pin|bus|bundle|pg_pin|ff|latch|ff_bank|latch_bank|statetable|memory|test_cell)'
                      r'\s*\(([^(){};]*)\)\s*)?\{|(\})|\b(direction|clock|clock_gating_integrated_cell|next_state|'
                      r'clear|preset|data_in|enable|clocked_on)\s*:\s*("(?:[^"\\]|\\.)*"|[^;\n]*)', re.S)
LIB_COMMENT = re.compile(r"/\*.*?\*/", re.S)
IDENTIFIER = re.compile(r"[A-Za-z_]\w*")
REGISTER_GROUPS = {"ff", "latch", "ff_bank", "latch_bank"}
STATE_GROUPS = {"statetable", "memory"}
PIN_GROUPS = {"pin", "bus", "bundle"}


class Cell:

    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.power = set()
        self.clocks = set()
        self.register = False
        self.stateful = False
        self.state_attributes = {}
        self.data = set()
        self.asynchronous = set()

    @property
    def combinational(self):
        return not self.register and not self.stateful

    def finish(self, scan_pins):
        inputs = {pin for pin, direction in self.pins.items() if direction in ("input", "inout")}

        def named(attribute):
            found = set()
            for text in self.state_attributes.get(attribute, []):
                found |= set(IDENTIFIER.findall(text)) & inputs
            return found

        self.asynchronous = named("clear") | named("preset")
        clocks = self.clocks | named("clocked_on") | named("enable")
        self.data = (named("next_state") | named("data_in")) - clocks - self.asynchronous - scan_pins
        if self.register and not self.data:
            raise Unreadable(f"liberty cell {self.name}: no data pin in its ff or latch group")


def parse_cell(name, block):
    cell = Cell(name)
    stack = []
    pin_names = []
    for match in LIB_ITEM.finditer(LIB_COMMENT.sub(" ", block)):
        group, argument, close, attribute, value = match.groups()
        if close is None and attribute is None:
            group = group or "other"
            argument = (argument or "").strip()
            stack.append((group, argument))
            inside_test_cell = any(entry[0] == "test_cell" for entry in stack)
            if group in PIN_GROUPS and not inside_test_cell:
                pin_names.append([part.strip().strip('"') for part in argument.split(",")])
            elif group == "pg_pin":
                cell.power.add(argument.strip('"'))
            elif group in REGISTER_GROUPS and not inside_test_cell:
                cell.register = True
            elif group in STATE_GROUPS:
                cell.stateful = True
            continue
        if close:
            if not stack:
                break
            closed, _ = stack.pop()
            if closed in PIN_GROUPS and pin_names and not any(entry[0] == "test_cell" for entry in stack):
                pin_names.pop()
            if not stack:
                break
            continue
        value = value.strip().strip('"').strip()
        if not stack or any(entry[0] == "test_cell" for entry in stack):
            continue
        where = stack[-1][0]
        if where == "cell" and attribute == "clock_gating_integrated_cell":
            cell.stateful = True
        elif where in PIN_GROUPS and pin_names:
            if attribute == "direction":
                for pin in pin_names[-1]:
                    cell.pins[pin] = value
            elif attribute == "clock" and value == "true":
                cell.clocks.update(pin_names[-1])
        elif where in REGISTER_GROUPS:
            cell.state_attributes.setdefault(attribute, []).append(value)
    return cell


def read_liberty(paths, wanted, scan_pins):
    cells = {}
    for path in paths:
        try:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt", errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(f"liberty {path}: {error}")
        starts = [(match.start(), match.group(1)) for match in LIB_CELL.finditer(text)
                  if match.start() == 0 or not (text[match.start() - 1].isalnum() or text[match.start() - 1] == "_")]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cell = parse_cell(name, text[start:end])
            cell.finish(scan_pins)
            cells[name] = cell
    return cells


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH]\s*[\w?]+|\d+|\S")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", re.S)
SIMPLE = re.compile(r"[A-Za-z_][\w$]*$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "tri", "supply0", "supply1",
            "always", "initial", "parameter", "localparam", "defparam", "generate", "begin", "end", "function",
            "task", "specify", "integer", "genvar"}


def display(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:

    def __init__(self, path):
        self.path = path
        self.name = None
        self.nets = {}
        self.widths = {}
        self.direction = {}
        self.aliases = []
        self.instances = []

    def net(self, key):
        number = self.nets.get(key)
        if number is None:
            number = self.nets[key] = len(self.nets)
        return number


class Parser:

    def __init__(self, path, text):
        self.path = path
        # comments become blank lines, so that an error gives the right line
        self.text = COMMENT.sub(lambda match: "\n" * match.group().count("\n"), text)
        self.tokens = TOKEN.findall(self.text)
        self.index = 0

    def fail(self, message, index=None):
        index = self.index if index is None else index
        count = -1
        line = 0
        for match in TOKEN.finditer(self.text):
            count += 1
            if count == index:
                line = self.text.count("\n", 0, match.start()) + 1
                break
        if line:
            row = self.text.splitlines()[line - 1].strip()
            raise Unreadable(f"{self.path}:{line}: {message}: {row[:100]}")
        raise Unreadable(f"{self.path}: {message} at the end of the file")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ""

    def take(self, expected=None):
        token = self.peek()
        if not token or (expected is not None and token != expected):
            self.fail(f"expected {expected or 'more text'}")
        self.index += 1
        return token

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:] if SIMPLE.match(token[1:]) else token
        if not SIMPLE.match(token) or token in KEYWORDS:
            self.fail("expected a name", self.index - 1)
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail("expected a number", self.index - 1)
        return int(token)

    def range(self):
        self.take("[")
        high = self.number()
        low = high
        if self.peek() == ":":
            self.take()
            low = self.number()
        self.take("]")
        return high, low

    def operand(self, netlist):
        token = self.peek()
        if token == "{":
            self.take()
            if self.peek().isdigit() and self.tokens[self.index + 1] == "{":
                count = self.number()
                inner = self.operand(netlist)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.operand(netlist))
                if self.peek() == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if "'" in token and token[0] != "\\":
            self.take()
            width = token.split("'")[0]
            return [None] * (int(width) if width else 32)
        if token.isdigit():
            self.take()
            return [None] * 32
        name = self.identifier()
        if self.peek() == "[":
            high, low = self.range()
        elif name in netlist.widths:
            high, low = netlist.widths[name]
        else:
            return [netlist.net(name)]
        step = -1 if high >= low else 1
        return [netlist.net(f"{name}[{bit}]") for bit in range(high, low + step, step)]

    def connections(self, netlist, start):
        tokens = self.tokens
        nets = netlist.nets
        widths = netlist.widths
        connections = []
        index = self.index
        while tokens[index] == ".":
            pin = tokens[index + 1]
            if tokens[index + 2] != "(":
                self.fail("unexpected text in the connections", start)
            value = tokens[index + 3]
            if value == ")":
                bits = []
                index += 4
            elif tokens[index + 4] == ")" and value[0] not in "{'0123456789" and value.lstrip("\\") not in widths:
                if value[0] == "\\" and SIMPLE.match(value[1:]):
                    value = value[1:]
                elif value[0] != "\\" and (not SIMPLE.match(value) or value in KEYWORDS):
                    self.fail("expected a name", index + 3)
                number = nets.get(value)
                if number is None:
                    number = nets[value] = len(nets)
                bits = [number]
                index += 5
            else:
                self.index = index + 3
                bits = self.operand(netlist)
                index = self.index
                if tokens[index] != ")":
                    self.fail("unexpected text in the connections", start)
                index += 1
            connections.append((pin, bits))
            if tokens[index] == ",":
                index += 1
        self.index = index
        if self.peek() != ")":
            self.fail("connection by position or unexpected text", start)
        return connections

    def parse(self):
        netlist = Netlist(self.path)
        self.take("module")
        netlist.name = self.identifier()
        self.take("(")
        while self.peek() != ")":
            self.identifier()
            if self.peek() == ",":
                self.take()
            elif self.peek() != ")":
                self.fail("unexpected text in the port list")
        self.take(")")
        self.take(";")

        while True:
            start = self.index
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                if self.peek() == "wire":
                    self.take()
                bounds = self.range() if self.peek() == "[" else None
                while True:
                    name = self.identifier()
                    if bounds:
                        netlist.widths[name] = bounds
                    if word != "wire":
                        netlist.direction[name] = word
                    if self.peek() != ",":
                        break
                    self.take()
                self.take(";")
            elif word == "assign":
                left = self.operand(netlist)
                self.take("=")
                right = self.operand(netlist)
                self.take(";")
                if len(left) != len(right):
                    self.fail("assign with sides of different widths", start)
                netlist.aliases.extend(zip(left, right))
            elif SIMPLE.match(word) and word not in KEYWORDS:
                if self.peek() == "#":
                    self.fail("parameters on an instance", start)
                name = display(self.identifier())
                if self.peek() != "(":
                    self.fail("expected the connections of an instance", start)
                self.take("(")
                try:
                    connections = self.connections(netlist, start)
                except IndexError:
                    raise Unreadable(f"{self.path}: the file ends inside a statement")
                self.take(")")
                self.take(";")
                netlist.instances.append((word, name, connections, start))
            else:
                self.fail("statement not understood", start)

        if self.index != len(self.tokens):
            self.fail("text after endmodule (one module only)")
        return netlist


# graph

class Graph:

    def __init__(self, netlist, cells, partitions, top, parser):
        if netlist.name != top:
            raise Unreadable(f"{netlist.path}: module {netlist.name}, expected {top}")
        parent = list(range(len(netlist.nets)))

        def find(net):
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, right in netlist.aliases:
            if left is not None and right is not None:
                parent[find(left)] = find(right)

        self.net_names = {}
        for key, number in netlist.nets.items():
            self.net_names.setdefault(find(number), key)
        self.ports = {}
        self.inputs = {}
        for name, direction in netlist.direction.items():
            bounds = netlist.widths.get(name)
            if bounds:
                high, low = bounds
                step = -1 if high >= low else 1
                keys = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                keys = [name]
            for key in keys:
                net = find(netlist.net(key)) if key in netlist.nets else None
                if net is None:
                    continue
                if direction in ("output", "inout"):
                    self.ports.setdefault(net, []).append(display(key))
                if direction in ("input", "inout"):
                    self.inputs[key] = net

        self.names = []
        self.cells = []
        self.outputs = []
        self.loads = {}
        self.drivers = {}
        self.partition_count = 0
        self.physical = 0
        for kind, name, connections, start in netlist.instances:
            if kind in partitions:
                cell = None
                self.partition_count += 1
            else:
                cell = cells.get(kind)
                if cell is None:
                    if not connections:
                        self.physical += 1
                        continue
                    parser.fail(f"cell {kind} is neither in the Liberty files nor a partition", start)
            index = len(self.names)
            self.names.append(name)
            self.cells.append(cell)
            outputs = []
            for pin, bits in connections:
                if cell is None:
                    direction = "partition"
                elif pin in cell.pins:
                    direction = cell.pins[pin]
                elif pin in cell.power:
                    continue
                else:
                    parser.fail(f"cell {kind} has no pin {pin}", start)
                for bit in bits:
                    if bit is None:
                        continue
                    net = find(bit)
                    if direction in ("output", "inout"):
                        outputs.append(net)
                        self.drivers.setdefault(net, []).append((index, pin))
                    if direction in ("input", "inout", "partition"):
                        self.loads.setdefault(net, []).append((index, pin))
            self.outputs.append(outputs)

        self.inputs_of = {}
        for net, loads in self.loads.items():
            for index, pin in loads:
                self.inputs_of.setdefault(index, []).append((pin, net))

    def forward(self, nets):
        seen = set(nets)
        queue = deque(seen)
        ends = []
        ports = set()
        while queue:
            net = queue.popleft()
            ports.update(self.ports.get(net, ()))
            for index, pin in self.loads.get(net, ()):
                cell = self.cells[index]
                if cell is not None and cell.combinational:
                    for out in self.outputs[index]:
                        if out not in seen:
                            seen.add(out)
                            queue.append(out)
                else:
                    ends.append((index, pin))
        return ends, ports

    def backward(self, nets):
        seen = set(nets)
        queue = deque(seen)
        sources = set()
        while queue:
            net = queue.popleft()
            for index, _ in self.drivers.get(net, ()):
                cell = self.cells[index]
                if cell.combinational:
                    for pin, source in self.inputs_of.get(index, ()):
                        if source not in seen:
                            seen.add(source)
                            queue.append(source)
                else:
                    sources.add(index)
        return sources


# check

def find_synchronizer(graph, reset_port, pattern):
    if reset_port not in graph.inputs:
        raise Unreadable(f"no input port {reset_port}")
    ends, _ = graph.forward([graph.inputs[reset_port]])
    cleared = sorted({index for index, pin in ends
                      if graph.cells[index] is not None and pin in graph.cells[index].asynchronous
                      and fnmatch.fnmatchcase(graph.names[index], pattern)})
    fed_by = {}
    for index in cleared:
        data = [net for pin, net in graph.inputs_of.get(index, ()) if pin in graph.cells[index].data]
        fed_by[index] = graph.backward(data) & set(cleared) - {index}
    feeds = {index: [other for other in cleared if index in fed_by[other]] for index in cleared}
    last = [index for index in cleared if fed_by[index] and not feeds[index]]
    if not last:
        found = ", ".join(graph.names[index] for index in cleared) or "none"
        raise Unreadable(f"no synchronizer: no flop matching {pattern} is cleared from {reset_port} and fed by "
                         f"another such flop (cleared from {reset_port}: {found})")
    if len(last) > 1:
        raise Unreadable("more than one synchronizer last stage: " + ", ".join(graph.names[i] for i in last)
                         + " (narrow it with --sync)")
    return last[0], sorted(fed_by[last[0]])


def register_name(name):
    return name.split("$")[0]


def check(graph, options):
    sync, firsts = find_synchronizer(graph, options.reset_port, options.sync)
    sync_nets = graph.outputs[sync]
    if not sync_nets:
        raise Unreadable(f"synchronizer {graph.names[sync]} drives no net")
    lines = [f"synchronizer {graph.names[sync]} after {', '.join(graph.names[i] for i in firsts)}, "
             f"cleared from {options.reset_port}, output "
             + ", ".join(display(graph.net_names[net]) for net in sync_nets)]

    def direct(nets):
        ends, ports = graph.forward(nets)
        reached = sorted(f"port {port}" for port in ports)
        reached += sorted(f"{graph.names[index]}.{pin}" for index, pin in ends
                          if graph.cells[index] is None and pin == options.partition_reset)
        return ends, reached

    ends, reached = direct(sync_nets)
    offenders = []
    if reached:
        lines.append(f"FAIL {graph.names[sync]} (synchronizer) reaches {', '.join(reached)}")
        offenders.append(graph.names[sync])

    listed = sorted({index for index, pin in ends
                     if graph.cells[index] is not None and graph.cells[index].register
                     and pin in graph.cells[index].data}, key=lambda index: graph.names[index])
    scan_only = {index for index, pin in ends
                 if graph.cells[index] is not None and graph.cells[index].register
                 and pin in options.scan_pins} - set(listed)
    lines.append(f"scan pins {', '.join(sorted(options.scan_pins))} are not data and are left out of every cone "
                 f"(flops reached through them alone: {len(scan_only)})")
    if not listed:
        raise Unreadable(f"synchronizer {graph.names[sync]} feeds no flop")

    for index in listed:
        ends, reached = direct(graph.outputs[index])
        if reached:
            offenders.append(graph.names[index])
            lines.append(f"FAIL {graph.names[index]} reaches {', '.join(reached)}")
        else:
            inputs = sum(1 for end, _ in ends if graph.cells[end] is not None)
            lines.append(f"pass {graph.names[index]} reaches no port or partition reset (sequential inputs: {inputs})")

    if offenders:
        lines.append(f"FAIL {len(offenders)} of {len(listed)} flops fed by the synchronizer reach a port or a "
                     f"partition reset with no register between: {' '.join(offenders)}")
    else:
        lines.append(f"PASS {len(listed)} flops fed by the synchronizer, none reaches a port or a partition reset "
                     f"with no register between")
    return lines, offenders


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="pbc")
    parser.add_argument("--reset-port", default="rst_n")
    parser.add_argument("--sync", default="u_reset.u_sync.*", help="name pattern of the synchronizer flops")
    parser.add_argument("--partitions", default="pbc_lane,pbc_packer")
    parser.add_argument("--partition-reset", default="rst_n")
    parser.add_argument("--scan-pins", default="SI,SE")
    parser.add_argument("--expect-fail", metavar="REGISTERS",
                        help="comma-separated registers that must be exactly the offenders")
    options = parser.parse_args()
    options.scan_pins = set(filter(None, options.scan_pins.split(",")))

    try:
        try:
            with open(options.netlist) as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(f"netlist {options.netlist}: {error}")
        reader = Parser(options.netlist, text)
        netlist = reader.parse()
        partitions = set(options.partitions.split(","))
        wanted = {kind for kind, _, _, _ in netlist.instances} - partitions
        cells = read_liberty(options.liberty, wanted, options.scan_pins)
        graph = Graph(netlist, cells, partitions, options.top, reader)
        print(f"netlist {options.netlist}: {len(graph.names)} instances, {graph.partition_count} partitions, "
              f"{graph.physical} without connections left out")
        lines, offenders = check(graph, options)
    except Unreadable as error:
        print(f"ERROR {error}")
        return 2
    except Exception as error:
        print(f"ERROR {options.netlist}: {type(error).__name__}: {error}")
        return 2
    print("\n".join(lines))

    if options.expect_fail is None:
        return 1 if offenders else 0
    expected = set(filter(None, options.expect_fail.split(",")))
    found = {register_name(name) for name in offenders}
    if found == expected:
        print(f"PASS the check fails as expected, on {len(offenders)} flops")
        return 0
    print("FAIL expected offenders differ: missing " + (" ".join(sorted(expected - found)) or "none")
          + ", unexpected " + (" ".join(sorted(found - expected)) or "none"))
    return 1


if __name__ == "__main__":
    sys.exit(main())
