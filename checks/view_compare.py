#!/usr/bin/env python3
"""Compares the slacks that the view checks wrote, and fails above a tolerance in ps.

usage: view_compare.py sdc TOLERANCE REPORT MODE:CORNER:SOURCE:VIEW...
       view_compare.py liberty OPTIMISTIC:PESSIMISTIC REPORT CORNER:FLAT:MODEL...

sdc holds every port path end under the view SDC to its slack under the source SDC.
liberty holds each port's slack through the Liberty model to its flat slack; the model
may show less slack than flat timing by more than it may show more.
A missing, empty or unparsed file fails, and so does an end found on one side only.
"""
import sys


class Unreadable(Exception):
    pass


def read(path, fields):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    values = {}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        words = line.split()
        try:
            if len(words) != fields:
                raise ValueError
            values[tuple(words[:-1])] = float(words[-1])
        except ValueError:
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
    if not values:
        raise Unreadable(f"{path}: empty")
    return values


def pair(first, second, name_first, name_second):
    missing = sorted(set(first) ^ set(second))
    if missing:
        side = name_first if missing[0] in first else name_second
        raise Unreadable(f"{len(missing)} ends found on one side only, such as {' '.join(missing[0])} ({side})")


def compare_sdc(tolerance, runs):
    lines = [f"View SDC against the source SDC, worst slack in ps; tolerance {tolerance} ps at every end", "",
             f"{'mode':6} {'corner':6} {'check':13} {'ends':>5} {'source':>9} {'view':>9} {'worst diff':>11}"]
    failed = False
    for run in runs:
        mode, corner, source_path, view_path = run.split(":")
        source = read(source_path, 3)
        view = read(view_path, 3)
        pair(source, view, "source", "view")
        for kind in ("input_setup", "input_hold", "output_setup", "output_hold"):
            ends = [key for key in source if key[0] == kind]
            if not ends:
                raise Unreadable(f"{source_path}: no {kind} end")
            worst_diff = max((view[key] - source[key] for key in ends), key=abs)
            lines.append(f"{mode:6} {corner:6} {kind:13} {len(ends):5} {min(source[key] for key in ends):9.2f} "
                         f"{min(view[key] for key in ends):9.2f} {worst_diff:11.2f}")
            if abs(worst_diff) > tolerance:
                failed = True
                key = max(ends, key=lambda key: abs(view[key] - source[key]))
                lines.append(f"FAIL {mode} {corner}: {key[1]} has {view[key]:.2f} ps under the view and "
                             f"{source[key]:.2f} ps under the source")
    return lines, failed


def compare_liberty(tolerance, runs):
    optimistic, pessimistic = tolerance
    lines = [f"Liberty model against flat timing, slack in ps; the model may be {optimistic} ps "
             f"optimistic and {pessimistic} ps pessimistic", "",
             f"{'corner':6} {'interface':9} {'port':16} {'check':6} {'flat':>9} {'model':>9} {'diff':>7}"]
    failed = False
    for run in runs:
        corner, flat_path, model_path = run.split(":")
        flat = read(flat_path, 4)
        model = read(model_path, 4)
        pair(flat, model, "flat", "model")
        for key in flat:
            interface, port, check = key
            diff = model[key] - flat[key]
            mark = "" if -pessimistic <= diff <= optimistic else "  FAIL"
            failed = failed or bool(mark)
            lines.append(f"{corner:6} {interface:9} {port:16} {check:6} {flat[key]:9.2f} {model[key]:9.2f} {diff:7.2f}{mark}")
    return lines, failed


def main():
    if len(sys.argv) < 5 or sys.argv[1] not in ("sdc", "liberty"):
        print(__doc__)
        return 2
    kind, report = sys.argv[1], sys.argv[3]
    if kind == "sdc":
        tolerance = float(sys.argv[2])
    else:
        tolerance = tuple(float(value) for value in sys.argv[2].split(":"))
    try:
        lines, failed = (compare_sdc if kind == "sdc" else compare_liberty)(tolerance, sys.argv[4:])
    except Unreadable as error:
        lines, failed = [f"FAIL {error}"], True
    lines.append(f"{'FAIL' if failed else 'ok  '} {kind} views within {sys.argv[2]} ps")
    text = "\n".join(lines) + "\n"
    with open(report, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
