#!/usr/bin/env python3
"""Set NAME VALUE lines in a figures file, keeping the other lines in their order.

usage: figures.py FILE NAME VALUE [NAME VALUE ...]
"""
import sys
from pathlib import Path


def update(path, figures):
    path = Path(path)
    lines = path.read_text().splitlines() if path.exists() else []
    kept = [line for line in lines if line.split(" ", 1)[0] not in figures]
    kept += [f"{name} {value}" for name, value in figures.items()]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(kept) + "\n")


if __name__ == "__main__":
    words = sys.argv[2:]
    if len(sys.argv) < 4 or len(words) % 2:
        sys.exit("usage: figures.py FILE NAME VALUE [NAME VALUE ...]")
    update(sys.argv[1], dict(zip(words[0::2], words[1::2])))
