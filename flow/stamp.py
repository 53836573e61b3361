#!/usr/bin/env python3
"""Checksums of a stage's inputs, written to STAMP only when they change.

usage: stamp.py STAMP [-s SETTING]... FILE...
"""
import hashlib
import os
import sys

args = sys.argv[1:]
stamp = args.pop(0)
lines = []
while args:
    word = args.pop(0)
    if word == "-s":
        lines.append("setting " + args.pop(0))
        continue
    if not os.path.isfile(word):
        sys.exit(f"stamp: {word} is missing")
    with open(word, "rb") as handle:
        lines.append(hashlib.sha256(handle.read()).hexdigest() + "  " + word)
text = "\n".join(lines) + "\n"

old = None
if os.path.exists(stamp):
    with open(stamp) as handle:
        old = handle.read()
if text != old:
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(stamp + ".tmp", stamp)
