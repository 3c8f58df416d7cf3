"""Compares the wiring of two DEFs of one block layer by layer: for each metal and cut layer, the
nets whose wires or vias on it differ, regular and special nets apart. Fill and pins are not read."""

import argparse
import re
import sys
from collections import defaultdict

VIA_LAYERS = {}


def read_lef_vias(path):
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                VIA_LAYERS[name] = []
            elif name and len(words) >= 2 and words[0] == "LAYER":
                VIA_LAYERS[name].append(words[1].rstrip(";"))
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None


def read_def(path):
    """Returns {section: {net: {layer: sorted list of wire and via records}}}."""
    wiring = {"NETS": defaultdict(lambda: defaultdict(list)), "SPECIALNETS": defaultdict(lambda: defaultdict(list))}
    section = None
    in_vias = False
    via_name = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("VIAS "):
                in_vias = True
                continue
            if stripped.startswith("END VIAS"):
                in_vias = False
                continue
            if in_vias:
                match = re.match(r"- (\S+)", stripped)
                if match:
                    via_name = match.group(1)
                    VIA_LAYERS[via_name] = []
                for layer in re.findall(r"\+ (?:LAYERS|RECT) (\S+)(?: (\S+) (\S+))?", stripped):
                    VIA_LAYERS[via_name].extend(value for value in layer if value and not value.startswith("("))
                continue
            if re.match(r"(SPECIALNETS|NETS) \d+", stripped):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END SPECIALNETS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                parse_net(" ".join(statement), wiring[section])
                statement = []
    return wiring


def parse_net(text, nets):
    match = re.match(r"- (\S+)", text)
    if not match:
        return
    name = match.group(1)
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", text)[1:]:
        words = part.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        body = " ".join(words[1:])
        body = re.split(r"\+ (?:USE|PROPERTY|SOURCE|WEIGHT)\b", body)[0].strip()
        nets[name][layer].append(body)
        for via in re.findall(r"\)\s*([A-Za-z_][\w\[\]]*)", body):
            if via in VIA_LAYERS:
                for cut in VIA_LAYERS[via]:
                    if cut.startswith("V"):
                        nets[name][cut].append("via " + body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    for lef in args.lef:
        read_lef_vias(lef)
    before = read_def(args.before)
    after = read_def(args.after)
    if not before["NETS"] or not after["NETS"]:
        sys.exit("FAIL route_layer_diff: a DEF has no routed nets")

    print("ROUTE LAYER DIFF")
    changed_layers = set()
    for section in ("NETS", "SPECIALNETS"):
        per_layer = defaultdict(list)
        names = set(before[section]) | set(after[section])
        for name in names:
            layers = set(before[section].get(name, {})) | set(after[section].get(name, {}))
            for layer in layers:
                old = sorted(before[section].get(name, {}).get(layer, []))
                new = sorted(after[section].get(name, {}).get(layer, []))
                if old != new:
                    per_layer[layer].append(name)
        for layer in sorted(per_layer, key=lambda value: (value[0], int(re.sub(r"\D", "", value) or 0))):
            nets = sorted(per_layer[layer])
            changed_layers.add(layer)
            shown = ", ".join(nets[:6]) + (f" and {len(nets) - 6} more" if len(nets) > 6 else "")
            print(f"{section:11s} {layer:4s} {len(nets):5d} nets changed: {shown}")
    print("layers changed: " + (" ".join(sorted(changed_layers)) if changed_layers else "none"))


if __name__ == "__main__":
    main()
