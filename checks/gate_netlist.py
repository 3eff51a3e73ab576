# ----------------------------------------------------------------------------
# gate_netlist.py
# Netlist reader, cell functions and Icarus runs
# ----------------------------------------------------------------------------

import gzip
import itertools
import os
import re
import subprocess
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
REPOSITORY = Path(__file__).resolve().parent.parent
MACRO_MODELS = {"fakeregfile_64x64": REPOSITORY / "tb" / "models" / "fakeregfile_64x64.sv"}
PACKAGE = REPOSITORY / "rtl" / "kamacite_pkg.sv"

LIBERTY_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
    "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
]
MODEL_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
]
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Flop outputs get 20 ps so that a zero-delay clock tree of any depth
# settles before any flop output moves, which keeps shift and capture free
# of simulation races.
FLOP_OUTPUT_DELAY_NS = 0.02


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def parse_function(text):
    tokens = [word or symbol for word, symbol in FUNCTION_TOKEN.findall(text) if word or symbol.strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token in ("!", "~"):
            node = ("not", primary())
        elif token == "(":
            node = sum_of_terms()
            if take() != ")":
                raise CheckError(f"liberty function '{text}': missing )")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            node = ("pin", token)
        else:
            raise CheckError(f"liberty function '{text}': unexpected '{token}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_terms():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def product():
        node = xor_terms()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_terms())
        return node

    def sum_of_terms():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, product())
        return node

    tree = sum_of_terms()
    if position != len(tokens):
        raise CheckError(f"liberty function '{text}': trailing '{tokens[position]}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.sequential = False
        self.macro = False

    @property
    def combinational(self):
        return not self.sequential and not self.macro and set(self.functions) == set(self.outputs)

    def direction(self, pin):
        if pin in self.outputs:
            return "output"
        if pin in self.inputs:
            return "input"
        raise CheckError(f"cell {self.name} has no pin {pin}")


LIBERTY_LINE = re.compile(r'^\s*(cell|pin|direction|function|ff|latch|statetable)\s*'
                          r'(?:\(\s*"?([^")]*)|:\s*"([^"]*)"|:\s*([^;\s]*))', re.M)


def read_liberty():
    cells = {}
    for file_name in LIBERTY_FILES:
        path = PLATFORM / "lib" / "NLDM" / file_name
        opener = gzip.open if file_name.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in LIBERTY_LINE.finditer(text):
            key = match.group(1)
            value = next(group for group in match.groups()[1:] if group is not None).strip()
            if key == "cell":
                base = CELL_NAME.match(value)
                cell = Cell(base.group(1)) if base else None
                if cell:
                    cells[cell.name] = cell
                pin = None
            elif cell is None:
                continue
            elif key == "pin":
                pin = value
            elif key == "direction" and pin:
                if value == "input":
                    cell.inputs.append(pin)
                elif value == "output":
                    cell.outputs.append(pin)
            elif key == "function" and pin:
                cell.functions[pin] = parse_function(value)
            elif key in ("ff", "latch", "statetable"):
                cell.sequential = True

    # Tie cells carry no function in these libraries
    for name, value in (("TIEHIx1", 1), ("TIELOx1", 0)):
        cell = cells[name]
        cell.functions = {cell.outputs[0]: ("const", value)}
    return cells


def read_macro(name, path):
    cell = Cell(name)
    cell.macro = True
    for direction, pin in re.findall(r"\b(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", path.read_text()):
        (cell.inputs if direction == "input" else cell.outputs).append(pin)
    return cell


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

NETLIST_TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f]+)
  | (?P<newline>\n)
  | (?P<comment>//[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=])
  | (?P<other>.)
""", re.X)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
BLASTED_BIT = re.compile(r"\\([A-Za-z_]\w*)\[(\d+)\]")


# An escaped name that is also a simple name is the same net. Any other
# keeps its backslash, so that a bit-blasted \scan_in[3] stays a scalar net
# apart from bit 3 of a vector scan_in, as in Verilog. Port lookups go
# through port_net, which knows both styles.
def net_key(escaped_body):
    return escaped_body if SIMPLE_NAME.fullmatch(escaped_body) else "\\" + escaped_body


def instance_key(name):
    return name[1:] if name.startswith("\\") else name


class PortGroup:
    def __init__(self, name, direction, bounds):
        self.name = name
        self.direction = direction
        self.bounds = bounds
        self.bits = {}


class Instance:
    def __init__(self, name, cell_name, line):
        self.name = name
        self.cell_name = cell_name
        self.line = line
        self.pins = {}
        self.cell = None


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.top = None
        self.port_order = []
        self.port_directions = {}
        self.ports = {}
        self.port_groups = {}
        self.instances = {}
        self.assigns = []
        self.buses = {}
        self.declared = {}
        self.drivers = {}
        self.conflicts = {}
        self._parse()

    # Tokens and statements

    def _tokens(self):
        text = self.path.read_text()
        line = 1
        for match in NETLIST_TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "newline":
                line += 1
            elif kind in ("space", "comment"):
                continue
            elif kind == "other":
                raise CheckError(f"{self.path}:{line}: unparsed character '{match.group()}'")
            elif kind == "escaped":
                yield "name", net_key(match.group()[1:]), line
            elif kind == "ident":
                yield ("keyword" if match.group() in KEYWORDS else "name"), match.group(), line
            else:
                yield kind, match.group(), line

    def _parse(self):
        tokens = list(self._tokens())
        self._tokens_list = tokens
        self._position = 0
        self._expect("keyword", "module")
        self.top = self._name()
        self._expect("punct", "(")
        while not self._accept("punct", ")"):
            self.port_order.append(self._name())
            self._accept("punct", ",")
        self._expect("punct", ";")
        while True:
            kind, value, line = self._peek()
            if kind == "keyword" and value == "endmodule":
                self._position += 1
                break
            if kind == "keyword" and value in ("input", "output", "inout", "wire"):
                self._position += 1
                self._declaration(value)
            elif kind == "keyword" and value == "assign":
                self._position += 1
                left = self._expression()
                self._expect("punct", "=")
                right = self._expression()
                self._expect("punct", ";")
                if len(left) != len(right):
                    raise CheckError(f"{self.path}:{line}: assign widths differ")
                self.assigns.extend(zip(left, right))
            elif kind == "name":
                self._instance()
            else:
                raise CheckError(f"{self.path}:{line}: unparsed statement at '{value}'")
        if self._position != len(tokens):
            raise CheckError(f"{self.path}:{tokens[self._position][2]}: text after endmodule")
        del self._tokens_list
        self._group_ports()

    def _peek(self):
        if self._position >= len(self._tokens_list):
            raise CheckError(f"{self.path}: unexpected end of file")
        return self._tokens_list[self._position]

    def _accept(self, kind, value=None):
        token = self._peek()
        if token[0] == kind and (value is None or token[1] == value):
            self._position += 1
            return token
        return None

    def _expect(self, kind, value=None):
        token = self._accept(kind, value)
        if token is None:
            found = self._peek()
            raise CheckError(f"{self.path}:{found[2]}: expected {value or kind}, found '{found[1]}'")
        return token

    def _name(self):
        return self._expect("name")[1]

    def _range(self):
        if not self._accept("punct", "["):
            return None
        high = int(self._expect("number")[1])
        self._expect("punct", ":")
        low = int(self._expect("number")[1])
        self._expect("punct", "]")
        return high, low

    def _declaration(self, kind):
        _, _, line = self._peek()
        bounds = self._range()
        while True:
            name = self._name()
            if bounds and name.startswith("\\"):
                raise CheckError(f"{self.path}:{line}: vector with the escaped name {name}")
            if self.declared.setdefault(name, bounds) != bounds:
                raise CheckError(f"{self.path}:{line}: {name} declared with two ranges")
            if bounds:
                step = -1 if bounds[0] >= bounds[1] else 1
                self.buses[name] = [f"{name}[{index}]" for index in range(bounds[0], bounds[1] + step, step)]
            if kind != "wire":
                if self.port_directions.get(name, kind) != kind:
                    raise CheckError(f"{self.path}:{line}: port {name} declared as input and output")
                self.port_directions[name] = kind
                for bit in self.buses.get(name, [name]):
                    self.ports[bit] = kind
            if self._accept("punct", ";"):
                return
            self._expect("punct", ",")

    def _expression(self):
        if self._accept("punct", "{"):
            bits = []
            while True:
                bits.extend(self._expression())
                if self._accept("punct", "}"):
                    return bits
                self._expect("punct", ",")
        number = self._accept("number")
        if number:
            match = re.fullmatch(r"(\d+)'([bBhHdD])([0-9a-fA-FxXzZ_]+)", number[1])
            if not match:
                raise CheckError(f"{self.path}:{number[2]}: unsized constant {number[1]}")
            width = int(match.group(1))
            digits = match.group(3).replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return [f"const:{digits}"] * width
            value = int(digits, {"b": 2, "h": 16, "d": 10}[match.group(2).lower()])
            return [f"const:{(value >> bit) & 1}" for bit in reversed(range(width))]
        _, name, line = self._expect("name")
        if not self._accept("punct", "["):
            return list(self.buses.get(name, [name]))
        if name not in self.buses:
            raise CheckError(f"{self.path}:{line}: bit select of {name}, which is not a declared vector")
        high = int(self._expect("number")[1])
        low = int(self._expect("number")[1]) if self._accept("punct", ":") else high
        self._expect("punct", "]")
        step = -1 if high >= low else 1
        bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
        missing = [bit for bit in bits if bit not in self.buses[name]]
        if missing:
            raise CheckError(f"{self.path}:{line}: {missing[0]} is outside the declared range")
        return bits

    def _instance(self):
        _, cell_name, line = self._expect("name")
        instance = Instance(instance_key(self._name()), cell_name, line)
        self._expect("punct", "(")
        while not self._accept("punct", ")"):
            self._expect("punct", ".")
            pin = self._name()
            self._expect("punct", "(")
            instance.pins[pin] = [] if self._accept("punct", ")") else self._expression()
            if instance.pins[pin]:
                self._expect("punct", ")")
            self._accept("punct", ",")
        self._expect("punct", ";")
        if instance.name in self.instances:
            raise CheckError(f"{self.path}:{line}: instance {instance.name} twice")
        self.instances[instance.name] = instance

    # Ports

    # A vector port gives one group, and so do the scalar ports
    # \name[0] to \name[n-1] of a bit-blasted netlist
    def _group_ports(self):
        listed = set(self.port_order)
        declared = set(self.port_directions)
        if listed != declared:
            raise CheckError(f"{self.path}: ports listed but not declared: {sorted(listed - declared)}, "
                             f"declared but not listed: {sorted(declared - listed)}")
        for name in self.port_order:
            direction = self.port_directions[name]
            blasted = BLASTED_BIT.fullmatch(name)
            base = blasted.group(1) if blasted else name
            if not SIMPLE_NAME.fullmatch(base):
                raise CheckError(f"{self.path}: port {name} is neither a plain name nor a bit")
            group = self.port_groups.setdefault(base, PortGroup(base, direction, self.declared.get(name)))
            if group.direction != direction or (group.bits and (blasted is None or None in group.bits)):
                raise CheckError(f"{self.path}: port {base} is declared in two ways")
            if blasted:
                group.bits[int(blasted.group(2))] = name
            elif name in self.buses:
                high, low = group.bounds
                for index in range(min(high, low), max(high, low) + 1):
                    group.bits[index] = f"{name}[{index}]"
            else:
                group.bits[None] = name
        for group in self.port_groups.values():
            indices = sorted(group.bits, key=lambda index: -1 if index is None else index)
            if not group.bounds and indices != [None] and indices != list(range(len(indices))):
                raise CheckError(f"{self.path}: bit-blasted port {group.name} has gaps")

    def port_net(self, name, index=None):
        group = self.port_groups.get(name)
        if group is None or index not in group.bits:
            raise CheckError(f"{self.path}: no port {name}" + ("" if index is None else f"[{index}]"))
        return group.bits[index]

    # Connectivity

    def bind(self, cells):
        missing = set()
        for instance in self.instances.values():
            base = CELL_NAME.match(instance.cell_name)
            instance.cell = cells.get(base.group(1) if base else instance.cell_name)
            if instance.cell is None:
                missing.add(instance.cell_name)
        if missing:
            raise CheckError(f"no Liberty or macro view of {', '.join(sorted(missing))}")

        for name, direction in self.ports.items():
            if direction == "input":
                self._drive(name, ("port", name))
        for instance in self.instances.values():
            for pin, bits in instance.pins.items():
                if instance.cell.direction(pin) == "output":
                    for index, net in enumerate(reversed(bits)):
                        self._drive(net, ("pin", instance, pin, index))
        for left, right in self.assigns:
            self._drive(left, ("assign", right))

    def _drive(self, net, driver):
        if net.startswith("const:"):
            raise CheckError(f"{self.path}: a constant is driven by {self.describe(driver)}")
        if net in self.drivers:
            self.conflicts.setdefault(net, [self.drivers[net]]).append(driver)
            return
        self.drivers[net] = driver

    def conflict_lines(self):
        return [f"net {net} has {len(drivers)} drivers: " + ", ".join(self.describe(each) for each in drivers)
                for net, drivers in self.conflicts.items()]

    @staticmethod
    def describe(driver):
        if driver[0] == "port":
            return f"input {driver[1]}"
        if driver[0] == "assign":
            return f"assign from {driver[1]}"
        return f"{driver[1].cell_name} {driver[1].name} pin {driver[2]}"

    def pin_net(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits or len(bits) != 1:
            raise CheckError(f"{instance.name}: pin {pin} is not a single connected bit")
        return bits[0]

    # Cone of a net under constant ports

    # A cone that follows one source gives ("source", net, inverted), a
    # constant cone ("const", value); any other cone stops the check. A net
    # with several drivers is resolved through the driver given.
    def resolve(self, net, constants, limit=64, driver=None):
        order = []
        sources = []
        seen = set()

        def driver_of(node):
            if node == net and driver is not None:
                return driver
            if node in self.conflicts:
                raise CheckError(f"net {node} has {len(self.conflicts[node])} drivers: "
                                 + ", ".join(self.describe(each) for each in self.conflicts[node]))
            return self.drivers.get(node)

        def visit(node):
            if node in seen:
                return
            seen.add(node)
            if node.startswith("const:"):
                return
            source = driver_of(node)
            if source is None:
                raise CheckError(f"net {node} has no driver")
            if source[0] == "port":
                if source[1] not in constants:
                    sources.append(node)
                return
            if source[0] == "assign":
                visit(source[1])
                order.append(node)
                return
            instance = source[1]
            if not instance.cell.combinational:
                sources.append(node)
                return
            if len(order) >= limit:
                raise CheckError(f"cone of {net} has more than {limit} gates")
            for input_pin in instance.cell.inputs:
                visit(self.pin_net(instance, input_pin))
            order.append(node)

        visit(net)
        if len(sources) > 12:
            raise CheckError(f"cone of {net} has {len(sources)} free sources")

        def value_of(assignment):
            values = dict(assignment)
            for node in order:
                source = driver_of(node)
                if source[0] == "assign":
                    values[node] = lookup(source[1], values)
                    continue
                instance, pin = source[1], source[2]
                pins = {name: lookup(self.pin_net(instance, name), values) for name in instance.cell.inputs}
                values[node] = evaluate(instance.cell.functions[pin], pins)
            return lookup(net, values)

        def lookup(node, values):
            if node.startswith("const:"):
                digit = node[6:]
                if digit not in ("0", "1"):
                    raise CheckError(f"cone of {net} holds constant {digit}")
                return int(digit)
            source = driver_of(node)
            if source[0] == "port" and source[1] in constants:
                return constants[source[1]]
            return values[node]

        table = {}
        for combination in itertools.product((0, 1), repeat=len(sources)):
            table[combination] = value_of(zip(sources, combination))
        outcomes = set(table.values())
        if len(outcomes) == 1:
            return ("const", outcomes.pop())
        for index, source in enumerate(sources):
            if all(value == combination[index] for combination, value in table.items()):
                return ("source", source, 0)
            if all(value != combination[index] for combination, value in table.items()):
                return ("source", source, 1)
        raise CheckError(f"net {net} depends on more than one of {', '.join(sources)}")

    # Clock domain of a clocked instance

    def clock_domain(self, instance, memo):
        net = self.pin_net(instance, "CLK")
        path = []
        for _ in range(64):
            if net in memo:
                domain = memo[net]
                break
            path.append(net)
            driver = self.drivers.get(net)
            if net in self.conflicts:
                domain = f"net {net} with {len(self.conflicts[net])} drivers"
                break
            if driver is None:
                domain = f"undriven net {net}"
                break
            if driver[0] == "port":
                domain = f"port {driver[1]}"
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            source = driver[1]
            occ = re.match(r"u_occ_(core|fab)\.u_shift_mux\.", source.name)
            if occ:
                domain = occ.group(1)
                break
            if source.cell.combinational and len(source.cell.inputs) == 1:
                net = self.pin_net(source, source.cell.inputs[0])
                continue
            domain = f"{source.cell_name} {source.name}"
            break
        else:
            domain = "clock path deeper than 64 cells"
        for node in path:
            memo[node] = domain
        return domain


def load_netlist(path):
    cells = read_liberty()
    for name, model in MACRO_MODELS.items():
        cells[name] = read_macro(name, model)
    netlist = Netlist(path)
    physical = [instance.name for instance in netlist.instances.values() if PHYSICAL_CELLS.match(instance.cell_name)]
    for name in physical:
        del netlist.instances[name]
    netlist.bind(cells)
    return netlist


# ----------------------------------------------------------------------------
# Simulation views
# ----------------------------------------------------------------------------

# The timing section of a model only feeds the specify block, which Icarus
# ignores without -gspecify, yet its gates are evaluated at every input
# change. It goes, and the delayed inputs of the timing checks become the
# inputs themselves; this nearly halves the shift run.
def timing_free(module):
    ports = set(re.match(r"module \w+ \(([^)]*)\)", module).group(1).replace(" ", "").split(","))
    module = re.sub(r"\n\s*// Timing\n.*?endspecify\n", "\n", module, flags=re.S)
    module = re.sub(r"\bdelayed_(\w+)", r"\1", module)

    def declaration(match):
        names = [name.strip() for name in match.group(2).split(",") if name.strip() not in ports]
        return f"{match.group(1)}wire {', '.join(names)};" if names else ""

    return re.sub(r"^([ \t]*)wire ([^;]*);", declaration, module, flags=re.M)


# One copy of the RVT models per Vt suffix in use, renamed to it
def write_cell_models(netlist, out_dir):
    text = "".join((PLATFORM / "verilog" / "stdcell" / name).read_text() for name in MODEL_FILES)
    text = re.sub(r"^module .*?^endmodule", lambda match: timing_free(match.group(0)), text, flags=re.M | re.S)
    text, delayed = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);",
                            rf"buf #({FLOP_OUTPUT_DELAY_NS}) (\1, \2);", text)
    if delayed == 0:
        raise CheckError("no flop output found in the cell models")
    modules = set(re.findall(r"^module (\w+)", text, re.M))

    suffixes = {}
    for instance in netlist.instances.values():
        match = CELL_NAME.match(instance.cell_name)
        if match:
            suffixes.setdefault(match.group(2), set()).add(match.group(1))
    missing = sorted(f"{base}_ASAP7_75t_{suffix}" for suffix, bases in suffixes.items()
                     for base in bases if f"{base}_ASAP7_75t_R" not in modules)
    if missing:
        raise CheckError(f"no Verilog model of {', '.join(missing)}")

    primitive_pattern = re.compile(r"^primitive (\w+)\b.*?^endprimitive\b[^\n]*\n", re.M | re.S)
    primitives = {}
    for match in primitive_pattern.finditer(text):
        primitives.setdefault(match.group(1), match.group(0))
    body = primitive_pattern.sub("", text)

    path = Path(out_dir) / "cells_primitives.v"
    path.write_text("".join(primitives.values()))
    files = [path]
    for suffix in sorted(suffixes):
        path = Path(out_dir) / f"cells_{suffix}.v"
        path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", body))
        files.append(path)
    return files


# Top-level ports as buses, for vector and bit-blasted netlists alike
def write_bus_wrapper(netlist, path, name):
    declarations = []
    connections = []
    for group in netlist.port_groups.values():
        if group.bounds:
            declarations.append(f"  {group.direction} wire [{group.bounds[0]}:{group.bounds[1]}] {group.name}")
            connections.append(f"    .{group.name}({group.name})")
        elif None in group.bits:
            declarations.append(f"  {group.direction} wire {group.name}")
            connections.append(f"    .{group.name}({group.name})")
        else:
            declarations.append(f"  {group.direction} wire [{len(group.bits) - 1}:0] {group.name}")
            connections += [f"    .{group.bits[index]} ({group.name}[{index}])" for index in sorted(group.bits)]
    lines = [f"module {name} ("]
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append(f"  {netlist.top} u_netlist (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def run_icarus(sources, top, out_dir, defines=(), plusargs=(), timeout=600, flags=()):
    out_dir = Path(out_dir)
    image = out_dir / f"{top}.vvp"
    command = ["iverilog", "-g2012", *flags, "-s", top, "-o", str(image), f"-I{Path(__file__).resolve().parent}"]
    command += [f"-D{define}" for define in defines]
    command += [str(source) for source in sources]
    try:
        compile_run = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"iverilog timed out after {timeout} s")
    messages = (compile_run.stdout + compile_run.stderr).splitlines()
    (out_dir / f"{top}.compile.log").write_text("\n".join(messages) + "\n")
    if compile_run.returncode != 0 or messages:
        shown = "\n".join(messages[:20])
        raise CheckError(f"iverilog exit {compile_run.returncode}, messages:\n{shown}")

    try:
        simulation = subprocess.run(["vvp", "-n", str(image)] + list(plusargs),
                                    capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"vvp timed out after {timeout} s")
    output = simulation.stdout + simulation.stderr
    (out_dir / f"{top}.run.log").write_text(output)
    warnings = [line for line in output.splitlines() if re.search(r"warning|error", line, re.I)]
    if simulation.returncode != 0 or warnings:
        shown = "\n".join(warnings[:20]) or output[-2000:]
        raise CheckError(f"vvp exit {simulation.returncode}:\n{shown}")
    return output
