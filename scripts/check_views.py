#!/usr/bin/env python3

import argparse
import os
import re
import sys

from check_common import CheckError, read_text

TOP = "nectarine_cwb"
CORNERS = ("FF", "TT", "SS")  # fastest first
CORNER_VOLTAGE = {"FF": 0.77, "TT": 0.70, "SS": 0.63}
MODES = ("func", "shift")

# Point at which clock-to-output is compared: clock slew in ps, load in fF (the constraints' port load).
CLOCK_SLEW = 20.0
PORT_LOAD = 4.0

EDGE_OF_PREFIX = (("eng_", "south"), ("link_", "north"), ("snp_", "north"), ("ring_", "west"),
                  ("scan_", "east"), ("clk", "east"), ("rst_n", "east"))
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"

failures = []


def check(name, passed, message):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {message}")
    if not passed:
        failures.append(name)


# NETLIST PORTS
def netlist_ports(path):
    text = read_text(path)
    header = re.search(rf"\bmodule\s+{TOP}\b.*?;(.*?)\bendmodule\b", text, re.S)
    if not header:
        raise CheckError(f"{path} has no module {TOP}")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", header.group(1), re.M):
        direction, msb, lsb, name = match.groups()
        if msb is None:
            ports[name] = direction
        else:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise CheckError(f"{path} declares no port of {TOP}")
    return ports


# LEF
def read_abstract(path):
    text = read_text(path)
    macro = re.search(rf"^MACRO\s+{TOP}\s*$(.*?)^END\s+{TOP}\s*$", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{path} has no MACRO {TOP}")
    body = macro.group(1)
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
    if not size:
        raise CheckError(f"{path}: {TOP} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = match.groups()
        use = re.search(r"\bUSE\s+(\w+)\s*;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *(float(value) for value in words[1:5])))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    return float(size.group(1)), float(size.group(2)), pins


def pin_edges(shapes, width, height):
    edges = set()
    for _, x0, y0, x1, y1 in shapes:
        if x0 <= 0.0:
            edges.add("west")
        if x1 >= width:
            edges.add("east")
        if y0 <= 0.0:
            edges.add("south")
        if y1 >= height:
            edges.add("north")
    return edges


def expected_edge(name):
    for prefix, edge in EDGE_OF_PREFIX:
        if name.startswith(prefix):
            return edge
    return None


def centre(shapes, axis):
    values = [(shape[1] + shape[3]) / 2 if axis == "x" else (shape[2] + shape[4]) / 2 for shape in shapes]
    return sum(values) / len(values)


def check_order(name, pins, groups, axis):
    """Each group of pins lies wholly before the next one along the edge."""
    spans = []
    for label, members in groups:
        positions = [centre(pins[member][1], axis) for member in members if member in pins]
        if len(positions) != len(members):
            check(name, False, f"{label} has {len(members) - len(positions)} pins missing from the LEF")
            return
        spans.append((label, min(positions), max(positions)))
    crossed = [f"{first[0]} and {second[0]}" for first, second in zip(spans, spans[1:]) if first[2] >= second[1]]
    check(name, not crossed, "in order along the edge" if not crossed else f"overlap: {', '.join(crossed)}")


def check_lef(path, ports, gds_size):
    width, height, pins = read_abstract(path)
    check("lef_size", gds_size is None or (abs(width - gds_size[0]) < 1e-3 and abs(height - gds_size[1]) < 1e-3),
          f"{width} x {height} um" + ("" if gds_size is None else f", GDS {gds_size[0]} x {gds_size[1]} um"))

    signal_pins = {name for name, (use, _) in pins.items() if use not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - signal_pins)
    extra = sorted(signal_pins - set(ports))
    check("lef_ports", not missing and not extra,
          f"{len(signal_pins)} signal pins" + (f", missing {missing[:5]}" if missing else "")
          + (f", not in the netlist {extra[:5]}" if extra else ""))

    misplaced = []
    counts = {}
    for name in sorted(signal_pins):
        edge = expected_edge(name)
        edges = pin_edges(pins[name][1], width, height)
        if edge is None or edges != {edge}:
            misplaced.append(f"{name} on {sorted(edges) or 'no edge'}, wanted {edge}")
        else:
            counts[edge] = counts.get(edge, 0) + 1
    summary = ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items()))
    check("lef_pin_edges", not misplaced, summary if not misplaced else f"{len(misplaced)} misplaced: {misplaced[:5]}")

    engine_ports = [(f"port {port}", [f"eng_valid[{port}]", f"eng_ready[{port}]"]
                     + [f"eng_addr[{48 * port + bit}]" for bit in range(48)]
                     + [f"eng_record[{128 * port + bit}]" for bit in range(128)]) for port in range(8)]
    check_order("lef_engine_order", pins, engine_ports, "x")
    quarters = [(f"quarter {quarter}", [f"link_{channel}[{bit}]" for channel in ("wdata", "rdata")
                                        for bit in range(128 * quarter, 128 * quarter + 128)])
                for quarter in range(4)]
    check_order("lef_line_order", pins, quarters, "x")

    for name, use in SUPPLY_PINS.items():
        entry = pins.get(name)
        layers = sorted({shape[0] for shape in entry[1]}) if entry else []
        check(f"lef_supply_{name}", bool(entry) and entry[0] == use and layers == [SUPPLY_LAYER],
              f"USE {entry[0]}, {len(entry[1])} shapes on {layers}" if entry else "no pin")


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!\'&|^*$/]+|[(){}:;,]')


