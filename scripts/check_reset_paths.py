#!/usr/bin/env python3
"""Fails where hresetn reaches a crossing register other than through a synchronizer.

usage: check_reset_paths.py NETLIST LIBERTY...

The pin may assert at any instant, so a crossing register whose load enable or
next state takes it combinationally can load part of a word, or raise a request,
inside its setup window. The netlist is traced from the pin through combinational
cells to the first register inputs; none may belong to a crossing register or to a
clock gate that clocks one.
"""

import gzip
import re
import sys

PIN = "hresetn"

# Request, acknowledge, capture and data registers of both crossings on the hclk side
CROSSING_PREFIXES = (
    "u_regs.u_cfg_sender.",
    "u_regs.u_status_receiver.",
    "u_regs.status[",
)

# The synchronizer's first stage is where the pin is meant to end
SYNCHRONIZER_PREFIX = "u_regs.u_reset_sync."


def fail(message):
    print(f"check_reset_paths: FAIL: {message}")
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# LIBERTY
def read_cells(paths):
    cells = {}
    cell_start = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
    pin_start = re.compile(r"\bpin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{")
    direction = re.compile(r"\bdirection\s*:\s*\"?(\w+)\"?")
    state = re.compile(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell")
    for path in paths:
        text = read_text(path)
        for match in cell_start.finditer(text):
            depth = 1
            index = match.end()
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            if depth:
                fail(f"{path}: cell {match.group(1)} is not closed")
            body = text[match.end():index]
            pins = {}
            for pin in pin_start.finditer(body):
                found = direction.search(body, pin.end())
                if not found:
                    fail(f"{path}: pin {pin.group(1)} of {match.group(1)} has no direction")
                pins[pin.group(1)] = found.group(1)
            cells[match.group(1)] = {"pins": pins, "sequential": bool(state.search(body)),
                                     "gate": "clock_gating_integrated_cell" in body}
    if not cells:
        fail("no cell read from the Liberty files")
    return cells


# NETLIST
def read_instances(path):
    text = read_text(path)
    module = re.search(r"\bmodule\s+rfc_top\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        fail(f"{path}: no module rfc_top")
    body = module.group(1)
    name = r"(\\\S+|[A-Za-z_][\w$]*)"
    instance = re.compile(name + r"\s+" + name + r"\s*\((.*?)\)\s*;", re.S)
    connection = re.compile(r"\.([\w$]+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
    instances = []
    for match in instance.finditer(body):
        cell = match.group(1)
        if cell in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        pins = {}
        for pin in connection.finditer(match.group(3)):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\").strip()
        instances.append((cell, match.group(2).lstrip("\\"), pins))
    if not instances:
        fail(f"{path}: no instance read")
    assigns = []
    for match in re.finditer(r"\bassign\s+(.+?)\s*=\s*(.+?)\s*;", body):
        assigns.append((match.group(1).lstrip("\\").strip(), match.group(2).lstrip("\\").strip()))
    return instances, assigns


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        sys.exit(2)
    cells = read_cells(sys.argv[2:])
    instances, assigns = read_instances(sys.argv[1])

    # Net to the instance pins it drives
    loads = {}
    drivers = {}
    for cell, name, pins in instances:
        library = cells.get(cell)
        for pin, net in pins.items():
            if library is None:
                loads.setdefault(net, []).append((cell, name, pin))
            elif pin not in library["pins"]:
                fail(f"{name}: {cell} has no pin {pin}")
            elif library["pins"][pin] == "input":
                loads.setdefault(net, []).append((cell, name, pin))
            else:
                drivers.setdefault(name, []).append(net)
    aliases = {}
    for target, source in assigns:
        aliases.setdefault(source, []).append(target)

    registers = [name for cell, name, pins in instances if cells.get(cell, {}).get("sequential")]
    for prefix in CROSSING_PREFIXES:
        if not any(name.startswith(prefix) for name in registers):
            fail(f"no register named {prefix}*, so the check would judge nothing")

    # Registers clocked from each clock gate
    clocked = {}
    by_name = {name: (cell, pins) for cell, name, pins in instances}
    for cell, name, pins in instances:
        library = cells.get(cell)
        if library and library["gate"]:
            outputs = [net for pin, net in pins.items() if library["pins"].get(pin) == "output"]
            reached = []
            for net in outputs:
                for load_cell, load_name, load_pin in loads.get(net, []):
                    reached.append(load_name)
            clocked[name] = reached

    # Trace from the pin through combinational cells
    endpoints = []
    seen = set()
    pending = [PIN]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        pending.extend(aliases.get(net, []))
        for cell, name, pin in loads.get(net, []):
            library = cells.get(cell)
            if library is None or library["sequential"]:
                endpoints.append((name, cell, pin))
            else:
                pending.extend(drivers.get(name, []))
    if not endpoints:
        fail(f"{PIN} reaches no register")

    bad = []
    for name, cell, pin in endpoints:
        targets = [name] + clocked.get(name, [])
        for target in targets:
            if target.startswith(CROSSING_PREFIXES):
                bad.append(f"{name}/{pin} ({cell})" + ("" if target == name else f", which clocks {target}"))
                break
    synchronizer = [name for name, cell, pin in endpoints if name.startswith(SYNCHRONIZER_PREFIX)]
    if not synchronizer:
        bad.append(f"{PIN} does not reach the synchronizer {SYNCHRONIZER_PREFIX}*")

    print(f"check_reset_paths: {PIN} reaches {len(endpoints)} register inputs, "
          f"{len(synchronizer)} of them in the synchronizer")
    if bad:
        for line in sorted(set(bad))[:40]:
            print(f"  crossing register: {line}")
        fail(f"{len(set(bad))} crossing register inputs take {PIN} other than through the synchronizer")
    print("check_reset_paths: PASS")


if __name__ == "__main__":
    main()
