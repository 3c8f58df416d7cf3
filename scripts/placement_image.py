import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNIT_COLOURS = {
    "u_ingress": 0x4E79A7,
    "u_tag_pipe": 0xF28E2B,
    "u_tracker": 0xE15759,
    "u_merge": 0x59A14F,
    "u_snoop": 0xB07AA1,
    "u_link": 0x76B7B2,
    "u_ring": 0xEDC948,
    "u_regs": 0xFF9DA7,
    "u_core_reset": 0x9C755F,
    "u_ring_reset": 0x9C755F,
    "none": 0xA0A0A0,
    "spare": 0x000000,
}
LEGEND = [
    ("u_ingress", "u_ingress"),
    ("u_tag_pipe", "u_tag_pipe"),
    ("u_tracker", "u_tracker"),
    ("u_merge", "u_merge"),
    ("u_snoop", "u_snoop"),
    ("u_link", "u_link"),
    ("u_ring", "u_ring"),
    ("u_regs", "u_regs"),
    ("u_core_reset", "reset synchronizers"),
    ("none", "clock tree, scan buffers"),
    ("spare", "spare cells"),
]

# Port groups by name, in the order that an edge label lists them
PORT_GROUPS = [
    (r"^eng_", "engine ports"),
    (r"^link_[rw]data\[", "link data"),
    (r"^link_", "link control"),
    (r"^snp_", "snoop"),
    (r"^ring_", "ring"),
    (r"^clk$", "clock"),
    (r"^rst_n$", "reset"),
    (r"^scan_", "scan"),
]

BACKGROUND = 0xFFFFFF
INK = 0x202020
MACRO_FILL = 0xE8E8E8
CORE_FRAME = 0x909090
PIN_COLOUR = 0x404040

DBU = 0.001
TEXT = db.TextGenerator.default_generator()
TEXT_BIAS = 0.08  # um of stroke growth, for legible text at 800 px
CAP_HEIGHT = 0.875  # capitals over the font's design height


def read_table(path):
    table = {"cell": [], "macro": [], "pin": []}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            kind = fields[0]
            box = db.DBox(*(float(value) for value in fields[1:5]))
            name = " ".join(fields[5:])
            if kind in ("die", "core"):
                table[kind] = box
            else:
                table[kind].append((box, name))
    return table


def port_group(name):
    for pattern, group in PORT_GROUPS:
        if re.search(pattern, name):
            return group
    sys.exit(f"port {name} belongs to no port group")


def edge_of(box, die):
    distances = {
        "west": abs(box.left - die.left),
        "east": abs(die.right - box.right),
        "south": abs(box.bottom - die.bottom),
        "north": abs(die.top - box.top),
    }
    return min(distances, key=distances.get)


def glyphs(string, height):
    # The font's zero is slashed and reads as an eight at this size, so the letter O stands in for it.
    magnification = height / TEXT.dheight() / CAP_HEIGHT
    return TEXT.text(string.replace("0", "O"), DBU, magnification, False, TEXT_BIAS)


def text_width(string, height):
    return glyphs(string, height).bbox().width() * DBU


