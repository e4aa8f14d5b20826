# ----------------------------------------------------------------------------
# spare_table.py  Cluster table of a spare map for the integration notes
# ----------------------------------------------------------------------------

# Usage: python3 scripts/spare_table.py build/LEVEL/4_3_lock.spares
import collections
import sys

ROW_HEIGHT = 0.27
FLOPS = ("SDFH", "DFFASR")

# Widths (um) of the gates and ties, which abut in one row
WIDTHS = {"TIELO": 0.162, "TIEHI": 0.162, "INVx2": 0.216, "BUFx2": 0.27, "NAND2x1": 0.324,
          "NOR2x1": 0.324, "AOI21x1": 0.432, "OAI21x1": 0.432, "XOR2x1": 0.648, "XNOR2x1": 0.648}

rows = [line.split() for line in open(sys.argv[1]).read().splitlines()[1:] if line.strip()]
clusters = collections.defaultdict(list)
for row in rows:
    clusters[int(row[0])].append(row)

print("=======  ==========  ==========  ========================================")
print("Cluster  Center x    Center y    Flops (clock)")
print("=======  ==========  ==========  ========================================")
for number in sorted(clusters):
    gates = [row for row in clusters[number] if not row[2].startswith(FLOPS)]
    flops = [row for row in clusters[number] if row[2].startswith(FLOPS)]
    left = min(float(row[3]) for row in gates)
    last = max(gates, key=lambda row: float(row[3]))
    right = float(last[3]) + next(width for name, width in WIDTHS.items() if last[2].startswith(name))
    bottom = float(gates[0][4])
    kinds = []
    for row in flops:
        clock = row[1].rsplit("_", 1)[1]
        kinds.append(("reset flop" if "reset_flop" in row[1] else "scan flop") + " (%s)" % clock)
    print("%-7d  %10.3f  %10.3f  %s" % (number, (left + right) / 2, bottom + ROW_HEIGHT, ", ".join(kinds)))
print("=======  ==========  ==========  ========================================")
