"""Summary of the table that flow/rop_top/arrivals.tcl writes: spread of the top's clk
registers and the earliest and latest clock gates."""
import collections
import statistics
import sys

rows = []
with open(sys.argv[1]) as table:
    for line in table:
        fields = line.split(None, 5)
        rows.append((float(fields[0]), fields[1], float(fields[3]), float(fields[4])))
if not rows:
    sys.exit("no register in " + sys.argv[1])
arrivals = sorted(row[0] for row in rows)
print("registers %d, arrival min %.1f, median %.1f, max %.1f, spread %.1f ps"
      % (len(arrivals), arrivals[0], statistics.median(arrivals), arrivals[-1], arrivals[-1] - arrivals[0]))
gates = collections.defaultdict(list)
for row in rows:
    gates[row[1]].append(row)
order = sorted(gates, key=lambda gate: statistics.mean(row[0] for row in gates[gate]))
for gate in order[:5] + order[-5:]:
    values = [row[0] for row in gates[gate]]
    print("%-60s %4d registers %6.1f to %6.1f ps, x %.0f to %.0f um"
          % (gate, len(values), min(values), max(values),
             min(row[2] for row in gates[gate]), max(row[2] for row in gates[gate])))
