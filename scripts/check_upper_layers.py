#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_upper_layers.py  Grid and keep-out crossings kept by an ECO
# ----------------------------------------------------------------------------
"""Usage: check_upper_layers.py START.def FINAL.def KEEPOUT_UM

Compares the shapes on M6 and M7, and the vias that reach them, of two DEFs
of one die. Every supply net must be unchanged there, and so must every
signal net with shapes there: those with a point on M6 or M7 inside the
keep-out square of KEEPOUT_UM at the die's northwest corner are reported
apart.
"""

import re
import sys

UPPER = re.compile(r"\b(M6|M7)\b|VIA56|VIA67|via5_6|via6_7")


def read(path):
    supply = []
    signal = {}
    die = None
    unit = None
    section = None
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("SPECIALNETS"):
                section = "supply"
            elif line.startswith("NETS "):
                section = "signal"
            elif line.startswith("END SPECIALNETS") or line.startswith("END NETS"):
                section = None
            elif section == "supply":
                if UPPER.search(line):
                    supply.append(line.strip())
            elif section == "signal":
                text = line.strip()
                if text.startswith("- "):
                    name = text.split()[1]
                    lines = []
                lines.append(text)
                if text.endswith(";"):
                    shapes = []
                    for part in re.split(r"\+ ROUTED|\bNEW\b", " ".join(lines))[1:]:
                        part = part.strip().split(" +")[0].rstrip(" ;")
                        layer = part.split()[0] if part else ""
                        if layer in ("M6", "M7") or UPPER.search(part):
                            shapes.append(part)
                    if shapes:
                        signal[name] = shapes
    if die is None or unit is None:
        raise SystemExit("FAIL %s has no DIEAREA or UNITS" % path)
    return supply, signal, die, unit


def in_keepout(shapes, die, unit, size):
    left = die[0]
    top = die[3]
    for shape in shapes:
        for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+|\*)", shape):
            if y == "*":
                continue
            if int(x) <= left + size * unit and int(y) >= top - size * unit:
                return True
    return False


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    start_path, final_path, size = sys.argv[1], sys.argv[2], float(sys.argv[3])
    start_supply, start_signal, die, unit = read(start_path)
    final_supply, final_signal, final_die, _ = read(final_path)
    failed = False
    if die != final_die:
        print("FAIL die %s against %s" % (final_die, die))
        failed = True
    if not start_supply:
        print("FAIL %s has no supply shape on M6 or M7" % start_path)
        failed = True
    if start_supply != final_supply:
        changed = len(set(start_supply) ^ set(final_supply))
        print("FAIL supply shapes on M6 and M7: %d of %d lines differ" % (changed, len(start_supply)))
        failed = True
    else:
        print("upper-layers grid: %d supply lines on M6 and M7 unchanged" % len(start_supply))

    crossing = sorted(name for name, shapes in start_signal.items() if in_keepout(shapes, die, unit, size))
    crossing += sorted(name for name, shapes in final_signal.items()
                       if in_keepout(shapes, die, unit, size) and name not in start_signal)
    moved = [name for name in crossing if start_signal.get(name) != final_signal.get(name)]
    if moved:
        print("FAIL keep-out crossings on M6 and M7 changed: %s" % ", ".join(moved[:10]))
        failed = True
    else:
        print("upper-layers keep-out: %d signal nets cross on M6 and M7, unchanged" % len(crossing))

    other = [name for name in set(start_signal) | set(final_signal)
             if start_signal.get(name) != final_signal.get(name) and name not in crossing]
    if other:
        print("FAIL signal nets on M6 and M7 changed: %d of %d, such as %s" %
              (len(other), len(set(start_signal) | set(final_signal)), ", ".join(sorted(other)[:10])))
        failed = True
    else:
        print("upper-layers other: %d signal nets with M6 or M7 shapes, unchanged" %
              len(set(start_signal) | set(final_signal)))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
