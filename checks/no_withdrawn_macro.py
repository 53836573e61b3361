#!/usr/bin/env python3
"""Fails if a macro list, netlist or DEF names the withdrawn SRAM shape.

usage: no_withdrawn_macro.py FILE...

A missing or empty file fails too. To see it fail, give it a copy of the macro list
with fakeram_256x128 appended.
"""
import sys

WITHDRAWN = "fakeram_256x128"

failed = False
for path in sys.argv[1:]:
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL {path}: {error.strerror}")
        failed = True
        continue
    if not text.strip():
        print(f"FAIL {path}: empty")
        failed = True
        continue
    hits = [number for number, line in enumerate(text.splitlines(), 1) if WITHDRAWN in line]
    if hits:
        print(f"FAIL {path}: names {WITHDRAWN} on line {hits[0]} ({len(hits)} lines)")
        failed = True
    else:
        print(f"ok   {path}")
if len(sys.argv) < 2:
    print("FAIL no file given")
    failed = True
sys.exit(1 if failed else 0)
