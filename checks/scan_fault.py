#!/usr/bin/env python3
"""Copy of a placed DEF with one scan link cut, or with two flops of a chain swapped.

usage: scan_fault.py cut DEF CHAINS CHAIN POSITION OUT
       scan_fault.py swap DEF CHAINS CHAIN POSITION POSITION OUT

CHAINS is the stitching list of global placement. A cut takes the SI pin of the flop at
POSITION off its net. A swap exchanges the SI connections of the two flops.
"""
import sys

args = sys.argv[1:]
if len(args) < 6 or (args[0], len(args)) not in (("cut", 6), ("swap", 7)):
    sys.exit(__doc__)
mode, def_path, chain_path, chain = args[:4]
positions = [int(position) for position in args[4:-1]]
out_path = args[-1]

members = {}
with open(chain_path) as handle:
    next(handle)
    for line in handle:
        number, position, clock, name = line.rstrip("\n").split("\t")
        if number == chain:
            members[int(position)] = name
missing = [position for position in positions if position not in members]
if missing:
    sys.exit(f"scan_fault: chain {chain} has no flop at {missing} in {chain_path}")

with open(def_path) as handle:
    text = handle.read()
nets = text.find("\nNETS ")
if nets < 0:
    sys.exit(f"scan_fault: no NETS section in {def_path}")
head, body = text[:nets], text[nets:]

pins = [f"( {members[position]} SI )" for position in positions]
for pin in pins:
    count = body.count(pin)
    if count != 1:
        sys.exit(f"scan_fault: {pin} is in the NETS of {def_path} {count} times")

if mode == "cut":
    body = body.replace(pins[0], "")
else:
    body = body.replace(pins[0], "\0").replace(pins[1], pins[0]).replace("\0", pins[1])

with open(out_path, "w") as handle:
    handle.write(head + body)
print(f"{out_path}: chain {chain}, {mode} at {', '.join(members[position] for position in positions)}")
