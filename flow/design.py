#!/usr/bin/env python3
"""Print one field of design.json: top, files, inc, or a bench field such as bench.files."""
import json
import sys

path, field = sys.argv[1], sys.argv[2]
with open(path) as handle:
    value = json.load(handle)
for key in field.split("."):
    value = value.get(key) if isinstance(value, dict) else None
value = value or ""
print(value if isinstance(value, str) else " ".join(value))