class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("placement")
        self.layers = {}

    def layer(self, key):
        if key not in self.layers:
            self.layers[key] = self.layout.layer(len(self.layers), 0)
        return self.layers[key]

    def box(self, key, box):
        self.top.shapes(self.layer(key)).insert(box)

    def text(self, key, string, x, y, height, anchor="centre", rotate=False):
        region = glyphs(string, height)
        bounds = region.bbox()
        dx = {"centre": -bounds.center().x, "left": -bounds.left, "right": -bounds.right}[anchor]
        dy = -bounds.center().y
        region.move(dx, dy)
        if rotate:
            region.transform(db.Trans(db.Trans.R90))
        region.move(round(x / DBU), round(y / DBU))
        self.top.shapes(self.layer(key)).insert(region)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("image")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    table = read_table(args.table)
    die = table["die"]
    canvas = Canvas()
    text_height = die.width() / 90.0

    # CELLS
    # Spare cells are drawn last and a little larger, so that their clusters show.
    spares = []
    for box, unit in table["cell"]:
        if unit not in UNIT_COLOURS:
            sys.exit(f"unit {unit} has no colour")
        if unit == "spare":
            spares.append(box.enlarged(0.4, 0.4))
            continue
        canvas.box(("cell", unit), box)
    for box in spares:
        canvas.box(("cell", "spare"), box)

    # MACROS
    for box, label in table["macro"]:
        canvas.box("macro", box)
        canvas.text("ink", label, box.center().x, box.center().y, text_height, rotate=True)

    # OUTLINES
    canvas.box("die", die)
    canvas.box("core", table["core"])

    # PINS
    # Each pin is drawn as a short tick outward from the edge, so a run of pins shows as a bar.
    tick = text_height * 0.6
    tick_width = 0.1
    by_edge = {"north": [], "south": [], "west": [], "east": []}
    for box, name in table["pin"]:
        edge = edge_of(box, die)
        centre = box.center()
        if edge == "north":
            mark = db.DBox(centre.x - tick_width, die.top, centre.x + tick_width, die.top + tick)
            by_edge[edge].append((centre.x, name))
        elif edge == "south":
            mark = db.DBox(centre.x - tick_width, die.bottom - tick, centre.x + tick_width, die.bottom)
            by_edge[edge].append((centre.x, name))
        elif edge == "west":
            mark = db.DBox(die.left - tick, centre.y - tick_width, die.left, centre.y + tick_width)
            by_edge[edge].append((centre.y, name))
        else:
            mark = db.DBox(die.right, centre.y - tick_width, die.right + tick, centre.y + tick_width)
            by_edge[edge].append((centre.y, name))
        canvas.box("pin", mark)

    # EDGE LABELS
    # A label names each run of pins of one port group. A run too short for its label joins the next.
    gap = text_height * 2
    offset = tick + text_height * 1.2
    for edge, positions in by_edge.items():
        runs = []
        for position, name in sorted(positions):
            group = port_group(name)
            if runs and position - runs[-1]["last"] <= gap:
                run = runs[-1]
                short = run["last"] - run["first"] < text_width(", ".join(run["groups"]), text_height)
                if group in run["groups"] or short:
                    run["last"] = position
                    if group not in run["groups"]:
                        run["groups"].append(group)
                    continue
            runs.append({"groups": [group], "first": position, "last": position})

        for run in runs:
            label = ", ".join(group for _, group in PORT_GROUPS if group in run["groups"])
            middle = (run["first"] + run["last"]) / 2.0
            if edge == "north":
                canvas.text("ink", label, middle, die.top + offset, text_height)
            elif edge == "south":
                canvas.text("ink", label, middle, die.bottom - offset, text_height)
            elif edge == "west":
                canvas.text("ink", label, die.left - offset, run["first"], text_height, "left", rotate=True)
            else:
                canvas.text("ink", label, die.right + offset, run["first"], text_height, "left", rotate=True)

    # LEGEND
    swatch = text_height * 1.4
    x = die.left
    y = die.bottom - offset - text_height * 2.5
    for unit, label in LEGEND:
        if unit == "spare" and not spares:
            continue
        width = swatch * 1.5 + text_width(label, text_height) + swatch * 2
        if x + width > die.right:
            x = die.left
            y -= swatch * 1.8
        canvas.box(("cell", unit), db.DBox(x, y - swatch, x + swatch, y))
        canvas.text("ink", label, x + swatch * 1.5, y - swatch / 2.0, text_height, anchor="left")
        x += width

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(canvas.layout, False)
    view.max_hier()
    view.clear_layers()

    def style(key, fill, frame, hollow=False, width=0, line_style=-1):
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = canvas.layers[key]
        properties.source_cellview = 0
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if hollow else 0
        properties.width = width
        if line_style >= 0:
            properties.line_style = line_style
        view.insert_layer(view.end_layers(), properties)

    for key in canvas.layers:
        if isinstance(key, tuple):
            colour = UNIT_COLOURS[key[1]]
            style(key, colour, colour)
    style("macro", MACRO_FILL, INK, width=1)
    style("core", 0, CORE_FRAME, hollow=True, width=1, line_style=2)
    style("die", 0, INK, hollow=True, width=2)
    style("pin", PIN_COLOUR, PIN_COLOUR)
    style("ink", INK, INK)

    margin = text_height * 1.5
    bounds = canvas.top.dbbox().enlarged(margin, margin)
    height = round(args.width * bounds.height() / bounds.width())
    view.save_image_with_options(args.image, args.width, height, 0, 3, 0, bounds, False)


if __name__ == "__main__":
    main()
