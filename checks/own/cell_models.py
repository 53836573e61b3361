#!/usr/bin/env python3
"""Write the kit's cell models under the names of the L and SL flavours.

The ASAP7 platform ships Verilog for the RVT cells only. The LVT and SLVT cells have
the same functions, so their models are the RVT ones renamed. The result goes into the
build folder and is never committed.
"""
import re
import sys
from pathlib import Path

SOURCES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_models.py KIT_VERILOG_STDCELL_DIR OUTPUT")
    kit = Path(sys.argv[1])
    output = Path(sys.argv[2])

    files = []
    for group in SOURCES:
        found = sorted(kit.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            sys.exit(f"cell_models: expected one {group} model file in {kit}, found {len(found)}")
        files.append(found[0])
    empty = kit / "empty.v"
    if not empty.is_file():
        sys.exit(f"cell_models: {empty} is missing")
    files.append(empty)

    text = "".join(path.read_text() + "\n" for path in files)
    names = set(re.findall(r"^\s*module\s+(\w+_ASAP7_75t_R)\b", text, re.M))
    if len(names) < 150:
        sys.exit(f"cell_models: only {len(names)} cell modules found in {kit}")

    # The primitives are guarded by `ifdef, so the second copy adds none.
    parts = [f"// Generated from {kit} by checks/own/cell_models.py\n"]
    for flavour in ("L", "SL"):
        parts.append(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text))
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("".join(parts))
    print(f"cell_models: {len(names)} cells in L and SL flavours written to {output}")


if __name__ == "__main__":
    main()
