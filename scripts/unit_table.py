#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import os
import re
import sys

UNITS = [
    ("ports", "``xhc_port`` x4"),
    ("intake_unit", "``intake``"),
    ("slices", "``ring_slice`` x {rings}"),
    ("scheduler_unit", "``scheduler``"),
    ("lookup_unit", "``lookup``"),
    ("tracker_unit", "``miss_tracker``"),
    ("invalidate_unit", "``invalidate``"),
    ("egress_unit", "``egress``"),
    ("control", "``cfg_node``, ``csr``"),
    ("gates", "clock gates, synchronizers"),
    ("macros", "SRAM macros"),
]

PREFIX_UNIT = {
    "ports": "ports",
    "intake_unit": "intake_unit",
    "slices": "slices",
    "scheduler_unit": "scheduler_unit",
    "lookup_unit": "lookup_unit",
    "tracker_unit": "tracker_unit",
    "invalidate_unit": "invalidate_unit",
    "egress_unit": "egress_unit",
    "node": "control",
    "registers": "control",
    "core_reset": "gates",
    "node_reset": "gates",
}

SYNCHRONIZER_SOURCES = ("sync_2ff.v", "reset_sync.v")

# a table and the registers that select its read row
READ_PORTS = [
    ("intake_unit.link[].word[]", (r"slices\[\]\.slice\.(head_q\[\]|picked_q)",)),
    ("lookup_unit.plru[].bits[]", (r"lookup_unit\.s5_set\[\]",)),
    ("egress_unit.read_queue.storage[].word[]", (r"egress_unit\.read_queue\.(read_pointer|stored)\[\]",)),
    ("egress_unit.write_queue.storage[].word[]", (r"egress_unit\.write_queue\.(read_pointer|stored)\[\]",)),
]

ADDED_KINDS = [
    ("hold", "hold buffers", r"hold\d+$"),
    ("tree", "clock tree buffers from the clock pins",
     r"clkbuf_(((leaf|regs)_)?\d+_|\d+_\d+_\d+_|\d+_\d+__f_)(clk|cfg_clk|clk_regs)$|clkbuf_macro_"),
    ("gated", "clock tree buffers below clock gates", r"clkbuf_"),
    ("balance", "clock balance buffers and dummy loads", r"(clkbal_|clkload\d)"),
    ("copies", "clock gate copies", r".*gate_split\d"),
    ("repair", "repair buffers, resized copies and port buffers",
     r"(place|rebuffer|split|wire|load_slew|fanout|max_length|clone|input|output)\d+$"),
    ("spare", "spare cells", r"spare_"),
    ("scan", "scan output buffers", r"scan_out_buffer_"),
]

LIBRARY_FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("LVT", "RVT", "SLVT")


def fail(message):
    print(f"unit_table: {message}", file=sys.stderr)
    sys.exit(1)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# liberty