class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def parse_group(kind, args):
        nonlocal position
        group = Group(kind, args)
        while position < len(tokens):
            name = tokens[position]
            if name == "}":
                position += 1
                return group
            following = tokens[position + 1]
            if following == ":":
                end = tokens.index(";", position)
                group.attributes[name] = " ".join(tokens[position + 2:end]).strip('"')
                position = end + 1
            elif following == "(":
                close = tokens.index(")", position)
                values = [token.strip('"') for token in tokens[position + 2:close] if token != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(parse_group(name, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.attributes[name] = values
            else:
                raise CheckError(f"{path}: cannot read the Liberty near '{name} {following}'")
        raise CheckError(f"{path}: the Liberty ends inside group {kind}")

    if tokens[:2] != ["library", "("]:
        raise CheckError(f"{path} is no Liberty library")
    close = tokens.index(")")
    position = close + 2
    return parse_group("library", [token.strip('"') for token in tokens[2:close]])


def numbers(values):
    return [float(value) for value in ",".join(values).replace('"', "").split(",") if value.strip()]


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    for upper in range(1, len(index)):
        if point <= index[upper] or upper == len(index) - 1:
            lower = upper - 1
            share = (point - index[lower]) / (index[upper] - index[lower])
            return values[lower] + share * (values[upper] - values[lower])


def table_value(table, templates):
    template = templates.get(table.args[0]) if table.args else None
    variables = []
    for number in ("1", "2"):
        variable = (template.attributes.get(f"variable_{number}") if template else None)
        index = table.attributes.get(f"index_{number}") or (template.attributes.get(f"index_{number}") if template else None)
        if variable:
            point = PORT_LOAD if "capacitance" in variable else CLOCK_SLEW
            variables.append((numbers(index), point))
    values = numbers(table.attributes["values"])
    if not variables:
        return values[0]
    if len(variables) == 1:
        return interpolate(variables[0][0], values, variables[0][1])
    (rows, row_point), (columns, column_point) = variables
    width = len(columns)
    along_columns = [interpolate(columns, values[row * width:(row + 1) * width], column_point)
                     for row in range(len(rows))]
    return interpolate(rows, along_columns, row_point)


def liberty_figures(path):
    """Late and early clock-to-output of every output, and the clock tree delays, in ps."""
    library = parse_liberty(path)
    templates = {group.args[0]: group for group in library.groups if group.kind == "lu_table_template"}
    cells = [cell for cell in library.children("cell") if cell.args == [TOP]]
    if not cells:
        raise CheckError(f"{path} has no cell {TOP}")
    voltage = float(library.attributes.get("nom_voltage", "nan"))
    unit = library.attributes.get("time_unit", "")
    if unit != "1ps":
        raise CheckError(f"{path} has time unit {unit}, not 1ps")

    pins = {}
    clock_to_output = {}
    tree = {}
    bus_direction = {pin.args[0]: bus.attributes.get("direction")
                     for bus in cells[0].children("bus") for pin in bus.children("pin")}
    bit_pins = [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]
    for pin in cells[0].children("pin") + bit_pins:
        name = pin.args[0]
        pins[name] = pin.attributes.get("direction") or bus_direction.get(name)
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type")
            tables = [group for group in timing.groups if group.kind in ("cell_rise", "cell_fall")]
            if not tables:
                continue
            worst = max(table_value(table, templates) for table in tables)
            if kind == "rising_edge":
                side = "early" if "sdf_cond" in timing.attributes else "late"
                key = (name, timing.attributes.get("related_pin"), side)
                clock_to_output[key] = max(worst, clock_to_output.get(key, worst))
            elif kind in ("max_clock_tree_path", "min_clock_tree_path"):
                tree[(name, kind)] = worst
    return voltage, pins, clock_to_output, tree


def check_liberty(view_dir, ports):
    figures = {}
    for corner in CORNERS:
        path = os.path.join(view_dir, f"{TOP}_{corner}.lib")
        voltage, pins, clock_to_output, tree = liberty_figures(path)
        figures[corner] = (clock_to_output, tree)
        check(f"liberty_{corner}_corner", abs(voltage - CORNER_VOLTAGE[corner]) < 1e-6,
              f"nominal {voltage} V, wanted {CORNER_VOLTAGE[corner]} V")
        mismatched = sorted(name for name in set(ports) | set(pins) if pins.get(name) != ports.get(name))
        check(f"liberty_{corner}_pins", not mismatched,
              f"{len(pins)} pins as in the netlist" if not mismatched else f"{len(mismatched)} differ: {mismatched[:5]}")
        outputs = {name for name, direction in ports.items() if direction == "output"}
        timed = {key[0] for key in clock_to_output}
        check(f"liberty_{corner}_outputs", outputs == timed,
              f"{len(timed)} of {len(outputs)} outputs have a clock-to-output arc"
              + ("" if outputs == timed else f", without: {sorted(outputs - timed)[:5]}"))

    keys = set.intersection(*(set(figures[corner][0]) for corner in CORNERS))
    disordered = [key for key in sorted(keys)
                  if not figures["FF"][0][key] < figures["TT"][0][key] < figures["SS"][0][key]]
    late = [key for key in keys if key[2] == "late"]
    spans = {corner: (min(figures[corner][0][key] for key in late), max(figures[corner][0][key] for key in late))
             for corner in CORNERS} if late else {}
    for corner, (low, high) in spans.items():
        print(f"FIGURE clock_to_output_{corner}_ps {low:.1f} {high:.1f}")
    check("liberty_clock_to_output_order", bool(keys) and not disordered,
          f"FF < TT < SS on all {len(keys)} arcs" if keys and not disordered
          else f"{len(disordered)} of {len(keys)} arcs out of order, first {disordered[:3]}")

    tree_keys = set.intersection(*(set(figures[corner][1]) for corner in CORNERS))
    for key in sorted(tree_keys):
        print(f"FIGURE {key[1]}_{key[0]}_ps " + " ".join(f"{corner} {figures[corner][1][key]:.1f}" for corner in CORNERS))
    disordered = [key for key in tree_keys if not figures["FF"][1][key] < figures["TT"][1][key] < figures["SS"][1][key]]
    check("liberty_clock_tree_order", len(tree_keys) >= 4 and not disordered,
          f"FF < TT < SS on {len(tree_keys)} clock tree delays" if not disordered else f"out of order: {disordered}")


# SPEF
def spef_summary(path):
    design = None
    nets = 0
    total = 0.0
    unit = None
    if not os.path.isfile(path):
        raise CheckError(f"{path} is no file")
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
                total += float(line.split()[2])
            elif line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*C_UNIT"):
                unit = " ".join(line.split()[1:])
    return design, nets, total, unit


def check_spef(view_dir):
    summaries = {corner: spef_summary(os.path.join(view_dir, f"{TOP}_{corner}.spef")) for corner in CORNERS}
    for corner, (design, nets, total, unit) in summaries.items():
        check(f"spef_{corner}_header", design == TOP and nets > 0,
              f"design {design}, {nets} nets, {total:.4f} total capacitance ({unit})")
    counts = {summary[1] for summary in summaries.values()}
    totals = [summary[2] for summary in summaries.values()]
    same = len(counts) == 1 and max(totals) - min(totals) <= 1e-6 * max(totals)
    check("spef_corners_agree", same, "the corners extracted the same nets and capacitance"
          if same else "the corners differ: " + ", ".join(f"{corner} {s[1]} nets {s[2]:.4f}"
                                                           for corner, s in summaries.items()))


# GDS
def check_gds(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    check("gds_top", tops == [TOP], f"top cells {tops}")
    if tops != [TOP]:
        return None
    box = layout.top_cell().dbbox()
    return (round(box.width(), 3), round(box.height(), 3))


# SDC
def check_sdc(view_dir):
    for mode in MODES:
        path = os.path.join(view_dir, f"{TOP}_{mode}.sdc")
        text = read_text(path)
        clocks = sorted(set(re.findall(r"^create_clock -name (\S+)", text, re.M)))
        sourced = re.findall(r"^\s*source\b", text, re.M)
        check(f"sdc_{mode}", clocks == ["clk", "ring_clk"] and not sourced and "set_input_delay" in text,
              f"clocks {clocks}, {len(re.findall('^set_input_delay', text, re.M))} input delays"
              + (", sources another file" if sourced else ""))


parser = argparse.ArgumentParser(description="The hand-off views of one database, checked against its netlist.")
parser.add_argument("view_dir")
args = parser.parse_args()

try:
    ports = netlist_ports(os.path.join(args.view_dir, f"{TOP}.v"))
    print(f"FIGURE netlist_ports {len(ports)}")
    gds_size = check_gds(os.path.join(args.view_dir, f"{TOP}.gds"))
    check_lef(os.path.join(args.view_dir, f"{TOP}.lef"), ports, gds_size)
    check_liberty(args.view_dir, ports)
    check_spef(args.view_dir)
    check_sdc(args.view_dir)
except CheckError as error:
    check("views", False, str(error))
except (OSError, ValueError, IndexError, KeyError) as error:
    check("views", False, f"cannot read the views: {error}")

if failures:
    print(f"FAIL views: {len(failures)} checks failed in {args.view_dir}")
    sys.exit(1)
print(f"PASS views: {args.view_dir}")
