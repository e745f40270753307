#!/usr/bin/env python3
"""Floorplan and scan targets of the placed or routed bank and top that sign-off does not measure."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Targets of the specification
BANK_UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
OUTLINE_ASPECT = 2.0
SENSOR_KEEPOUT_UM = 4.0
SENSOR_BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
CHANNEL_LIMIT_UM = 12.0
BANK_TOP_LAYER = "M6"
TOP_SIGNAL_LAYER = "M7"
TOP_POWER_LAYERS = ["M8", "M9"]
BANK_CHAINS = 2
TOP_CHAINS = 16
SOUTH_GROUPS = ["fill", "miss", "element", "vertex"]
INTERFACES = {"fill": "fill", "miss": "miss request", "element": "element input", "vertex": "vertex output"}
PIN_TABLE_COLUMNS = "position,port,bit,interface,layer,x_um"
WEST_PATTERNS = [r"s_axi_.*", r"sensor_clk", r"clk", r"rst_n", r"test_mode", r"scan_en", r"scan_in\[\d+\]",
                 r"scan_out\[\d+\]"]
BANK_MASTER = "cache_bank"
SENSOR_INSTANCE = "u_sensor"
DATA_SRAM = "fakeram_256x128"
TAG_SRAM = "fakeram7_64x28"
# The kit's cells draw their gate cut 22 nm above and below their row, and nothing past their sides
KIT_CELL = re.compile(r"_ASAP7_75t_")
CELL_OVERHANG_UM = 0.022


class Missing(Exception):
    """A file or a section that a check needs is not there."""


results = []


def report(level, item, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {level} {item}: {detail}")


def read(path):
    if not os.path.isfile(path):
        raise Missing(f"no file {os.path.relpath(path, ROOT)}")
    with open(path, errors="replace") as handle:
        return handle.read()


def section(text, name, path):
    match = re.search(rf"^{name}\b.*?^END {name}\b", text, re.S | re.M)
    if not match:
        raise Missing(f"no {name} section in {os.path.relpath(path, ROOT)}")
    return match.group(0)


# LEF: layers, vias and macro sizes, pins and obstructions

class Lef:
    def __init__(self):
        self.directions = {}
        self.levels = {}
        self.widths = {}
        self.vias = {}
        self.via_shapes = {}
        self.sizes = {}
        self.pins = {}
        self.obstructions = {}

    def read(self, path):
        text = read(path)
        for match in re.finditer(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            name, body = match.groups()
            if re.search(r"TYPE\s+ROUTING", body):
                self.levels.setdefault(name, len(self.levels) + 1)
                direction = re.search(r"DIRECTION\s+(\w+)", body)
                if direction:
                    self.directions[name] = direction.group(1)
                width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
                if width:
                    self.widths[name] = float(width.group(1))
        for match in re.finditer(r"^VIA (\S+).*?$(.*?)^END \1\s*$", text, re.S | re.M):
            name, body = match.groups()
            self.vias[name] = set(re.findall(r"LAYER\s+(\S+)\s*;", body))
            self.via_shapes[name] = shapes_of(body)
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                self.sizes[name] = (float(size.group(1)), float(size.group(2)))
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
                pin_name, pin_body = pin.groups()
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins[pin_name] = (use.group(1) if use else "SIGNAL", shapes_of(pin_body))
            self.pins[name] = pins
            obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
            self.obstructions[name] = shapes_of(obstruction.group(1)) if obstruction else []
        return text


def shapes_of(body):
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif words and words[0] == "RECT" and layer:
            shapes.append((layer, tuple(float(value) for value in words[1:5])))
    return shapes


def kit_lef():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Missing("FLOW_HOME is not set, so the kit's LEF files can't be read")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    lef = Lef()
    lef.read(os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
    for flavour in ("R", "L", "SL"):
        lef.read(os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
    for sram in (DATA_SRAM, TAG_SRAM):
        lef.read(os.path.join(lef_dir, f"{sram}.lef"))
    return lef


# DEF: outline, rows, components, pins, blockages and wiring

class Def:
    def __init__(self, path, lef=None, wiring=True):
        self.path = path
        text = read(path)
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
        if not die:
            raise Missing(f"no DIEAREA in {os.path.relpath(path, ROOT)}")
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
        self.die_points = points
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        self.die = tuple(value / self.dbu for value in (min(xs), min(ys), max(xs), max(ys)))
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count_x * step_x) / self.dbu))
        self.components = {}
        for statement in section(text, "COMPONENTS", path).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                              statement, re.S)
            if match:
                name, master, x, y, orient = match.groups()
                self.components[unescape(name)] = (master, int(x) / self.dbu, int(y) / self.dbu, orient)
            elif re.search(r"-\s+\S+\s+\S+", statement) and "UNPLACED" in statement:
                name = re.search(r"-\s+(\S+)", statement).group(1)
                self.components[unescape(name)] = (None, None, None, None)
        self.pins = {}
        for statement in section(text, "PINS", path).split(";"):
            name = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
            if not name:
                continue
            use = re.search(r"\+\s+USE\s+(\w+)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            rects = []
            if place:
                x, y = int(place.group(1)), int(place.group(2))
                for layer, x0, y0, x1, y1 in shapes:
                    corners = [orient_point(int(a), int(b), place.group(3)) for a, b in ((x0, y0), (x1, y1))]
                    rects.append((layer, tuple(value / self.dbu for value in (
                        x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                        x + max(c[0] for c in corners), y + max(c[1] for c in corners)))))
            self.pins[unescape(name.group(1))] = (use.group(1) if use else "SIGNAL", rects)
        self.blockages = []
        match = re.search(r"^BLOCKAGES\b.*?^END BLOCKAGES", text, re.S | re.M)
        if match:
            for statement in match.group(0).split(";"):
                kind = re.search(r"-\s+(LAYER\s+\S+|PLACEMENT)", statement)
                rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                if kind and rect:
                    soft = "+ SOFT" in statement or "+ PARTIAL" in statement
                    self.blockages.append((kind.group(1).split()[-1], soft,
                                           tuple(int(value) / self.dbu for value in rect.groups())))
        self.vias = {}
        self.via_shapes = {}
        match = re.search(r"^VIAS\b.*?^END VIAS", text, re.S | re.M)
        if match:
            for statement in match.group(0).split(";"):
                name = re.search(r"-\s+(\S+)", statement)
                if name:
                    shapes = via_statement_shapes(statement)
                    self.via_shapes[name.group(1)] = shapes
                    self.vias[name.group(1)] = {layer for layer, _ in shapes}
        self.lef = lef
        self.widths = {}
        if lef:
            self.widths = {layer: round(width * self.dbu) for layer, width in lef.widths.items()}
        match = re.search(r"^NONDEFAULTRULES\b.*?^END NONDEFAULTRULES", text, re.S | re.M)
        if match:
            for layer, width in re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)", match.group(0)):
                self.widths[layer] = max(self.widths.get(layer, 0), int(width))
        self.special = self.wiring(text, "SPECIALNETS", flush=True) if wiring else {}
        self.regular = self.wiring(text, "NETS") if wiring else {}
        self.fill = self.fills(text) if wiring else []

    def wiring(self, text, name, flush=False):
        """Wire, patch and via shapes per net: {net: [(layer, rect in um) or ("VIA name", (x, y, columns, rows,
        step x, step y) in database units)]}. Special wires end flush with their end points, as OpenROAD writes
        them and the stream draws them; signal wires reach half their width past."""
        match = re.search(rf"^{name}\b.*?^END {name}", text, re.S | re.M)
        nets = {}
        if not match:
            return nets
        for statement in match.group(0).split(";")[:-1]:
            net = re.search(r"-\s+(\S+)", statement)
            if not net:
                continue
            shapes = nets.setdefault(unescape(net.group(1)), [])
            for part in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD|SHIELD\s+\S+)|\bNEW\b", statement)[1:]:
                self.path_shapes(part, shapes, flush)
        return nets

    def path_shapes(self, part, shapes, flush=False):
        tokens = re.findall(r"[()]|[^\s()]+", part)
        if not tokens:
            return
        layer = tokens[0]
        index = 1
        width = None
        if index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
            width = int(tokens[index])
            index += 1
        if width is None:
            width = self.widths.get(layer, 0)
        half = width / 2
        end_reach = 0 if flush else half
        last = None
        chain = []

        def close_chain():
            for (x0, y0, e0), (x1, y1, e1) in zip(chain, chain[1:]):
                start = end_reach if e0 is None else e0
                end = end_reach if e1 is None else e1
                if y0 == y1:
                    low, high = (start, end) if x0 <= x1 else (end, start)
                    rect = (min(x0, x1) - low, y0 - half, max(x0, x1) + high, y0 + half)
                else:
                    low, high = (start, end) if y0 <= y1 else (end, start)
                    rect = (x0 - half, min(y0, y1) - low, x0 + half, max(y0, y1) + high)
                shapes.append((layer, tuple(value / self.dbu for value in rect)))
            chain.clear()

        virtual = False
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                index = end + 1
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                last = (x, y)
                if virtual:
                    close_chain()
                    virtual = False
                chain.append((x, y, extension))
            elif token == "RECT":
                start = tokens.index("(", index)
                end = tokens.index(")", start)
                dx0, dy0, dx1, dy1 = (int(value) for value in tokens[start + 1:end])
                index = end + 1
                shapes.append((layer, tuple(value / self.dbu for value in (
                    last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))))
            elif token in ("MASK", "SHAPE", "STYLE"):
                index += 2
            elif token == "VIRTUAL":
                virtual = True
                index += 1
            elif token == "+":
                index += 1
            else:
                array = (1, 1, 0, 0)
                index += 1
                if index < len(tokens) and tokens[index] == "DO":
                    columns, rows, step_x, step_y = (int(tokens[index + offset]) for offset in (1, 3, 5, 6))
                    array = (columns, rows, step_x, step_y)
                    index += 7
                if last:
                    shapes.append(("VIA " + token, (last[0], last[1]) + array))
        close_chain()

    def fills(self, text):
        match = re.search(r"^FILLS\b.*?^END FILLS", text, re.S | re.M)
        shapes = []
        if not match:
            return shapes
        for statement in match.group(0).split(";"):
            layer = re.search(r"-\s+LAYER\s+(\S+)", statement)
            if layer:
                for values in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                    shapes.append((layer.group(1), tuple(int(value) / self.dbu for value in values)))
                for polygon in re.findall(r"POLYGON((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", statement):
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", polygon)]
                    shapes.append((layer.group(1), tuple(value / self.dbu for value in (
                        min(x for x, _ in points), min(y for _, y in points),
                        max(x for x, _ in points), max(y for _, y in points)))))
            via = re.search(r"-\s+VIA\s+(\S+)", statement)
            if via:
                for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                    shapes.append(("VIA " + via.group(1), (int(x), int(y), 1, 1, 0, 0)))
        return shapes

    def via_rects(self, name, place):
        """Absolute shapes of a placed via, by layer, in um."""
        if name in self.via_shapes:
            shapes = [(layer, rect) for layer, rect in self.via_shapes[name]]
            scale = 1
        elif self.lef and name in self.lef.via_shapes:
            shapes = self.lef.via_shapes[name]
            scale = self.dbu
        else:
            raise Missing(f"via {name} is defined neither in {os.path.relpath(self.path, ROOT)} nor in the LEF")
        x, y, columns, rows, step_x, step_y = place
        rects = []
        for layer, (x0, y0, x1, y1) in shapes:
            rects.append((layer, tuple(value / self.dbu for value in (
                x + x0 * scale, y + y0 * scale,
                x + x1 * scale + (columns - 1) * step_x, y + y1 * scale + (rows - 1) * step_y))))
        return rects

    def box(self, name, lef):
        master, x, y, orient = self.components[name]
        width, height = lef.sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (x, y, x + width, y + height)


def orient_point(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def via_statement_shapes(statement):
    """Shapes of a via of the DEF's VIAS section, relative to its origin, in database units."""
    shapes = []
    for layer, *values in re.findall(r"\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     statement):
        x0, y0, x1, y1 = (int(value) for value in values)
        shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    for layer, polygon in re.findall(r"\+\s+POLYGON\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", statement):
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", polygon)]
        shapes.append((layer, (min(x for x, _ in points), min(y for _, y in points),
                               max(x for x, _ in points), max(y for _, y in points))))
    layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
    if layers:
        def numbers(key, count, default):
            found = re.search(rf"\+\s+{key}" + r"\s+(-?\d+)" * count, statement)
            return [int(value) for value in found.groups()] if found else default

        cut_x, cut_y = numbers("CUTSIZE", 2, [0, 0])
        space_x, space_y = numbers("CUTSPACING", 2, [0, 0])
        bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4, [0, 0, 0, 0])
        rows, columns = numbers("ROWCOL", 2, [1, 1])
        origin_x, origin_y = numbers("ORIGIN", 2, [0, 0])
        bottom_dx, bottom_dy, top_dx, top_dy = numbers("OFFSET", 4, [0, 0, 0, 0])
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        cuts = (origin_x - width / 2, origin_y - height / 2, origin_x + width / 2, origin_y + height / 2)
        bottom, cut, top = layers.groups()
        shapes.append((cut, cuts))
        for layer, grow_x, grow_y, dx, dy in ((bottom, bottom_x, bottom_y, bottom_dx, bottom_dy),
                                              (top, top_x, top_y, top_dx, top_dy)):
            shapes.append((layer, (cuts[0] - grow_x + dx, cuts[1] - grow_y + dy,
                                   cuts[2] + grow_x + dx, cuts[3] + grow_y + dy)))
    return shapes


