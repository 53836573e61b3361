#!/usr/bin/env python3
"""SLVT share of the standard cells in a placed or routed DEF, with its netlist as a cross-check.

usage: targets.py DEF NETLIST CELL_MODELS FIGURES [LIMIT_PCT]

A standard cell is a component whose master ends in _ASAP7_75t_L, _SL or _R, less the
tap, fill and decap cells; an SLVT cell is one whose master ends in _ASAP7_75t_SL.
Macros are counted apart. Exits 1 when the share is over the limit or the two files
disagree, and 2 when a file can't be read.
"""
import re
import sys
from pathlib import Path

from figures import update
from netlist import Netlist, NetlistError, output_pins

STANDARD = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def classify(master):
    match = STANDARD.match(master)
    if not match:
        return "macro" if master.startswith("fakeram") else None
    if match.group(1).startswith(PHYSICAL):
        return "physical"
    return "slvt" if match.group(2) == "SL" else "other"


def count(masters):
    counts = {"slvt": 0, "other": 0, "physical": 0, "macro": 0}
    for master in masters:
        group = classify(master)
        if group is None:
            raise ValueError(f"master {master} is neither a kit cell nor a macro")
        counts[group] += 1
    return counts


def def_masters(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    masters = []
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            raise ValueError(f"{path}: component not understood: {entry.strip()[:80]}")
        masters.append(match.group(2))
    if len(masters) != declared:
        raise ValueError(f"{path}: {len(masters)} components read, {declared} declared")
    return masters


def netlist_masters(path, models_path):
    cells = Netlist(path, output_pins(models_path)).cells.values()
    return [master for master, _ in cells if master != "ASSIGN"]


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit("usage: targets.py DEF NETLIST CELL_MODELS FIGURES [LIMIT_PCT]")
    def_path, netlist_path, models_path, figures_path = sys.argv[1:5]
    limit = float(sys.argv[5]) if len(sys.argv) == 6 else 32.0

    try:
        placed = count(def_masters(def_path))
        listed = count(netlist_masters(netlist_path, models_path))
    except (OSError, ValueError, NetlistError) as error:
        print(f"FAIL targets: {error}")
        sys.exit(2)

    standard = placed["slvt"] + placed["other"]
    if standard == 0:
        print(f"FAIL targets: {def_path} holds no standard cell")
        sys.exit(2)
    share = 100.0 * placed["slvt"] / standard
    update(figures_path, {
        "standard_cells": standard,
        "slvt_cells": placed["slvt"],
        "slvt_share_pct": f"{share:.2f}",
        "physical_cells": placed["physical"],
        "macros": placed["macro"],
    })

    failures = 0
    print(f"targets: {standard} standard cells, {placed['slvt']} of them SLVT ({share:.2f}%), "
          f"{placed['physical']} tap, fill and decap cells and {placed['macro']} macros left out")
    for group in ("slvt", "other", "macro"):
        if placed[group] != listed[group]:
            print(f"FAIL targets: the DEF holds {placed[group]} {group} cells, the netlist {listed[group]}")
            failures += 1
    if share > limit:
        print(f"FAIL targets: SLVT share {share:.2f}% is over {limit:g}%")
        failures += 1
    else:
        print(f"ok   targets: SLVT share {share:.2f}% within {limit:g}%")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
