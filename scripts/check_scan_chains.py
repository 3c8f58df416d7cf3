#!/usr/bin/env python3

import argparse
import os
import re
import sys

from check_common import CheckError, fail, read_text

FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
CELL_NAME = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL|R|SRAM)\b")

parser = argparse.ArgumentParser(
    description="Traces the scan chains of a flat netlist and writes the copy that the shift simulation runs.")
parser.add_argument("netlist")
parser.add_argument("out_dir")
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--ring-chain", type=int, default=7)
args = parser.parse_args()


def net_name(text):
    text = text.strip()
    return text[1:].rstrip() if text.startswith("\\") else text


# NETLIST
try:
    source = read_text(args.netlist)
except CheckError as error:
    fail("scan_chains", str(error))
text = re.sub(r"/\*.*?\*/", " ", source, flags=re.S)
text = re.sub(r"//[^\n]*", " ", text)
if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
    fail("scan_chains", f"{args.netlist} must hold exactly one flat module")

instances = {}
aliases = {}
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s*|[^()]*?)\s*\)")
for statement in text.split(";"):
    assign = re.match(r"\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]]+)\s*$", statement)
    if assign:
        aliases[net_name(assign.group(1))] = net_name(assign.group(2))
        continue
    match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
    if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
        continue
    master, name, body = match.groups()
    pins = {pin: net_name(net) for pin, net in pin_pattern.findall(body)}
    instances[net_name(name)] = (master, pins)
if not instances:
    fail("scan_chains", f"no instance read from {args.netlist}")


def resolve(net):
    seen = 0
    while net in aliases and seen < 64:
        net = aliases[net]
        seen += 1
    return net


drivers = {}
for name, (master, pins) in instances.items():
    for pin in ("Y", "QN", "GCLK"):
        if pin in pins and (pin != "Y" or BUFFER.match(master) or INVERTER.match(master)):
            drivers[resolve(pins[pin])] = (name, master, pin)


def trace_back(net):
    """Follows a net back through buffers and inverters: (kind, object, inversions)."""
    inversions = 0
    for _ in range(64):
        net = resolve(net)
        if net not in drivers:
            return "net", net, inversions
        name, master, pin = drivers[net]
        if pin == "QN" and FLOP.match(master):
            return "flop", name, inversions
        if pin != "Y":
            return "cell", name, inversions
        if INVERTER.match(master):
            inversions += 1
        net = instances[name][1].get("A", "")
    return "loop", net, inversions


def clock_port(flop):
    net = instances[flop][1].get("CLK", "")
    for _ in range(64):
        net = resolve(net)
        if net not in drivers:
            return net
        name, master, pin = drivers[net]
        if pin == "GCLK" and CLOCK_GATE.match(master):
            net = instances[name][1].get("CLK", "")
        elif pin == "Y":
            net = instances[name][1].get("A", "")
        else:
            return ""
    return ""


# CHAINS
# Each chain is followed back from its scan_out port to the QN of its last flop, from that flop's SI
# to the one before, and so on to its scan_in port.
flops = {name for name, (master, _) in instances.items() if FLOP.match(master)}
if not flops:
    fail("scan_chains", "the netlist holds no scan flop")
chains = []
faults = []
on_chain = set()
for chain in range(args.chains):
    kind, current, inversions = trace_back(f"scan_out[{chain}]")
    members = []
    while kind == "flop":
        if current in on_chain:
            faults.append(f"chain {chain} meets {current} a second time")
            break
        on_chain.add(current)
        members.append(current)
        # A scan flop stores its SI in shift and drives its complement on QN.
        inversions += 1
        kind, current, more = trace_back(instances[current][1].get("SI", ""))
        inversions += more
    if kind != "net" or current != f"scan_in[{chain}]":
        faults.append(f"chain {chain} starts at {kind} {current}, not at scan_in[{chain}]")
    members.reverse()
    wanted = "ring_clk" if chain == args.ring_chain else "clk"
    clocks = {clock_port(flop) for flop in members}
    if clocks != {wanted}:
        faults.append(f"chain {chain} is clocked by {sorted(clocks)}, not {wanted}")
    chains.append((chain, len(members), inversions % 2, wanted, members))
    print(f"FIGURE scan_chain_{chain}_length {len(members)}")
    print(f"INFO chain {chain}: {len(members)} flops on {wanted}, "
          f"{'inverting' if inversions % 2 else 'not inverting'} from scan_in to scan_out")
if len(on_chain) != len(flops):
    faults.append(f"{len(flops) - len(on_chain)} scan flops are on no chain")
print(f"FIGURE scan_flops {len(flops)}")
if faults:
    fail("scan_chains", "; ".join(faults[:5]))

# SIMULATION COPY
# The kit has RVT models only, so every cell takes its RVT twin. Each scan flop is wrapped with a QN
# delay of 10 ps: with zero-delay cells, a flop behind a clock gate would otherwise see its
# neighbour's new value in the same time step.
os.makedirs(args.out_dir, exist_ok=True)
flop_masters = sorted({master for master, _ in instances.values() if FLOP.match(master)})
with open(os.path.join(args.out_dir, "scan_flops.v"), "w") as handle:
    handle.write("`timescale 1ns/1ps\n")
    for master in flop_masters:
        model = CELL_NAME.sub(r"\1_ASAP7_75t_R", master)
        handle.write(f"module sim_{master} (output QN, input D, input SE, input SI, input CLK);\n"
                     f"  wire stored;\n"
                     f"  {model} kit_cell (.QN(stored), .D(D), .SE(SE), .SI(SI), .CLK(CLK));\n"
                     f"  assign #0.01 QN = stored;\n"
                     f"endmodule\n")


def simulation_master(cell):
    return f"sim_{cell}" if FLOP.match(cell) else CELL_NAME.sub(r"\1_ASAP7_75t_R", cell)


with open(os.path.join(args.out_dir, "netlist.v"), "w") as handle:
    handle.write("`timescale 1ns/1ps\n")
    handle.write(re.sub(r"(?m)^(\s*)([A-Za-z0-9]+_ASAP7_75t_(?:L|SL|R|SRAM))\b",
                        lambda match: match.group(1) + simulation_master(match.group(2)), source))
with open(os.path.join(args.out_dir, "scan_chains.vh"), "w") as handle:
    for chain, length, inverting, _, _ in chains:
        handle.write(f"length[{chain}] = {length};\n")
        handle.write(f"inverting[{chain}] = {inverting};\n")
with open(os.path.join(args.out_dir, "scan_chains.txt"), "w") as handle:
    for chain, _, _, _, members in chains:
        for position, flop in enumerate(members):
            handle.write(f"{chain} {position} {flop}\n")
print(f"PASS scan_chains: {args.chains} chains traced, {len(on_chain)} flops")