def unescape(name):
    return name.replace("\\", "")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def south_edge_rows(design):
    """Rows of the south-edge pin table, west to east."""
    pins = []
    for name, (use, rects) in design.pins.items():
        if use != "SIGNAL" or not rects:
            continue
        layer, rect = rects[0]
        if abs(rect[1] - design.die[1]) >= 1e-3:
            continue
        group = next((group for group in SOUTH_GROUPS if name.startswith(group + "_")), None)
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        port, bit = (match.group(1), match.group(2)) if match else (name, "")
        pins.append(((rect[0] + rect[2]) / 2, port, bit, INTERFACES.get(group, "none"), layer))
    pins.sort()
    return [f"{position},{port},{bit},{interface},{layer},{x:.3f}"
            for position, (x, port, bit, interface, layer) in enumerate(pins, 1)]


def um(value):
    return f"{value:.3f}"


# Settings: plain 'set NAME VALUE' lines of a flow's settings file

def settings(path):
    text = read(path)
    values = {}
    for match in re.finditer(r"^set (\w+) (\{[^\n]*\}$|\{\n.*?^\}|\S+)", text, re.S | re.M):
        values[match.group(1)] = match.group(2)
    return values


def chain_count(value):
    return len(re.findall(r"\{\s*scan_in\[\d+\]\s+scan_out\[\d+\]\s*\}", value or ""))


