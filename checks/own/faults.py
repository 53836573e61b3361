#!/usr/bin/env python3
"""Plant one fault in a copy of a netlist or DEF, for the own checks to catch.

usage:
  faults.py cut-chain NETLIST CHAIN_FILE CHAIN POSITION OUTPUT
  faults.py reclock NETLIST CHAIN_FILE CHAIN POSITION CLOCK OUTPUT
  faults.py undriven NETLIST PORT CELL_MODELS OUTPUT
  faults.py uninitialised NETLIST PORT CELL_MODELS OUTPUT
  faults.py slvt NETLIST DEF MASTER OUTPUT_NETLIST OUTPUT_DEF
"""
import csv
import re
import sys
from pathlib import Path

from netlist import Netlist, output_pins, plain


def escaped(name):
    """The netlist's spelling of an instance or net name."""
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def instance_span(text, name):
    start = text.find(f" {escaped(name)}(")
    if start < 0:
        start = text.find(f" {escaped(name)} (")
    if start < 0:
        sys.exit(f"faults: instance {name} not found")
    return start, text.index(";", start)


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    body = text[start:end]
    changed, count = re.subn(rf"\.{pin}\s*\((?:\\\S+\s|[^()])*\)", f".{pin}({net})", body, count=1)
    if count != 1:
        sys.exit(f"faults: pin {pin} of {name} not found")
    return text[:start] + changed + text[end:]


def cut_chain(netlist_path, chain_path, chain, position, output):
    with open(chain_path, newline="") as handle:
        rows = [row for row in csv.reader(handle, delimiter="\t") if row[0] == chain]
    name = plain(rows[int(position)][3])
    text = reconnect(Path(netlist_path).read_text(), name, "SI", "1'b0")
    Path(output).write_text(text)
    print(f"faults: scan input of {name} (chain {chain}, position {position}) tied low")


def reclock(netlist_path, chain_path, chain, position, clock, output):
    with open(chain_path, newline="") as handle:
        rows = [row for row in csv.reader(handle, delimiter="\t") if row[0] == chain]
    name = plain(rows[int(position)][3])
    text = reconnect(Path(netlist_path).read_text(), name, "CLK", clock)
    Path(output).write_text(text)
    print(f"faults: {name} (chain {chain}, position {position}) clocked from {clock}")


def undriven(netlist_path, port, models_path, output):
    netlist = Netlist(netlist_path, output_pins(models_path))
    if port not in netlist.driver:
        sys.exit(f"faults: nothing drives {port}")
    cell, pin = netlist.driver[port]
    text = reconnect(Path(netlist_path).read_text(), cell, pin, "")
    Path(output).write_text(text)
    print(f"faults: pin {pin} of {cell} disconnected, so nothing drives {port}")


def uninitialised(netlist_path, port, models_path, output):
    netlist = Netlist(netlist_path, output_pins(models_path))
    net = port
    while True:
        cell, _ = netlist.driver[net]
        master, pins = netlist.cells[cell]
        if master.startswith("SDF"):
            break
        if not master.startswith(("BUF", "INV", "HB")):
            sys.exit(f"faults: {port} is driven through {master}, not from a register")
        net = pins["A"]
    # D from the flop's own QN makes it toggle, so an unknown start stays unknown
    text = reconnect(Path(netlist_path).read_text(), cell, "D", escaped(pins["QN"]))
    text = reconnect(text, cell, "SE", "1'b0")
    Path(output).write_text(text)
    print(f"faults: {cell}, the register behind {port}, loads its own output and no reset")


def slvt(netlist_path, def_path, master, output_netlist, output_def):
    flavoured = re.compile(rf"\b{re.escape(master)}_ASAP7_75t_L\b")
    for source, target in ((netlist_path, output_netlist), (def_path, output_def)):
        text, count = flavoured.subn(f"{master}_ASAP7_75t_SL", Path(source).read_text())
        if not count:
            sys.exit(f"faults: no {master}_ASAP7_75t_L in {source}")
        Path(target).write_text(text)
    print(f"faults: {count} {master} cells moved from LVT to SLVT")


COMMANDS = {"cut-chain": (cut_chain, 5), "reclock": (reclock, 6), "undriven": (undriven, 4),
            "uninitialised": (uninitialised, 4), "slvt": (slvt, 5)}

if __name__ == "__main__":
    if len(sys.argv) < 2 or sys.argv[1] not in COMMANDS or len(sys.argv) - 2 != COMMANDS[sys.argv[1]][1]:
        sys.exit(__doc__)
    COMMANDS[sys.argv[1]][0](*sys.argv[2:])
