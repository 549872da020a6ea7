# ----------------------------------------------------------------------
# congestion_map.py           Overflow of a global route by area
# ----------------------------------------------------------------------

import collections
import re
import sys

report, bin_size = sys.argv[1], float(sys.argv[2]) if len(sys.argv) > 2 else 50.0

patterns = [
    ("kind", re.compile(r"^violation type: (\w+) congestion$")),
    ("nets", re.compile(r"^\s*srcs:(.*)$")),
    ("usage", re.compile(r"^\s*(?:congestion information|comment): capacity:(-?\d+) usage:(-?\d+) overflow:(-?\d+)$")),
    ("box", re.compile(r"^\s*bbox = \( *([-\d.e]+), *([-\d.e]+) *\) - \( *([-\d.e]+), *([-\d.e]+) *\) on Layer (\S+)$")),
]

# Every entry is four lines in this order; anything else stops the script
entries = []
with open(report) as stream:
    lines = [line.rstrip("\n") for line in stream if line.strip()]
if len(lines) % 4:
    sys.exit(f"{report}: {len(lines)} lines, not a whole number of entries")
for start in range(0, len(lines), 4):
    entry = {}
    for (key, pattern), line in zip(patterns, lines[start:start + 4]):
        match = pattern.match(line)
        if not match:
            sys.exit(f"{report}:{start + 1}: cannot read '{line}'")
        entry[key] = match.groups()
    entries.append(entry)

cells = collections.Counter()
overflow = collections.Counter()
blocked = collections.Counter()
kinds = collections.Counter()
nets = collections.Counter()
total = 0
for entry in entries:
    capacity, usage, over = (int(value) for value in entry["usage"])
    x0, y0, x1, y1 = (float(value) for value in entry["box"][:4])
    key = (int((x0 + x1) / 2 // bin_size), int((y0 + y1) / 2 // bin_size))
    cells[key] += 1
    overflow[key] += over
    blocked[key] += capacity == 0
    kinds[entry["kind"][0]] += 1
    total += over
    for name in entry["nets"][0].split():
        nets[re.sub(r"\[\d+\]", "", name.removeprefix("net:"))] += 1

print(f"{len(entries)} overflowing gcells, total overflow {total}, "
      + ", ".join(f"{kind.lower()} {count}" for kind, count in sorted(kinds.items())))
print(f"{'x (um)':>15s} {'y (um)':>15s} {'gcells':>7s} {'overflow':>9s} {'no capacity':>12s}")
for key, count in cells.most_common(15):
    x, y = key
    print(f"{x * bin_size:7.0f}-{(x + 1) * bin_size:<7.0f} {y * bin_size:7.0f}-{(y + 1) * bin_size:<7.0f} "
          f"{count:7d} {overflow[key]:9d} {blocked[key]:12d}")
if nets:
    print("nets by bus (gcells named):")
    for name, count in nets.most_common(15):
        print(f"{count:7d}  {name}")