# Netlist: cells and their connections, for tracing scan chains

def netlist(path):
    text = re.sub(r"//.*", "", read(path))
    cells = {}
    alias = {}

    def find(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    for statement in text.split(";"):
        statement = statement.strip()
        assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assign:
            left, right = (find(clean(side)) for side in assign.groups())
            if left != right:
                alias[left] = right
            continue
        match = re.match(r"(?:module\s.*?\)\s*)?([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "endmodule"):
            continue
        master, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            value = pin.group(2)
            if value.startswith("{"):
                bits = [clean(bit) for bit in value[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = bit
            elif value:
                pins[pin.group(1)] = clean(value)
        cells[unescape(name)] = (master, pins)
    for name, (master, pins) in cells.items():
        for pin in pins:
            pins[pin] = find(pins[pin])
    return cells, find


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].split()[0] if " " in net else net[1:]
    return net


SCAN_FLOP = re.compile(r"^SDF")
LOCKUP = re.compile(r"^DLL")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")


def next_element(net, target, loads, cells, partition_master, depth=40):
    """The nearest scan element behind a net, through buffers and inverters that repair may have put
    on the chain, and the net it drives: (kind, name, net), or None. Hold repair puts up to 12
    buffers in a row behind a lockup latch whose next flop is close by, so the search goes deeper."""
    frontier = [net]
    visited = {net}
    for _ in range(depth):
        following = []
        for current in frontier:
            if current == target and current != net:
                return ("port", None, current)
            for name, master, pin in loads.get(current, []):
                pins = cells[name][1]
                if SCAN_FLOP.match(master) and pin == "SI" and (pins.get("QN") or pins.get("Q")):
                    return ("flop", name, pins.get("QN") or pins.get("Q"))
                if LOCKUP.match(master) and pin == "D" and pins.get("Q"):
                    return ("lockup", name, pins["Q"])
                if master == partition_master and pin.startswith("scan_in[") and pins.get(pin.replace("scan_in", "scan_out")):
                    return ("partition", f"{name}/{pin}", pins[pin.replace("scan_in", "scan_out")])
            for name, master, pin in loads.get(current, []):
                output = cells[name][1].get("Y")
                if REPEATER.match(master) and pin == "A" and output and output not in visited:
                    visited.add(output)
                    following.append(output)
        if not following:
            return None
        frontier = following
    return None


def loads_of(cells):
    """Every pin on each net, as (cell, master, pin)."""
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, master, pin))
    return loads


def trace_chains(cells, find, chains, partition_master=None):
    """Follow each chain from its scan input port to its scan output port."""
    loads = loads_of(cells)
    traced = []
    for scan_in, scan_out in chains:
        net = find(scan_in)
        target = find(scan_out)
        flops = []
        partitions = []
        seen = set()
        fault = None
        while net != target:
            if net in seen:
                fault = "loops"
                break
            seen.add(net)
            found = next_element(net, target, loads, cells, partition_master)
            if not found:
                fault = f"stops at net {net}"
                break
            kind, name, net = found
            if kind == "flop":
                flops.append(name)
            elif kind == "partition":
                partitions.append(name)
        traced.append((scan_in, scan_out, flops, partitions, fault))
    return traced


# Synchronizer stages by their RTL register names (modules sync_2ff and reset_sync): three reset
# synchronizers and the sensor interface's four two-flop synchronizers at the top
FIRST_STAGE = re.compile(r"^(?P<unit>.+)\.(?P<stage>stage1|stage\[0\])$")
SECOND_STAGE = {"stage1": "stage2", "stage[0]": "stage[1]"}
TOP_SYNCHRONIZERS = 7


def output_ports(path):
    ports = set()
    for match in re.finditer(r"\boutput\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)", read(path)):
        high, low, name = match.groups()
        if high is None:
            ports.add(name)
        else:
            ports.update(f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
    return ports


def check_synchronizers(level, cells, loads, ports, expected):
    """A synchronizer's first stage may reach, through buffers and inverters, only its second stage's
    data pin and, in the chain, that stage's scan input."""
    registers = {name.split("$")[0]: name for name in cells}
    faults = []
    found = 0
    for name, (master, pins) in sorted(cells.items()):
        match = FIRST_STAGE.match(name.split("$")[0])
        if not match:
            continue
        found += 1
        second = registers.get(f"{match['unit']}.{SECOND_STAGE[match['stage']]}")
        output = pins.get("QN") or pins.get("Q")
        if second is None or output is None:
            faults.append(f"{name} has no second stage or output")
            continue
        reached = set()
        pending = [output]
        seen = {output}
        while pending:
            net = pending.pop()
            if net in ports:
                reached.add(("port", net))
            for load, load_master, pin in loads.get(net, []):
                repeater = REPEATER.match(load_master)
                if (repeater and pin == "Y") or (load == name and pin in ("QN", "Q")):
                    continue
                following = cells[load][1].get("Y")
                if repeater and pin == "A" and following:
                    if following not in seen:
                        seen.add(following)
                        pending.append(following)
                else:
                    reached.add((load, pin))
        if (second, "D") not in reached:
            faults.append(f"{name} does not reach {second}/D")
        others = sorted(f"{load}/{pin}" for load, pin in reached - {(second, "D"), (second, "SI")})
        if others:
            faults.append(f"{name} also reaches {', '.join(others)}")
    report(level, "synchronizer first stages", found == expected and not faults,
           f"{found} first stages, {expected} planned" + (f"; {'; '.join(faults)}" if faults else
           ", each reaching only its second stage's data and scan inputs"))


def check_chains(level, netlist_path, settings_values, expected, partition_master=None):
    cells, find = netlist(netlist_path)
    configured = chain_count(settings_values.get("scan_chains"))
    report(level, "scan chain count", configured == expected,
           f"{configured} chains in the settings, {expected} planned")
    chains = [(f"scan_in[{index}]", f"scan_out[{index}]") for index in range(expected)]
    traced = trace_chains(cells, find, chains, partition_master)
    broken = [f"{scan_in} {fault}" for scan_in, _, _, _, fault in traced if fault]
    report(level, "scan chains traced", not broken,
           f"{len(traced) - len(broken)} of {expected} run from scan_in to scan_out" +
           (f"; {', '.join(broken[:4])}" if broken else ""))
    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    counts = {}
    for _, _, flops, _, _ in traced:
        for flop in flops:
            counts[flop] = counts.get(flop, 0) + 1
    off_chain = sorted(scan_flops - set(counts))
    twice = sorted(flop for flop, count in counts.items() if count > 1)
    lengths = [len(flops) for _, _, flops, _, _ in traced]
    report(level, "scan flops on a chain", not off_chain and not twice and bool(scan_flops),
           f"{len(scan_flops)} scan flops, {len(off_chain)} on no chain, {len(twice)} on two; "
           f"{min(lengths, default=0)} to {max(lengths, default=0)} a chain" +
           (f"; first off chain: {off_chain[0]}" if off_chain else ""))
    if partition_master:
        per_chain = [len(partitions) for _, _, _, partitions, _ in traced]
        used = [pin for _, _, _, partitions, _ in traced for pin in partitions]
        report(level, "partition chain in each chain", per_chain and all(count == 1 for count in per_chain)
               and len(set(used)) == len(used),
               f"{sum(per_chain)} partition chains, {min(per_chain, default=0)} to {max(per_chain, default=0)} a chain")
        check_synchronizers(level, cells, loads_of(cells), {find(port) for port in output_ports(netlist_path)},
                            TOP_SYNCHRONIZERS)


def layer_level(lef, layer):
    if layer not in lef.levels:
        raise Missing(f"layer {layer} is not in the technology LEF")
    return lef.levels[layer]


def wiring_layers(design, lef, nets):
    """Routing layers used by wires and by vias of the given wiring."""
    layers = set()
    for shapes in nets.values():
        for layer, _ in shapes:
            if layer.startswith("VIA "):
                via = layer[4:]
                layers |= {name for name in design.vias.get(via, lef.vias.get(via, set())) if name in lef.levels}
            elif layer in lef.levels:
                layers.add(layer)
    return layers


# Outline: the chip abuts blocks and routes against the abstract, so nothing of a level may lie past its die area

def check_outline(level, design, lef):
    die = design.die
    past = {}
    counted = 0

    def note(name, rect, below=0.0, above=0.0):
        reach = {"west": die[0] - rect[0], "south": die[1] - (rect[1] - below),
                 "east": rect[2] - die[2], "north": rect[3] + above - die[3]}
        for edge, value in reach.items():
            if value > 0.5 / design.dbu:
                entry = past.setdefault(name, {})
                entry[edge] = max(entry.get(edge, 0.0), value)

    wiring = [design.special, design.regular, {"fill": design.fill},
              {name: rects for name, (_, rects) in design.pins.items()}]
    for nets in wiring:
        for net_shapes in nets.values():
            for layer, geometry in net_shapes:
                rects = design.via_rects(layer[4:], geometry) if layer.startswith("VIA ") else [(layer, geometry)]
                for shape_layer, rect in rects:
                    counted += 1
                    note(shape_layer, rect)
    for x0, y0, x1 in design.rows:
        note("rows", (x0, y0, x1, y0 + 0.27), CELL_OVERHANG_UM, CELL_OVERHANG_UM)
    cells = 0
    for name, (master, x, y, orient) in design.components.items():
        if master in lef.sizes:
            cells += 1
            overhang = CELL_OVERHANG_UM if KIT_CELL.search(master) else 0.0
            note("cells" if overhang else "macros", design.box(name, lef), overhang, overhang)
    items = sorted(past.items(), key=lambda item: -max(item[1].values()))
    report(level, "shapes inside the outline", counted > 0 and not past,
           f"{counted} wire, via, fill and pin shapes, {len(design.rows)} rows and {cells} cells and macros "
           f"with the cells' drawn overhang of {CELL_OVERHANG_UM * 1000:.0f} nm, against the die area "
           f"{um(die[2] - die[0])} x {um(die[3] - die[1])} um" +
           ("; past it: " + ", ".join(f"{name} by {max(reach.values()) * 1000:.0f} nm "
                                      f"({' '.join(edge for edge in ('west', 'south', 'east', 'north') if edge in reach)})"
                                      for name, reach in items) if past else ""))


# Bank partition

def check_bank(args, lef):
    level = "bank"
    values = settings(args.bank_settings)
    floorplan = Def(args.bank_floorplan_def)
    placed = Def(args.bank_def, lef)
    print(f"  bank: {os.path.relpath(placed.path, ROOT)}")

    # Starting utilization: synthesized cells and macros over the core
    cells, _ = netlist(args.bank_synth)
    area = 0.0
    unknown = set()
    for master, _ in cells.values():
        if master in lef.sizes:
            area += lef.sizes[master][0] * lef.sizes[master][1]
        else:
            unknown.add(master)
    if not floorplan.rows:
        raise Missing(f"no ROW in {os.path.relpath(floorplan.path, ROOT)}")
    core = (min(row[0] for row in floorplan.rows), min(row[1] for row in floorplan.rows),
            max(row[2] for row in floorplan.rows), max(row[1] for row in floorplan.rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    configured = float(values.get("core_utilization", "nan"))
    report(level, "starting utilization",
           not unknown and abs(utilization - BANK_UTILIZATION) <= UTILIZATION_TOLERANCE
           and abs(configured - BANK_UTILIZATION) < 1e-9,
           f"{100 * utilization:.1f}% of the core from the synthesized netlist, {100 * configured:.0f}% in the "
           f"settings, {100 * BANK_UTILIZATION:.0f}% planned" + (f"; no LEF for {sorted(unknown)}" if unknown else ""))
    report(level, "rectangular outline", len(placed.die_points) in (2, 4),
           f"{um(placed.die[2] - placed.die[0])} x {um(placed.die[3] - placed.die[1])} um")
    check_outline(level, placed, lef)

    # Signal pins on the south edge, which faces the spine
    off_edge = [name for name, (use, rects) in placed.pins.items() if use == "SIGNAL"
                and not any(abs(rect[1] - placed.die[1]) < 1e-3 for _, rect in rects)]
    signal_pins = sum(1 for use, _ in placed.pins.values() if use == "SIGNAL")
    report(level, "pin side", signal_pins > 0 and not off_edge,
           f"{signal_pins - len(off_edge)} of {signal_pins} signal pins on the south edge" +
           (f"; first elsewhere: {off_edge[0]}" if off_edge else ""))

    # SRAMs: data SRAMs against the west and east edges, pins facing inward; tag SRAMs stacked at the middle of the pin edge
    data = sorted((name for name, entry in placed.components.items() if entry[0] == DATA_SRAM),
                  key=lambda name: placed.components[name][1])
    tags = sorted((name for name, entry in placed.components.items() if entry[0] == TAG_SRAM),
                  key=lambda name: placed.components[name][2])
    faults = []
    if len(data) != 2 or len(tags) != 4:
        faults.append(f"{len(data)} data and {len(tags)} tag SRAMs")
    else:
        west, east = (placed.box(name, lef) for name in data)
        if abs(west[0] - placed.die[0]) > 1e-3 or placed.components[data[0]][3] != "FN":
            faults.append(f"{data[0]} is not against the west edge mirrored (MY)")
        if abs(east[2] - placed.die[2]) > 1e-3 or placed.components[data[1]][3] != "N":
            faults.append(f"{data[1]} is not against the east edge in R0")
        centre = (placed.die[0] + placed.die[2]) / 2
        width = placed.die[2] - placed.die[0]
        previous = None
        for name in tags:
            box = placed.box(name, lef)
            if abs((box[0] + box[2]) / 2 - centre) > 0.05 * width:
                faults.append(f"{name} is off the middle")
            if placed.components[name][3] not in ("N", "FN"):
                faults.append(f"{name} is turned {placed.components[name][3]}")
            if previous is None and box[1] - placed.die[1] > 5.0:
                faults.append(f"{name} is not at the pin edge")
            if previous is not None and not 0 <= box[1] - previous[3] <= 5.0:
                faults.append(f"{name} is not stacked on the one below")
            previous = box
    report(level, "SRAM orientations", not faults,
           "; ".join(faults) if faults else f"data {data[0]} MY west and {data[1]} R0 east, "
           f"{len(tags)} tag SRAMs stacked from the south edge at the middle")

    # Layers: signals and supply pins up to M6
    top = layer_level(lef, BANK_TOP_LAYER)
    configured = values.get("max_routing_layer")
    used = wiring_layers(placed, lef, placed.regular) | wiring_layers(placed, lef, placed.special)
    used |= {layer for _, rects in placed.pins.values() for layer, _ in rects}
    above = sorted(layer for layer in used if layer_level(lef, layer) > top)
    faults = []
    if configured != BANK_TOP_LAYER:
        faults.append(f"settings route up to {configured}")
    if above:
        faults.append(f"shapes on {', '.join(above)}")
    for pin, (use, rects) in placed.pins.items():
        pin_layers = {layer for layer, _ in rects}
        if use in ("POWER", "GROUND") and pin_layers != {BANK_TOP_LAYER}:
            faults.append(f"supply pin {pin} on {' '.join(sorted(pin_layers)) or 'no layer'} in the DEF")
    abstract_note = "; abstract not built yet, so only the DEF was read"
    if args.bank_lef and os.path.isfile(args.bank_lef):
        abstract_note = ""
        abstract = Lef()
        abstract.read(args.bank_lef)
        if BANK_MASTER not in abstract.pins:
            raise Missing(f"no MACRO {BANK_MASTER} in {os.path.relpath(args.bank_lef, ROOT)}")
        for pin, (use, shapes) in abstract.pins[BANK_MASTER].items():
            pin_layers = {layer for layer, _ in shapes}
            if any(layer_level(lef, layer) > top for layer in pin_layers):
                faults.append(f"abstract pin {pin} above {BANK_TOP_LAYER}")
            if use in ("POWER", "GROUND") and pin_layers != {BANK_TOP_LAYER}:
                faults.append(f"supply pin {pin} on {' '.join(sorted(pin_layers))}, not on {BANK_TOP_LAYER} alone")
    report(level, "routing layers", not faults,
           ("; ".join(faults) if faults else f"signals and supply up to {BANK_TOP_LAYER}, supply pins on it")
           + abstract_note)

    check_chains(level, args.bank_netlist, values, BANK_CHAINS)


# Top level

def check_top(args, lef):
    level = "top"
    values = settings(args.top_settings)
    placed = Def(args.top_def, lef)
    print(f"  top: {os.path.relpath(placed.path, ROOT)}")
    abstract = Lef()
    abstract.read(args.bank_lef)
    abstract.read(args.sensor_lef)
    for master in (BANK_MASTER, "thermal_sensor"):
        if master not in abstract.sizes:
            raise Missing(f"no MACRO {master} in the abstracts")
    lef.sizes.update(abstract.sizes)
    faults = []
    if float(values.get("sensor_keepout_um", "0")) < SENSOR_KEEPOUT_UM:
        faults.append(f"keep-out {values.get('sensor_keepout_um')} um")
    if set(values.get("sensor_blocked_layers", "").strip("{}").split()) != set(SENSOR_BLOCKED_LAYERS):
        faults.append(f"blocked layers {values.get('sensor_blocked_layers')}")
    if not 0 < float(values.get("bank_channel_um", "nan")) <= CHANNEL_LIMIT_UM:
        faults.append(f"channel {values.get('bank_channel_um')} um")
    if float(values.get("outline_aspect", "nan")) != OUTLINE_ASPECT:
        faults.append(f"aspect {values.get('outline_aspect')}")
    if values.get("south_port_groups", "").strip("{}").split() != SOUTH_GROUPS:
        faults.append(f"south edge groups {values.get('south_port_groups')}")
    report(level, "floorplan settings", not faults,
           "; ".join(faults) if faults else f"keep-out {values['sensor_keepout_um']} um on "
           f"{' '.join(SENSOR_BLOCKED_LAYERS)}, channels {values['bank_channel_um']} um, aspect "
           f"{values['outline_aspect']}, south edge {' '.join(SOUTH_GROUPS)}")
    die = placed.die
    width, height = die[2] - die[0], die[3] - die[1]
    report(level, "outline", len(placed.die_points) in (2, 4) and abs(width / height - OUTLINE_ASPECT) < 0.005,
           f"{um(width)} x {um(height)} um, {width / height:.3f}:1")
    check_outline(level, placed, lef)

    # Bank rows: north banks R0 above the spine, south banks MX below it
    banks = {name: placed.box(name, lef) for name, entry in placed.components.items() if entry[0] == BANK_MASTER}
    if len(banks) != 8:
        raise Missing(f"{len(banks)} {BANK_MASTER} instances in {os.path.relpath(placed.path, ROOT)}")
    middle = (die[1] + die[3]) / 2
    north = sorted((name for name, box in banks.items() if box[1] >= middle), key=lambda name: banks[name][0])
    south = sorted((name for name, box in banks.items() if box[3] <= middle), key=lambda name: banks[name][0])
    wrong = [f"{name} {placed.components[name][3]}" for name in north if placed.components[name][3] != "N"]
    wrong += [f"{name} {placed.components[name][3]}" for name in south if placed.components[name][3] != "FS"]
    report(level, "macro orientations", len(north) == 4 and len(south) == 4 and not wrong,
           f"north {' '.join(north)} R0, south {' '.join(south)} MX" + (f"; wrong: {', '.join(wrong)}" if wrong else ""))

    # Channels between neighbouring banks of a row
    gaps = []
    for row in (north, south):
        for left, right in zip(row, row[1:]):
            gaps.append(banks[right][0] - banks[left][2])
    report(level, "channels", gaps and all(0 < gap <= CHANNEL_LIMIT_UM for gap in gaps),
           f"{um(min(gaps))} to {um(max(gaps))} um between neighbouring banks, at most {CHANNEL_LIMIT_UM} um")

    # Spine and strip: the top's cells sit between the rows or below the south row
    spine = (max(banks[name][3] for name in south), min(banks[name][1] for name in north))
    strip_top = min(banks[name][1] for name in south)
    stray = []
    for name, (master, x, y, orient) in placed.components.items():
        if master is None:
            stray.append(f"{name} unplaced")
            continue
        if master in (BANK_MASTER, "thermal_sensor"):
            continue
        box = placed.box(name, lef) if master in lef.sizes else (x, y, x, y)
        if not (spine[0] <= box[1] and box[3] <= spine[1]) and not box[3] <= strip_top:
            stray.append(name)
    report(level, "cells in the spine and strip", not stray,
           f"spine {um(spine[0])} to {um(spine[1])} um ({um(spine[1] - spine[0])} um), strip below {um(strip_top)} um; "
           f"{len(stray)} cells elsewhere" + (f", first {stray[0]}" if stray else ""))

    # Sensor keep-out: no cell in the ring, blockages for placement and for M1 to M5, no M1 to M5 shape in it
    if SENSOR_INSTANCE not in placed.components:
        raise Missing(f"no {SENSOR_INSTANCE} in {os.path.relpath(placed.path, ROOT)}")
    body = placed.box(SENSOR_INSTANCE, lef)
    ring = (body[0] - SENSOR_KEEPOUT_UM, body[1] - SENSOR_KEEPOUT_UM, body[2] + SENSOR_KEEPOUT_UM, body[3] + SENSOR_KEEPOUT_UM)
    inside = [name for name, entry in placed.components.items()
              if name != SENSOR_INSTANCE and entry[0] in lef.sizes and overlaps(placed.box(name, lef), ring)]
    report(level, "sensor keep-out cells", not inside,
           f"ring {um(ring[0])},{um(ring[1])} to {um(ring[2])},{um(ring[3])} um; {len(inside)} cells in it" +
           (f", first {inside[0]}" if inside else ""))

    def covered(rects, area, skip=None):
        step = 0.1
        x = area[0] + step / 2
        while x < area[2]:
            y = area[1] + step / 2
            while y < area[3]:
                if not (skip and skip[0] < x < skip[2] and skip[1] < y < skip[3]):
                    if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects):
                        return False
                y += step
            x += step
        return True

    placement = [rect for kind, soft, rect in placed.blockages if kind == "PLACEMENT" and not soft]
    missing = [] if covered(placement, ring) else ["placement"]
    for layer in SENSOR_BLOCKED_LAYERS:
        rects = [rect for kind, _, rect in placed.blockages if kind == layer]
        if not covered(rects, ring, skip=body):
            missing.append(layer)
    report(level, "sensor keep-out blockages", not missing,
           "hard placement blockage and routing blockages on " + " ".join(SENSOR_BLOCKED_LAYERS) + " over the ring"
           if not missing else f"the ring is not covered on {', '.join(missing)}")
    blocked = set(SENSOR_BLOCKED_LAYERS) | {f"V{layer_level(lef, layer)}" for layer in SENSOR_BLOCKED_LAYERS[:-1]}
    wiring = [("special", placed.special), ("signal", placed.regular), ("fill", {"fill": placed.fill}),
              ("pin", {name: rects for name, (_, rects) in placed.pins.items()})]
    shapes = []
    counted = 0
    for kind, nets in wiring:
        for net, net_shapes in nets.items():
            for layer, geometry in net_shapes:
                if layer.startswith("VIA "):
                    rects = placed.via_rects(layer[4:], geometry)
                else:
                    rects = [(layer, geometry)]
                for shape_layer, rect in rects:
                    if shape_layer in blocked:
                        counted += 1
                        if overlaps(rect, ring):
                            shapes.append(f"{kind} {net} {layer} at {um(rect[0])},{um(rect[1])}")
    report(level, "sensor keep-out wiring", counted > 0 and not shapes,
           f"{len(shapes)} of {counted} wire, via, fill and pin shapes on M1 to M5 in the ring" +
           (f", first {shapes[0]}" if shapes else ""))

    # Ports: interfaces on the south edge in their order, the rest on the west edge
    south_pins, west_pins, elsewhere = [], [], []
    for name, (use, rects) in placed.pins.items():
        if use != "SIGNAL":
            continue
        if not rects:
            elsewhere.append(f"{name} unplaced")
            continue
        layer, rect = rects[0]
        on_south = abs(rect[1] - die[1]) < 1e-3
        on_west = abs(rect[0] - die[0]) < 1e-3
        group = next((group for group in SOUTH_GROUPS if name.startswith(group + "_")), None)
        if group:
            if on_south and lef.directions.get(layer) == "VERTICAL":
                south_pins.append((rect[0], name, group))
            else:
                elsewhere.append(f"{name} ({layer})")
        elif any(re.fullmatch(pattern, name) for pattern in WEST_PATTERNS):
            if on_west:
                west_pins.append(name)
            else:
                elsewhere.append(name)
        else:
            elsewhere.append(f"{name} has no planned edge")
    report(level, "pin sides", south_pins and west_pins and not elsewhere,
           f"{len(south_pins)} on the south edge on vertical layers, {len(west_pins)} on the west edge" +
           (f"; misplaced: {', '.join(elsewhere[:4])}" if elsewhere else ""))

    south_pins.sort()
    order = [group for _, _, group in south_pins]
    runs = [group for index, group in enumerate(order) if index == 0 or group != order[index - 1]]
    faults = []
    if runs != [group for group in SOUTH_GROUPS if group in runs] or len(runs) != len(SOUTH_GROUPS):
        faults.append(f"groups run {' '.join(runs)}")
    buses = {}
    for x, name, _ in south_pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append((x, int(match.group(2))))
    for bus, bits in buses.items():
        indices = [bit for _, bit in sorted(bits)]
        if indices != sorted(indices):
            faults.append(f"{bus} not in ascending bit order")
    report(level, "south edge order", not faults,
           "; ".join(faults) if faults else f"{' '.join(runs)} from west to east, every bus in ascending bit order")

    # Hand-off table of the south edge against this layout
    if args.pin_table:
        lines = [line.rstrip("\n") for line in read(args.pin_table).splitlines()]
        table = [line for line in lines if line and not line.startswith("#")]
        if not table or table[0] != PIN_TABLE_COLUMNS:
            raise Missing(f"{os.path.relpath(args.pin_table, ROOT)} has no header line {PIN_TABLE_COLUMNS}")
        expected = south_edge_rows(placed)
        rows = table[1:]
        differences = [(index, row, want) for index, (row, want) in enumerate(zip(rows, expected), 1) if row != want]
        detail = f"{len(rows)} rows in {os.path.relpath(args.pin_table, ROOT)}, {len(expected)} south-edge pins in the DEF"
        if differences:
            index, row, want = differences[0]
            detail += f"; {len(differences)} rows differ, first row {index}: {row} against {want}"
        report(level, "south edge pin table", len(rows) == len(expected) and not differences, detail)

    # Layers: signals up to M7, the mesh on M8 and M9
    top = layer_level(lef, TOP_SIGNAL_LAYER)
    faults = []
    if values.get("max_routing_layer") != TOP_SIGNAL_LAYER:
        faults.append(f"settings route up to {values.get('max_routing_layer')}")
    signal = wiring_layers(placed, lef, placed.regular)
    signal |= {layer for use, rects in placed.pins.values() if use == "SIGNAL" for layer, _ in rects}
    above = sorted(layer for layer in signal if layer_level(lef, layer) > top)
    if above:
        faults.append(f"signal shapes on {', '.join(above)}")
    for net in ("VDD", "VSS"):
        layers = wiring_layers(placed, lef, {net: placed.special.get(net, [])})
        if not set(TOP_POWER_LAYERS) <= layers:
            faults.append(f"{net} has no mesh on {' and '.join(TOP_POWER_LAYERS)}")
        beyond = sorted(layer for layer in layers if layer_level(lef, layer) > layer_level(lef, TOP_POWER_LAYERS[-1]))
        if beyond:
            faults.append(f"{net} on {', '.join(beyond)}")
    report(level, "routing layers", not faults,
           "; ".join(faults) if faults else f"signals up to {TOP_SIGNAL_LAYER}, VDD and VSS mesh on "
           f"{' and '.join(TOP_POWER_LAYERS)}")

    check_chains(level, args.top_netlist, values, TOP_CHAINS, partition_master=BANK_MASTER)


def latest(*names):
    for name in names:
        if os.path.isfile(os.path.join(ROOT, name)):
            return os.path.join(ROOT, name)
    return os.path.join(ROOT, names[-1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["bank", "top", "all"], default="all")
    parser.add_argument("--bank-settings", default=os.path.join(ROOT, "flow/cache_bank/settings.tcl"))
    parser.add_argument("--top-settings", default=os.path.join(ROOT, "flow/gather_cache/settings.tcl"))
    parser.add_argument("--bank-def", default=latest("build/cache_bank/5_place.def", "build/cache_bank/4_global_place.def"))
    parser.add_argument("--bank-floorplan-def", default=os.path.join(ROOT, "build/cache_bank/2_floorplan.def"))
    parser.add_argument("--bank-synth", default=os.path.join(ROOT, "build/cache_bank/1_synth.v"))
    parser.add_argument("--bank-netlist", default=os.path.join(ROOT, "build/cache_bank/4_global_place.v"))
    parser.add_argument("--bank-lef", default=None)
    parser.add_argument("--sensor-lef", default=os.path.join(ROOT, "views/thermal_sensor.lef"))
    parser.add_argument("--top-def", default=latest("build/gather_cache/5_place.def", "build/gather_cache/4_global_place.def"))
    parser.add_argument("--top-netlist", default=os.path.join(ROOT, "build/gather_cache/4_global_place.v"))
    parser.add_argument("--pin-table", default=None, help="south-edge pin table to compare with the top's DEF")
    args = parser.parse_args()
    if args.bank_lef is None and args.level != "bank":
        args.bank_lef = os.path.join(ROOT, "build/cache_bank/views/cache_bank.lef")
    elif args.bank_lef is None and os.path.isfile(os.path.join(ROOT, "build/cache_bank/views/cache_bank.lef")):
        args.bank_lef = os.path.join(ROOT, "build/cache_bank/views/cache_bank.lef")

    try:
        lef = kit_lef()
        if args.level in ("bank", "all"):
            check_bank(args, lef)
        if args.level in ("top", "all"):
            check_top(args, lef)
    except Missing as missing:
        report(args.level, "inputs", False, str(missing))
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
