#!/usr/bin/env python3
"""Fails if a macro list, netlist, layout or hand-off view names the withdrawn SRAM shape.

usage: no_withdrawn_macro.py FILE...

Files are searched as bytes, so a GDS is read as well as a text view. A missing or empty
file fails too. To see it fail, give it a copy of the macro list with fakeram_256x128
appended (make view-faults does so with a copy of the LEF abstract).
"""
import sys

WITHDRAWN = b"fakeram_256x128"

failed = False
for path in sys.argv[1:]:
    try:
        with open(path, "rb") as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL {path}: {error.strerror}")
        failed = True
        continue
    if not text.strip():
        print(f"FAIL {path}: empty")
        failed = True
        continue
    hits = text.count(WITHDRAWN)
    if hits:
        line = text[:text.index(WITHDRAWN)].count(b"\n") + 1
        print(f"FAIL {path}: names {WITHDRAWN.decode()} {hits} times, first on line {line}")
        failed = True
    else:
        print(f"ok   {path}")
if len(sys.argv) < 2:
    print("FAIL no file given")
    failed = True
sys.exit(1 if failed else 0)
