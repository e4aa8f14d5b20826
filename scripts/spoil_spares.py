# ----------------------------------------------------------------------------
# spoil_spares.py  Routed DEF with one spare moved and one input untied
# ----------------------------------------------------------------------------

# Usage: python3 scripts/spoil_spares.py GOOD.def BAD.def
import re
import sys

good, bad = sys.argv[1], sys.argv[2]
text = open(good).read()

# Move the first spare NAND one site (54 nm) east.
placed = re.compile(r"(- (spare_\d+_nand2x1_\d+) \S+ \+ (?:FIXED|PLACED) \( )(\d+) (\d+ \))")
match = placed.search(text)
if not match:
    sys.exit("spoil_spares: no spare NAND in " + good)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
step = round(0.054 * units)
text = text[:match.start()] + match.group(1) + str(int(match.group(3)) + step) + " " + match.group(4) + text[match.end():]
moved = match.group(2)

# Take the first spare inverter's input off its tie net.
inverter = re.search(r"- (spare_\d+_invx2_\d+) ", text).group(1)
net = re.compile(r"(- spare_\d+_tie_low\b[^;]*?)\( %s A \)" % re.escape(inverter), re.S)
match = net.search(text)
if not match:
    sys.exit("spoil_spares: no tie of " + inverter)
text = text[:match.start()] + match.group(1) + text[match.end():]

open(bad, "w").write(text)
print("spoil_spares: %s moved by one site, %s/A untied, in %s" % (moved, inverter, bad))
