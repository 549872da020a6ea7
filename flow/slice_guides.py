# ----------------------------------------------------------------------
# slice_guides.py             Mesh channel cells placed below their pins
# ----------------------------------------------------------------------

import bisect
import sys

import odb
from openroad import Design, Tech

in_db, out_db = sys.argv[1], sys.argv[2]

tech = Tech()
design = Design(tech)
design.readDb(in_db)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def um(value):
    return int(round(value * dbu))


channels = ["req_", "wdat_", "rdat_", "miss_", "fill_", "wb_"]

# Cells take this share of the row length in their channel band, which
# leaves room beside them for the storage and logic that they feed. At
# half the row length the rdat_, miss_ and fill_ bands stood 20 rows deep
# against the spine top, where the upper banks' own pins also enter, and
# global route of run r21 overflowed there: 118 of 188 overflowing gcells
# at x = 550 to 600 um just inside the banks' edges (no horizontal
# capacity) and 62 in the spine's top gcell row beside them, all
# horizontal. A third spreads each band over about 30 rows.
fill = 0.33


def is_register(inst):
    return inst.getMaster().isSequential()


def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith(("BUF", "INV", "HB"))


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def loads(net):
    return [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()]


def input_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getNet() is not None]


def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None]


def port_cells(bterm, depth=3):
    # Port buffer, inverters and the port register of one pin, pin first
    found = []
    frontier = [bterm.getNet()] if bterm.getNet() else []
    for _ in range(depth):
        following = []
        for net in frontier:
            if bterm.getIoType() == "INPUT":
                reached = loads(net)
            else:
                reached = [driver(net)] if driver(net) else []
            for inst in reached:
                if inst.getMaster().isBlock() or inst in found:
                    continue
                if not (is_buffer(inst) or is_register(inst)):
                    continue
                found.append(inst)
                if is_buffer(inst):
                    following += output_nets(inst) if bterm.getIoType() == "INPUT" else input_nets(inst)
        frontier = following
    return found


# ----------------------------------------------------------------------
# Rows of the spine, north side first
# ----------------------------------------------------------------------

banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "llc_bank"]
spine_bottom = max(inst.getBBox().yMax() for inst in banks
                   if inst.getBBox().yMax() < die.yMax() // 2)
spine_top = min(inst.getBBox().yMin() for inst in banks
                if inst.getBBox().yMin() > die.yMax() // 2)
rows = sorted((row for row in block.getRows()
               if row.getBBox().yMin() >= spine_bottom and row.getBBox().yMax() <= spine_top),
              key=lambda row: -row.getBBox().yMin())
site_width = rows[0].getSite().getWidth()

# Taps and end caps already hold their sites.
taken = {row.getName(): [] for row in rows}
row_of = {row.getBBox().yMin(): row for row in rows}
for inst in block.getInsts():
    if inst.isFixed() and not inst.getMaster().isBlock():
        box = inst.getBBox()
        row = row_of.get(box.yMin())
        if row is not None:
            taken[row.getName()].append((box.xMin(), box.xMax()))
for spans in taken.values():
    spans.sort()


def snap(x, row):
    origin = row.getBBox().xMin()
    return origin + -(-(x - origin) // site_width) * site_width


# ----------------------------------------------------------------------
# Channel bands
# ----------------------------------------------------------------------

pin_x = {}
for bterm in block.getBTerms():
    box = bterm.getBBox()
    pin_x[bterm.getName()] = (box.xMin() + box.xMax()) // 2

extents = {}
for prefix in channels:
    xs = [x for name, x in pin_x.items() if name.startswith(prefix)]
    extents[prefix] = (min(xs), max(xs))

# Neighbouring bands meet halfway between their pin groups.
bounds = [extents[channels[0]][0]]
for west, east in zip(channels, channels[1:]):
    bounds.append((extents[west][1] + extents[east][0]) // 2)
bounds.append(extents[channels[-1]][1])

# A cell shared by two channels stays with the first.
#
# Each pin's cells stand right below it, its buffer first, each in the
# northmost row that has room within a few sites of the pin, so that the
# pin's wire comes straight down M7 and turns into the spine only a few
# tracks from its cells. A cell keeps a gap on its east side, so that the
# band stays half full.
reach = um(1.0)


def fits(row, x, width):
    # Intervals of a row are sorted and apart, so only the last one that
    # starts before the new cell's end can overlap it.
    spans = taken[row.getName()]
    end = x + int(width / fill)
    index = bisect.bisect_left(spans, (end, end))
    if index > 0 and spans[index - 1][1] > x:
        return False
    box = row.getBBox()
    return box.xMin() <= x and end <= box.xMax()


claimed = set()
for index, prefix in enumerate(channels):
    left, right = bounds[index], bounds[index + 1]
    names = sorted((name for name in pin_x if name.startswith(prefix)), key=pin_x.get)
    placed = 0
    deepest = 0
    for name in names:
        for inst in port_cells(block.findBTerm(name)):
            if inst.getName() in claimed:
                continue
            claimed.add(inst.getName())
            width = inst.getMaster().getWidth()
            spot = None
            for depth, row in enumerate(rows):
                centre = snap(pin_x[name] - width // 2, row)
                for shift in range(0, reach, site_width):
                    for x in (centre + shift, centre - shift):
                        if fits(row, x, width):
                            spot = (depth, row, x)
                            break
                    if spot:
                        break
                if spot:
                    break
            if spot is None:
                sys.exit(f"no room below pin {name} for {inst.getName()}")
            depth, row, x = spot
            inst.setOrient(row.getOrient())
            inst.setLocation(x, row.getBBox().yMin())
            inst.setPlacementStatus("FIRM")
            bisect.insort(taken[row.getName()], (x, x + int(width / fill)))
            placed += 1
            deepest = max(deepest, depth + 1)
    height = deepest * rows[0].getSite().getHeight()
    print(f"{prefix:6s} {placed:5d} cells  x {left / dbu:8.3f} to {right / dbu:8.3f} um  "
          f"{deepest:3d} rows ({height / dbu:5.2f} um) below the spine top")

design.writeDb(out_db)
