# ----------------------------------------------------------------------------
# spoil_swaps.py  Swap list with one cell on the worst path added
# ----------------------------------------------------------------------------

# Usage: python3 scripts/spoil_swaps.py SWAPS STA_TSV DEF BAD_SWAPS
# STA_TSV is sign-off's table of slacks at SS. The start flop of its worst
# setup path is added as if recovery had swapped it, so the recovery check
# must find it below the reserve.
import re
import sys

swaps, table, def_file, bad = sys.argv[1:5]

worst = None
for line in open(table):
    fields = line.rstrip("\n").split("\t")
    if fields[:3] == ["slack", "max", "setup"]:
        slack = float(fields[4])
        if worst is None or slack < worst[0]:
            worst = (slack, fields[6])
if worst is None:
    sys.exit("spoil_swaps: no setup slack in " + table)
instance = worst[1].rsplit("/", 1)[0]
escaped = re.sub(r"([\[\]])", r"\\\1", instance)

master = None
for line in open(def_file):
    match = re.match(r"\s*- (\S+) (\S+)", line)
    if match and match.group(1) == escaped:
        master = match.group(2)
        break
if master is None:
    sys.exit("spoil_swaps: no %s in %s" % (escaped, def_file))

text = open(swaps).read().rstrip("\n")
text += "\n%-60s %-26s %-26s %8.1f\n" % (escaped, master, master, worst[0] * 1000)
open(bad, "w").write(text)
print("spoil_swaps: %s (%s, %.1f ps at sign-off) added to %s" % (escaped, master, worst[0] * 1000, bad))
