import gzip
import os
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    pass


def fail(name, message):
    print(f"FAIL {name}: {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is no file")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no {name} section")
    return int(match.group(1)), match.group(2)


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient

    @property
    def placed(self):
        return self.status in ("PLACED", "FIXED", "COVER")


class Def:
    """The parts of a DEF that the checks need: units, die, rows and components."""

    def __init__(self, path):
        text = read_text(path)
        self.path = path

        match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not match:
            raise CheckError(f"{path} has no UNITS DISTANCE MICRONS line")
        self.dbu = int(match.group(1))

        match = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not match:
            raise CheckError(f"{path} has no rectangular DIEAREA")
        self.die = tuple(int(value) for value in match.groups())

        # ROW name site x y orient DO nx BY ny STEP sx sy
        self.rows = []
        for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", text, re.M):
            name, site, x, y, orient, nx, ny, sx, sy = match.groups()
            self.rows.append((name, site, int(x), int(y), int(nx), int(ny), int(sx or 0), int(sy or 0)))

        declared, body = section(text, "COMPONENTS", path)
        self.components = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            tokens = statement.split()
            if tokens[0] != "-" or len(tokens) < 3:
                raise CheckError(f"{path}: cannot read component statement '{statement[:80]}'")
            status, x, y, orient = "UNPLACED", None, None, None
            placement = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
            if placement:
                status = placement.group(1)
                x, y = int(placement.group(2)), int(placement.group(3))
                orient = placement.group(4)
            elif not re.search(r"\+\s*UNPLACED", statement):
                raise CheckError(f"{path}: component {tokens[1]} has no placement")
            self.components.append(Component(tokens[1], tokens[2], status, x, y, orient))
        if len(self.components) != declared:
            raise CheckError(f"{path} declares {declared} components and lists {len(self.components)}")

    def core_box(self, site_height):
        """Bounding box of the rows, which ORFS makes the core area."""
        if not self.rows:
            raise CheckError(f"{self.path} has no ROW lines")
        x0 = min(row[2] for row in self.rows)
        y0 = min(row[3] for row in self.rows)
        x1 = max(row[2] + row[4] * row[6] for row in self.rows)
        y1 = max(row[3] + site_height for row in self.rows)
        return x0, y0, x1, y1


def is_standard_cell(master):
    return bool(STANDARD_CELL.search(master))


def is_physical_only(master):
    return bool(PHYSICAL_ONLY.match(master))


class Lef:
    """Macro sizes and classes, and site sizes, in microns."""

    def __init__(self, paths):
        self.macros = {}
        self.sites = {}
        for path in paths:
            text = read_text(path)
            for match in re.finditer(r"^\s*(MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\2\s*$", text, re.M | re.S):
                kind, name, body = match.groups()
                size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
                if not size:
                    raise CheckError(f"{path}: {kind} {name} has no SIZE")
                cell_class = re.search(r"\bCLASS\s+([^;]+);", body)
                entry = (float(size.group(1)), float(size.group(2)),
                         cell_class.group(1).split() if cell_class else [])
                (self.sites if kind == "SITE" else self.macros)[name] = entry

    def area(self, master):
        if master not in self.macros:
            raise CheckError(f"no LEF for {master}")
        width, height, _ = self.macros[master]
        return width * height


NETLIST_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
                    "supply1", "tri", "parameter", "localparam", "defparam", "specify", "endspecify"}


def netlist_instances(path):
    """(master, instance) pairs of a flat or hierarchical structural Verilog netlist."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if not re.search(r"\bmodule\b", text):
        raise CheckError(f"{path} holds no module")
    instances = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\])?\s*\(",
                         statement, re.S)
        if not match or match.group(1) in NETLIST_KEYWORDS:
            continue
        instances.append((match.group(1), match.group(2).lstrip("\\")))
    if not instances:
        raise CheckError(f"{path} holds no cell instance")
    return instances
