#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write what the shift simulation expects.

usage: scan_chains.py NETLIST CHAIN_FILE CELL_MODELS OUTPUT_DIR

Writes OUTPUT_DIR/chains.txt (one line a chain) and OUTPUT_DIR/scan.args (plusargs of
the testbench). Exits 1 on a finding and 2 when an input can't be read.
"""
import csv
import sys
from pathlib import Path

from netlist import Netlist, NetlistError, output_pins, plain

CHAINS = 4
CLOCK_PORTS = ("core_clk", "cfg_clk")


def kind(master):
    if master.startswith(("BUF", "HB", "ASSIGN")):
        return "buffer"
    if master.startswith(("INV", "CKINV")):
        return "inverter"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("SDF"):
        return "scan"
    if master.startswith("DFF"):
        return "flop"
    return "other"


def read_chain_file(path):
    chains = {}
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != ["chain", "position", "clock", "instance"]:
        raise ValueError(f"{path}: header is not 'chain position clock instance'")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 4 or not row[0].isdigit() or not row[1].isdigit():
            raise ValueError(f"{path}:{number}: unreadable line {row}")
        chain, position, clock, name = int(row[0]), int(row[1]), row[2], plain(row[3])
        members = chains.setdefault(chain, {"clock": clock, "members": []})
        if position != len(members["members"]) or clock != members["clock"]:
            raise ValueError(f"{path}:{number}: position or clock out of order")
        members["members"].append(name)
    return chains


def clock_of(netlist, net):
    """The clock port behind a net, and whether the path inverts it."""
    inverted = False
    seen = set()
    while net not in netlist.ports:
        if net in seen or net not in netlist.driver:
            return None, inverted
        seen.add(net)
        cell, _ = netlist.driver[net]
        master, pins = netlist.cells[cell]
        if kind(master) in ("buffer", "inverter"):
            inverted ^= kind(master) == "inverter"
            net = pins.get("A")
        elif kind(master) == "gate":
            net = pins.get("CLK")
        else:
            return None, inverted
    return net, inverted


def next_stops(netlist, net):
    """Scan inputs and ports reached from a net through buffers and inverters, with the inverters passed."""
    stops = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inverters = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out[") and netlist.ports.get(net) == "output":
            stops.append(("port", net, inverters))
        for cell, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[cell]
            if kind(master) == "scan" and pin == "SI":
                stops.append(("flop", cell, inverters))
            elif kind(master) in ("buffer", "inverter") and pin == "A" and pins.get("Y"):
                queue.append((pins["Y"], inverters + (kind(master) == "inverter")))
    return stops


def trace(netlist, chain, limit):
    """Members of one chain from scan_in to scan_out, the inverters between them, and the first fault."""
    members = []
    inverters = 0
    net = f"scan_in[{chain}]"
    on_chain = set()
    while True:
        stops = [stop for stop in next_stops(netlist, net) if stop[1] != net]
        if not stops:
            return members, inverters, f"breaks after {members[-1] if members else f'scan_in[{chain}]'}: no scan input or scan_out follows"
        if len(stops) > 1:
            names = ", ".join(stop[1] for stop in stops[:3])
            return members, inverters, f"forks after {members[-1] if members else f'scan_in[{chain}]'} into {names}"
        stop_kind, name, passed = stops[0]
        inverters += passed
        if stop_kind == "port":
            if name != f"scan_out[{chain}]":
                return members, inverters, f"ends on {name}"
            return members, inverters, None
        if name in on_chain or len(members) > limit:
            return members, inverters, f"loops back to {name}"
        on_chain.add(name)
        members.append(name)
        net = netlist.cells[name][1].get("QN")
        if not net:
            return members, inverters, f"breaks at {name}: QN unconnected"


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: scan_chains.py NETLIST CHAIN_FILE CELL_MODELS OUTPUT_DIR")
    netlist_path, chain_path, models_path, output_dir = sys.argv[1:]
    output_dir = Path(output_dir)
    output_dir.mkdir(parents=True, exist_ok=True)

    try:
        netlist = Netlist(netlist_path, output_pins(models_path))
        planned = read_chain_file(chain_path)
    except (OSError, ValueError, NetlistError) as error:
        print(f"FAIL scan: {error}")
        sys.exit(2)

    findings = []
    if sorted(planned) != list(range(CHAINS)):
        findings.append(f"chain file lists chains {sorted(planned)}, not 0 to {CHAINS - 1}")
    for port in [f"scan_in[{chain}]" for chain in range(CHAINS)] + [f"scan_out[{chain}]" for chain in range(CHAINS)]:
        if port not in netlist.ports:
            findings.append(f"netlist has no port {port}")
    if findings:
        for finding in findings:
            print(f"FAIL scan: {finding}")
        sys.exit(1)

    scan_flops = {name for name, (master, _) in netlist.cells.items() if kind(master) == "scan"}
    on_any_chain = set()
    lines = []
    arguments = []
    for chain in range(CHAINS):
        expected_clock = planned[chain]["clock"]
        expected = planned[chain]["members"]
        members, inverters, fault = trace(netlist, chain, len(scan_flops))
        on_any_chain.update(members)
        if fault:
            findings.append(f"chain {chain} {fault} (position {len(members)})")
        if members != expected and not fault:
            first = next((index for index, pair in enumerate(zip(members, expected)) if pair[0] != pair[1]),
                         min(len(members), len(expected)))
            findings.append(f"chain {chain} holds {len(members)} flops, the chain file {len(expected)}; "
                            f"first difference at position {first}")

        # Clock of each flop on the traced chain
        others = {}
        for name in members:
            master, pins = netlist.cells[name]
            port, inverted = clock_of(netlist, pins.get("CLK", ""))
            label = ("~" if inverted else "") + (port or "no clock port")
            if label != expected_clock:
                others.setdefault(label, []).append(name)
            if master.startswith("SDFL"):
                others.setdefault(f"{expected_clock} falling edge", []).append(name)
        for label, names in others.items():
            findings.append(f"chain {chain} on {expected_clock} holds {len(names)} flops on {label}, first {names[0]}")

        # The flops invert, and so may the inverters that repair put between them
        invert = (len(expected) + inverters) % 2
        lines.append(f"{chain}\t{expected_clock}\t{len(expected)}\t{len(members)}\t{inverters}\t{invert}")
        arguments += [f"+length{chain}={len(expected)}", f"+invert{chain}={invert}"]

    # Spare flops are left off the chains on purpose; a change that takes one links it in
    spares = {name for name in scan_flops - on_any_chain if name.startswith("spare_")}
    left_over = sorted(scan_flops - on_any_chain - spares)
    print(f"scan: {len(spares)} spare flops off the chains")
    if left_over:
        findings.append(f"{len(left_over)} scan flops on no traced chain, first {left_over[0]}")

    with open(output_dir / "chains.txt", "w") as handle:
        handle.write("chain\tclock\tlength\ttraced\tinverters\tinverts\n")
        handle.write("\n".join(lines) + "\n")
    (output_dir / "scan.args").write_text("\n".join(arguments) + "\n")

    for line in lines:
        chain, clock, length, traced, inverters, invert = line.split("\t")
        print(f"scan: chain {chain} on {clock}: {length} flops planned, {traced} traced, "
              f"{inverters} inverters between them, scan_out {'inverted' if invert == '1' else 'true'}")
    for finding in findings:
        print(f"FAIL scan: {finding}")
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
