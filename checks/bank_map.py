#!/usr/bin/env python3
"""Holds the macro table of the bank map document to the final layout.

usage: bank_map.py LAYOUT.def BANK_MAP.rst

Every FIFO macro of the DEF must have one row with its instance, bank, half, location
and orientation, and every row must name a FIFO macro of the DEF. The document must also
stay within one page (WORD_LIMIT words). To see it fail, give it a copy of the document
with two orientations swapped (make view-faults).
"""
import re
import sys

WORD_LIMIT = 600
HALVES = {"lo": "63 to 0", "hi": "127 to 64"}


def layout_macros(path):
    macros = {}
    units = None
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and "fakeram" in line:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    raise ValueError(f"{path}: cannot read '{line.strip()}'")
                name, master, x, y, orientation = match.groups()
                name = name.replace("\\", "")
                found = re.fullmatch(r"u_fifo\.g_bank\[(\d)\]\.u_ram_(lo|hi)\.u_macro", name)
                if master != "fakeram_256x64" or not found:
                    continue
                macros[name] = (found.group(1), HALVES[found.group(2)],
                                f"{int(x) / units:.3f}, {int(y) / units:.3f}", orientation)
    if units is None or not macros:
        raise ValueError(f"{path}: no units or no FIFO macro found")
    return macros


def document_rows(path):
    with open(path) as handle:
        text = handle.read()
    lines = text.split("\n")
    rows = {}
    for index, line in enumerate(lines):
        if not re.match(r"=+( +=+)+$", line) or "Macro instance" not in lines[index + 1]:
            continue
        columns = [match.span() for match in re.finditer(r"=+", line)]
        position = index + 3
        while not re.match(r"=+( +=+)+$", lines[position]):
            cells = [lines[position][start:end if number < len(columns) - 1 else None].strip()
                     for number, (start, end) in enumerate(columns)]
            if len(cells) != 5 or not cells[2].startswith("``"):
                raise ValueError(f"{path}:{position + 1}: cannot read '{lines[position]}'")
            bank, half, name, location, orientation = cells
            rows[name.strip("`")] = (bank, half, location, orientation)
            position += 1
        break
    if not rows:
        raise ValueError(f"{path}: no macro table found")
    return rows, len(re.findall(r"\w+", text))


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    try:
        layout = layout_macros(sys.argv[1])
        rows, words = document_rows(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"FAIL bank map: {error}")
        return 1
    failures = 0
    for name in sorted(set(layout) | set(rows)):
        if name not in rows:
            print(f"FAIL {name} is in the layout and not in the document")
        elif name not in layout:
            print(f"FAIL {name} is in the document and not in the layout")
        elif rows[name] != layout[name]:
            print(f"FAIL {name}: the document gives {rows[name]}, the layout {layout[name]}")
        else:
            print(f"ok   {name}: bank {rows[name][0]}, bits {rows[name][1]}, at {rows[name][2]}, {rows[name][3]}")
            continue
        failures += 1
    if words > WORD_LIMIT:
        print(f"FAIL the document has {words} words, more than one page ({WORD_LIMIT})")
        failures += 1
    print(f"{'FAIL' if failures else 'ok  '} bank map: {len(layout)} macros in the layout, {failures} differences")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