def read_liberty(path, cells):
    cell = None
    pin = None
    with open_text(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
            if match:
                cell = {"area": None, "pins": {}, "kind": "logic", "file": path}
                if match.group(1) in cells:
                    fail(f"cell {match.group(1)} is defined twice ({path})")
                cells[match.group(1)] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if match and cell["area"] is None:
                cell["area"] = float(match.group(1))
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and pin is not None and pin not in cell["pins"]:
                cell["pins"][pin] = match.group(1)
                continue
            if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                cell["kind"] = "clock_gate"
            elif re.match(r"\s*ff\s*\(", line) and cell["kind"] == "logic":
                cell["kind"] = "flop"


def load_libraries(library_dir, corner):
    cells = {}
    for family in LIBRARY_FAMILIES:
        for threshold in THRESHOLDS:
            pattern = os.path.join(library_dir, f"asap7sc7p5t_{family}_{threshold}_{corner}_nldm_*.lib*")
            found = sorted(glob.glob(pattern))
            if len(found) != 1:
                fail(f"expected one file for {pattern}, found {len(found)}")
            read_liberty(found[0], cells)
    return cells


def macro_library(cells, library_dir, name):
    path = os.path.join(library_dir, f"{name}.lib")
    if not os.path.exists(path):
        fail(f"no Liberty model for cell {name}")
    read_liberty(path, cells)
    if name not in cells:
        fail(f"{path} does not define {name}")
    cells[name]["kind"] = "macro"


# netlist

IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")
CONSTANT = re.compile(r"(\d+)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)")
SELECT = re.compile(r"\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def bit_name(name, index):
    return f"{name}#{index}"


class Expression:
    def __init__(self, text, widths):
        self.text = text
        self.position = 0
        self.widths = widths

    def skip(self):
        while self.position < len(self.text) and self.text[self.position].isspace():
            self.position += 1

    def parse(self):
        bits = self.term()
        self.skip()
        if self.position != len(self.text):
            fail(f"cannot parse net expression: {self.text!r}")
        return bits

    def term(self):
        self.skip()
        if self.text.startswith("{", self.position):
            self.position += 1
            bits = []
            while True:
                bits.extend(self.term())
                self.skip()
                if self.text.startswith(",", self.position):
                    self.position += 1
                    continue
                if self.text.startswith("}", self.position):
                    self.position += 1
                    return bits
                fail(f"cannot parse concatenation: {self.text!r}")
        match = CONSTANT.match(self.text, self.position)
        if match:
            self.position = match.end()
            return [None] * int(match.group(1))
        match = IDENTIFIER.match(self.text, self.position)
        if not match:
            fail(f"cannot parse net expression: {self.text!r}")
        name = clean(match.group(0))
        self.position = match.end()
        select = SELECT.match(self.text, self.position)
        if select:
            self.position = select.end()
            high = int(select.group(1))
            low = int(select.group(2)) if select.group(2) is not None else high
        elif name in self.widths:
            high, low = self.widths[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return [bit_name(name, index) for index in range(high, low + step, step)]


def split_pins(body):
    pins = []
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            break
        match = re.match(r"\.\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(", body[start:])
        if not match:
            fail(f"cannot parse pin list near {body[start:start + 40]!r}")
        cursor = start + match.end()
        depth = 1
        while depth:
            if cursor >= len(body):
                fail(f"unbalanced pin list near {body[start:start + 40]!r}")
            char = body[cursor]
            if char == "\\":
                while cursor < len(body) and not body[cursor].isspace():
                    cursor += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            cursor += 1
        pins.append((match.group(1), body[start + match.end():cursor - 1]))
        position = cursor
    return pins


DECLARATION = re.compile(r"(input|output|inout|wire|reg)\b\s*(?:signed\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.assigns = []
        self.instances = []


def read_netlist(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(clean(match.group(1)))
        module.ports = [clean(port.strip()) for port in match.group(2).split(",") if port.strip()]
        for statement in match.group(3).split(";"):
            attributes = " ".join(re.findall(r"\(\*(.*?)\*\)", statement, re.S))
            statement = re.sub(r"\(\*.*?\*\)", "", statement, flags=re.S).strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                for name in declaration.group(4).split(","):
                    name = clean(name.strip())
                    if not name:
                        continue
                    if declaration.group(2) is not None:
                        module.widths[name] = (int(declaration.group(2)), int(declaration.group(3)))
                    if declaration.group(1) in ("input", "output", "inout"):
                        module.directions[name] = declaration.group(1)
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                module.assigns.append((left, right))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                fail(f"cannot parse statement in module {module.name}: {statement[:80]!r}")
            source = re.search(r"src\s*=\s*\"([^\"]*)\"", attributes)
            module.instances.append((clean(instance.group(1)), clean(instance.group(2)),
                                     split_pins(instance.group(3)), source.group(1) if source else ""))
        modules[module.name] = module
    if not modules:
        fail(f"no module in {path}")
    return modules


class Design:
    def __init__(self):
        self.parent = {}
        self.cells = []

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def module_bits(module, port):
    if port in module.widths:
        high, low = module.widths[port]
        step = -1 if high >= low else 1
        return [bit_name(port, index) for index in range(high, low + step, step)]
    return [port]


def flatten(modules, module, path, port_nets, design, library, library_dir):
    def net(bit):
        if bit is None:
            return None
        if bit in port_nets:
            return port_nets[bit]
        return f"{path}/{bit}" if path else bit

    for left, right in module.assigns:
        left_bits = Expression(left, module.widths).parse()
        right_bits = Expression(right, module.widths).parse()
        if len(left_bits) != len(right_bits):
            fail(f"assign widths differ in module {module.name}: {left.strip()} = {right.strip()}")
        for left_bit, right_bit in zip(left_bits, right_bits):
            if left_bit is not None and right_bit is not None:
                design.join(net(left_bit), net(right_bit))

    for cell_type, name, pins, source in module.instances:
        full_name = f"{path}/{name}" if path else name
        if cell_type in modules:
            child = modules[cell_type]
            child_nets = {}
            for pin, expression in pins:
                bits = Expression(expression, module.widths).parse()
                port_bits = module_bits(child, pin)
                if len(bits) != len(port_bits):
                    fail(f"width of pin {pin} of {full_name} differs from its port")
                for port_bit, bit in zip(port_bits, bits):
                    child_nets[port_bit] = net(bit)
            flatten(modules, child, full_name, child_nets, design, library, library_dir)
            continue
        if cell_type not in library:
            macro_library(library, library_dir, cell_type)
        model = library[cell_type]
        if model["area"] is None:
            fail(f"no area for cell {cell_type} in {model['file']}")
        inputs, outputs, connections = [], [], {}
        for pin, expression in pins:
            direction = model["pins"].get(pin)
            if direction is None:
                fail(f"cell {cell_type} has no pin {pin} ({full_name})")
            bits = [net(bit) for bit in Expression(expression, module.widths).parse()]
            bits = [bit for bit in bits if bit is not None]
            connections[pin] = bits
            (outputs if direction == "output" else inputs).extend(bits)
        design.cells.append({"name": full_name, "type": cell_type, "inputs": inputs,
                             "outputs": outputs, "pins": connections, "source": source})


def build(path, library, library_dir, top):
    modules = read_netlist(path)
    if top not in modules:
        fail(f"no module {top} in {path}")
    design = Design()
    flatten(modules, modules[top], "", {}, design, library, library_dir)
    for cell in design.cells:
        cell["inputs"] = [design.find(bit) for bit in cell["inputs"]]
        cell["outputs"] = [design.find(bit) for bit in cell["outputs"]]
        cell["pins"] = {pin: [design.find(bit) for bit in bits] for pin, bits in cell["pins"].items()}
    return design


# attribution

def home_unit(name):
    if "." not in name and "/" not in name:
        return None
    prefix = re.split(r"[./]", name, maxsplit=1)[0]
    prefix = re.sub(r"\[\d+\]$", "", prefix)
    if prefix not in PREFIX_UNIT:
        fail(f"instance {name} belongs to no unit of the table")
    return PREFIX_UNIT[prefix]


def attribute(design):
    drivers = {}
    loads = collections.defaultdict(list)
    for index, cell in enumerate(design.cells):
        for bit in cell["outputs"]:
            drivers[bit] = index
        for bit in cell["inputs"]:
            loads[bit].append(index)

    units = [home_unit(cell["name"]) for cell in design.cells]
    open_cells = [index for index, unit in enumerate(units) if unit is None]

    # sinks first: a gate belongs to the unit whose cells it drives
    fanout = {index: [load for bit in design.cells[index]["outputs"] for load in loads[bit]]
              for index in open_cells}
    waiting = {index: sum(1 for load in fanout[index] if units[load] is None) for index in open_cells}
    fanin = collections.defaultdict(list)
    for index in open_cells:
        for load in fanout[index]:
            if units[load] is None:
                fanin[load].append(index)
    ready = [index for index in open_cells if waiting[index] == 0]
    while ready:
        index = ready.pop()
        votes = collections.Counter(units[load] for load in fanout[index] if units[load] not in (None, "none"))
        units[index] = choose(votes) if votes else "none"
        for driver in fanin[index]:
            waiting[driver] -= 1
            if waiting[driver] == 0:
                ready.append(driver)

    # gates that drive only ports take the unit of their inputs
    for _ in range(len(design.cells)):
        changed = False
        for index in open_cells:
            if units[index] not in (None, "none"):
                continue
            votes = collections.Counter()
            for bit in design.cells[index]["inputs"]:
                driver = drivers.get(bit)
                if driver is not None and units[driver] not in (None, "none"):
                    votes[units[driver]] += 1
            if votes:
                units[index] = choose(votes)
                changed = True
        if not changed:
            break
    unassigned = [design.cells[index]["name"] for index in open_cells if units[index] in (None, "none")]
    if unassigned:
        fail(f"{len(unassigned)} cells belong to no unit, for example {unassigned[0]}")
    return units


def choose(votes):
    best = max(votes.values())
    tied = sorted(unit for unit, count in votes.items() if count == best)
    return tied[0]


def table_row(cell, unit, library):
    kind = library[cell["type"]]["kind"]
    if kind == "macro":
        return "macros"
    if kind == "clock_gate" or any(cell["source"].endswith(file) or f"/{file}:" in cell["source"]
                             for file in SYNCHRONIZER_SOURCES):
        return "gates"
    return unit


# tables

def number(value, digits=0):
    return f"{value:,.{digits}f}"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {widths}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return "\n".join(lines)


def unit_table(design, library, netlist):
    units = attribute(design)
    rings = len({re.match(r"slices\[(\d+)\]", cell["name"]).group(1)
                 for cell in design.cells if cell["name"].startswith("slices[")})
    cells = collections.Counter()
    flops = collections.Counter()
    area = collections.Counter()
    for cell, unit in zip(design.cells, units):
        row = table_row(cell, unit, library)
        model = library[cell["type"]]
        cells[row] += 1
        flops[row] += model["kind"] == "flop"
        area[row] += model["area"]
    rows = []
    for key, label in UNITS:
        rows.append([label.format(rings=rings), number(cells[key]), number(flops[key]), number(area[key], 1)])
    leftover = set(cells) - {key for key, _ in UNITS}
    if leftover:
        fail(f"rows without a label: {sorted(leftover)}")
    rows.append(["total", number(sum(cells.values())), number(sum(flops.values())), number(sum(area.values()), 1)])
    header = ["Unit", "Cells", "Flops", "Area (um2)"]
    note = f".. generated by scripts/unit_table.py from {os.path.basename(netlist)}"
    return note + "\n\n" + list_table("Units in the synthesis netlist", header, rows, "40 20 20 20"), units


def added_table(design, final, library, netlist):
    synthesized = {cell["name"] for cell in design.cells}
    cells = collections.Counter()
    area = collections.Counter()
    for cell in final.cells:
        model = library[cell["type"]]
        name = cell["name"]
        if model["kind"] == "macro":
            key = "macros"
        elif name in synthesized:
            key = "kept"
        else:
            key = next((kind for kind, _, pattern in ADDED_KINDS if re.match(pattern, name)), None)
            if key is None and re.sub(r"_\d+$", "", name) in synthesized:
                key = "repair"
            if key is None:
                fail(f"cell {name} of the final netlist is of no known kind")
        cells[key] += 1
        area[key] += model["area"]
    labels = [("kept", "synthesized cells (resized, scan flops)")]
    labels += [(kind, label) for kind, label, _ in ADDED_KINDS]
    labels.append(("macros", "SRAM macros"))
    rows = [[label, number(cells[kind]), number(area[kind], 1)] for kind, label in labels]
    rows.append(["total", number(sum(cells.values())), number(sum(area.values()), 1)])
    note = f".. generated by scripts/unit_table.py from {os.path.basename(netlist)}"
    return note + "\n\n" + list_table("Cells of the final layout", ["Cells", "Count", "Area (um2)"], rows, "60 20 20")


def final_details(design, final):
    present = {cell["name"] for cell in final.cells}
    removed = collections.Counter()
    for cell in design.cells:
        if cell["name"] not in present:
            removed["buffers" if cell["type"].startswith("BUF") else "other cells"] += 1
    lines = ["synthesized cells not in the final netlist: " + ", ".join(
        f"{kind} {count}" for kind, count in sorted(removed.items()))]

    # clock buffers below the clock gates, by the gated net they drive
    tree = dict((kind, pattern) for kind, _, pattern in ADDED_KINDS)
    below = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    for cell in final.cells:
        name = cell["name"]
        if re.match(tree["gated"], name) and not re.match(tree["tree"], name):
            net = re.sub(r"\[\d+\]", "[]", re.sub(r"^clkbuf_\d+_(\d+__f_)?", "", name))
            below[net] += 1
            masters[net][cell["type"]] += 1
    lines.append("clock tree buffers below clock gates, by gated net")
    for net, count in below.most_common(12):
        lines.append(f"  {count:6d} {net} " + " ".join(f"{master} {number}" for master, number in masters[net].items()))
    return "\n".join(lines)


def details(design, units, library):
    cells = design.cells
    kinds = [library[cell["type"]]["kind"] for cell in cells]
    drivers = {}
    loads = collections.defaultdict(list)
    for index, cell in enumerate(cells):
        for bit in cell["outputs"]:
            drivers[bit] = index
        for bit in cell["inputs"]:
            loads[bit].append(index)
    groups = {}
    for index, cell in enumerate(cells):
        if kinds[index] == "flop":
            groups[index] = re.sub(r"\[\d+\]", "[]", re.sub(r"\$.*$", "", cell["name"]))
    lines = []

    # flops on gated clocks, and flops that hold through their own D logic
    gated = collections.Counter()
    free = collections.Counter()
    held = collections.Counter()
    for index in groups:
        cell = cells[index]
        unit = units[index]
        clock = drivers.get(cell["pins"].get("CLK", [None])[0])
        if clock is not None and kinds[clock] == "clock_gate":
            gated[unit] += 1
            continue
        free[unit] += 1
        if feeds_back(cells, kinds, drivers, index):
            held[unit] += 1
    lines.append("flops by unit: gated clock, free clock, free clock and held through D logic")
    for unit in sorted(set(gated) | set(free)):
        lines.append(f"  {unit:16s} {gated[unit]:6d} {free[unit]:6d} {held[unit]:6d}")
    lines.append(f"  {'total':16s} {sum(gated.values()):6d} {sum(free.values()):6d} {sum(held.values()):6d}")

    # register groups
    flops = collections.Counter(groups.values())
    lines.append("largest register groups (flops)")
    lines.extend(f"  {count:6d} {group}" for group, count in flops.most_common(20))

    # table reads: gates reached from the table and from no other register but the select
    for table, selects in READ_PORTS:
        members = [index for index, group in groups.items() if group == table]
        others = [index for index, group in groups.items()
                  if group != table and not any(re.fullmatch(select, group) for select in selects)]
        others += [index for index, kind in enumerate(kinds) if kind == "macro"]
        read = forward_cone(cells, kinds, loads, members) - forward_cone(cells, kinds, loads, others)
        spread = collections.Counter(units[index] for index in read)
        lines.append(f"read logic of {table}: {len(read)} gates, counted with "
                     + ", ".join(f"{unit} {count}" for unit, count in spread.most_common()))

    # gates that feed one ring slice only, against gates shared by several
    owners = slice_owners(cells, loads)
    shared = collections.Counter()
    for index, unit in enumerate(units):
        if unit == "slices" and kinds[index] == "logic" and home_unit(cells[index]["name"]) is None:
            found = owners.get(index, set())
            shared["own" if len(found) == 1 and "other" not in found else "shared"] += 1
    lines.append(f"ring slice gates: own to one slice {shared['own']}, shared with other slices or units {shared['shared']}")

    # mapping buffers and inverters
    lines.append("gates by unit: buffers, inverters, other")
    mix = collections.defaultdict(collections.Counter)
    for index, cell in enumerate(cells):
        if kinds[index] == "logic":
            kind = "buffer" if cell["type"].startswith("BUF") else "inverter" if cell["type"].startswith("INV") else "other"
            mix[units[index]][kind] += 1
    for unit in sorted(mix):
        lines.append(f"  {unit:16s} {mix[unit]['buffer']:6d} {mix[unit]['inverter']:6d} {mix[unit]['other']:6d}")
    return "\n".join(lines)


def feeds_back(cells, kinds, drivers, index):
    own = set(cells[index]["outputs"])
    frontier = list(cells[index]["pins"].get("D", []))
    seen = set()
    for _ in range(8):
        following = []
        for bit in frontier:
            if bit in own:
                return True
            source = drivers.get(bit)
            if source is None or source in seen or kinds[source] != "logic":
                continue
            seen.add(source)
            following.extend(cells[source]["inputs"])
        if not following:
            return False
        frontier = following
    return False


def forward_cone(cells, kinds, loads, starts):
    reached = set()
    frontier = list(starts)
    while frontier:
        following = []
        for index in frontier:
            for bit in cells[index]["outputs"]:
                for load in loads[bit]:
                    if load not in reached and kinds[load] == "logic":
                        reached.add(load)
                        following.append(load)
        frontier = following
    return reached


def slice_owners(cells, loads):
    owners = {}
    for index, cell in enumerate(cells):
        match = re.match(r"slices\[(\d+)\]", cell["name"])
        if match:
            owners[index] = {match.group(1)}
        elif home_unit(cell["name"]) is not None:
            owners[index] = {"other"}
    open_cells = [index for index in range(len(cells)) if index not in owners]
    fanout = {index: [load for bit in cells[index]["outputs"] for load in loads[bit]] for index in open_cells}
    waiting = {index: sum(1 for load in fanout[index] if load not in owners) for index in open_cells}
    fanin = collections.defaultdict(list)
    for index in open_cells:
        for load in fanout[index]:
            if load not in owners:
                fanin[load].append(index)
    ready = [index for index in open_cells if waiting[index] == 0]
    while ready:
        index = ready.pop()
        owners[index] = set().union(*(owners.get(load, set()) for load in fanout[index]))
        for driver in fanin[index]:
            waiting[driver] -= 1
            if waiting[driver] == 0:
                ready.append(driver)
    return owners


def main():
    parser = argparse.ArgumentParser(description="Cells, flops and area per unit of a synthesis netlist.")
    parser.add_argument("netlist", help="synthesis netlist (1_synth.v)")
    parser.add_argument("--final", help="final netlist (6_final.v) to count the cells added after synthesis")
    parser.add_argument("--top", default="dma_translator")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--details", action="store_true", help="print register groups and held registers")
    parser.add_argument("--library-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                               "platforms", "asap7", "lib", "NLDM"))
    arguments = parser.parse_args()

    library = load_libraries(arguments.library_dir, arguments.corner)
    design = build(arguments.netlist, library, arguments.library_dir, arguments.top)
    table, units = unit_table(design, library, arguments.netlist)
    print(table)
    if arguments.final:
        final = build(arguments.final, library, arguments.library_dir, arguments.top)
        print()
        print(added_table(design, final, library, arguments.final))
        if arguments.details:
            print()
            print(final_details(design, final))
    if arguments.details:
        print()
        print(details(design, units, library))


if __name__ == "__main__":
    main()
