#!/usr/bin/env python3
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(")
PIN = re.compile(r"\.(\w+)\((.*)\)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?")
CONSTANT = re.compile(r"\d+'[bhd][0-9a-fA-FxXzZ]+")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT", "COUT", "SUM"}
BUFFER = re.compile(r"sg13g2_buf_|sg13g2_tie(hi|lo)$")
FLOP = re.compile(r"sg13g2_s?df")

# Synthesis names these flops after the top-level net they drive
TOP_NETS = {"mod_": "packer", "sch_grant_ready": "packer", "sch_ack_ready": "retransmit", "cap_": "capacity",
            "cdc_read_data": "reg_cdc", "reg_address": "reg_cdc", "cdc_address": "ring_node",
            "cdc_write_data": "ring_node", "ring_out": "ring_node"}
GROUPS = {"fb0": "SRAM wrappers", "fb1": "SRAM wrappers", "fb2": "SRAM wrappers", "fb3": "SRAM wrappers",
          "rt0": "SRAM wrappers", "rt1": "SRAM wrappers", "rtdesc": "SRAM wrappers", "prof": "SRAM wrappers",
          "core_reset_sync": "reset synchronizers", "ring_reset_sync": "reset synchronizers"}


def print_totals(path):
    counts = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match:
                counts[match.group(1)] += 1
    if not counts:
        sys.exit(f"no cell instances found in {path}")

    macros = sum(n for cell, n in counts.items() if cell.startswith("RM_"))
    buffers = sum(n for cell, n in counts.items() if cell.startswith("sg13g2_buf_"))
    ties = sum(n for cell, n in counts.items() if cell in ("sg13g2_tiehi", "sg13g2_tielo"))
    flops = sum(n for cell, n in counts.items() if re.match(r"sg13g2_s?df", cell))
    gates = sum(n for cell, n in counts.items() if cell.endswith("lgcp_1"))
    total = sum(counts.values())
    rows = [
        ("all cells", total),
        ("logic cells (no buffers or ties)", total - buffers - ties),
        ("buffers", buffers),
        ("ties", ties),
        ("flops", flops),
        ("clock gates", gates),
        ("macros", macros),
    ]
    for label, value in rows:
        print(f"{label:34s} {value:8d}")


# UNITS OF THE FLAT NETLIST
def unit_of(name):
    name = name.lstrip("\\")
    if "." not in name:
        for prefix, unit in TOP_NETS.items():
            if name.startswith(prefix):
                return unit
        return "top"
    unit = name.split(".")[0]
    return GROUPS.get(unit, unit)


def read_pins(path):
    cells = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match:
                current = (match.group(1), match.group(2))
                cells[current] = []
                continue
            if current is None:
                continue
            pin = PIN.search(line)
            if pin:
                nets = [net.replace(" ", "") for net in NET.findall(CONSTANT.sub("", pin.group(2)))]
                cells[current].append((pin.group(1), nets))
            if line.strip() == ");":
                current = None
    if not cells:
        sys.exit(f"no cell instances found in {path}")
    return cells


def print_units(path):
    cells = read_pins(path)
    outputs = {cell: [net for pin, nets in pins if pin in OUTPUT_PINS for net in nets] for cell, pins in cells.items()}
    sinks = collections.defaultdict(list)
    for cell, pins in cells.items():
        for pin, nets in pins:
            if pin not in OUTPUT_PINS:
                for net in nets:
                    sinks[net].append(cell)
    named = {cell: unit_of(cell[1]) for cell in cells if not cell[1].startswith("_")}

    # Units reached by each unnamed cell's output cone, stopping at named cells and at ports
    reach = {}
    for start in cells:
        if start in named or start in reach:
            continue
        stack = [(start, False)]
        while stack:
            cell, expanded = stack.pop()
            if cell in reach:
                continue
            fanout = [sink for net in outputs[cell] for sink in sinks.get(net, [])]
            if not expanded:
                stack.append((cell, True))
                stack += [(sink, False) for sink in fanout if sink not in named and sink not in reach]
                continue
            found = set()
            for net in outputs[cell]:
                if not sinks.get(net):
                    found.add("top")
                for sink in sinks.get(net, []):
                    found |= {named[sink]} if sink in named else reach.get(sink, set())
            reach[cell] = found

    # Shares split evenly between the units reached
    cells_of = collections.Counter()
    logic_of = collections.Counter()
    flops_of = collections.Counter()
    split = 0
    for cell in cells:
        owners = {named[cell]} if cell in named else reach[cell] or {"unreached"}
        split += len(owners) > 1
        for unit in owners:
            share = 1.0 / len(owners)
            cells_of[unit] += share
            logic_of[unit] += 0 if BUFFER.match(cell[0]) else share
            flops_of[unit] += share if FLOP.match(cell[0]) else 0

    print(f"{'unit':20s} {'cells':>9s} {'logic':>9s} {'flops':>7s}")
    for unit, count in cells_of.most_common():
        print(f"{unit:20s} {count:9.0f} {logic_of[unit]:9.0f} {flops_of[unit]:7.0f}")
    print(f"{'all':20s} {sum(cells_of.values()):9.0f} {sum(logic_of.values()):9.0f} {sum(flops_of.values()):7.0f}")
    print(f"cells split between units: {split}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--units", action="store_true", help="cells, logic cells and flops per top-level unit")
    args = parser.parse_args()
    if args.units:
        print_units(args.netlist)
    else:
        print_totals(args.netlist)


if __name__ == "__main__":
    main()
