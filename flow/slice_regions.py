# ----------------------------------------------------------------------
# slice_regions.py            Spine regions from the data flow
# ----------------------------------------------------------------------

import os
import re
import sys

import odb
from openroad import Design, Tech

in_db, out_db = sys.argv[1], sys.argv[2]
chosen = os.environ.get("SLICE_REGIONS", "").split()

tech = Tech()
design = Design(tech)
design.readDb(in_db)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# Cells take this share of a region's rows
DENSITY = 0.25
# The port cells hold the spine's north rows, in um
PORT_ROWS = 8.0
# Narrowest region, in um. The global placer counts about 2,300 um2 of
# each region as fixed, whatever its size: the response regions at 10 and
# 20 um wide read negative utilization and the placement diverged
# (GPL-0307).
MIN_WIDTH = 60.0
# Fan-in levels of logic that may join their registers' region
CONE_DEPTH = 6

CENTRE_MODULES = ("u_ingress_queue.", "u_miss_table.", "u_issue.")


def um(value):
    return int(round(value * dbu))


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def is_free_logic(inst):
    master = inst.getMaster()
    return (not master.isBlock() and not master.isSequential()
            and inst.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED")
            and not master.getName().startswith(("TAPCELL", "ICG")))


# ----------------------------------------------------------------------
# Spine and bank columns
# ----------------------------------------------------------------------

banks = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == "llc_bank":
        banks[inst.getName()] = inst
lower = [inst for inst in banks.values() if inst.getBBox().yMax() < die.yMax() // 2]
upper = [inst for inst in banks.values() if inst.getBBox().yMin() > die.yMax() // 2]
spine_bottom = max(inst.getBBox().yMax() for inst in lower)
spine_top = min(inst.getBBox().yMin() for inst in upper)
columns = sorted((inst.getBBox().xMin() + inst.getBBox().xMax()) // 2 for inst in lower)
middle = (die.xMin() + die.xMax()) // 2
west_fork = (columns[0] + columns[1]) // 2
east_fork = (columns[2] + columns[3]) // 2
west_banks = {name for name, inst in banks.items()
              if (inst.getBBox().xMin() + inst.getBBox().xMax()) // 2 < middle}

# ----------------------------------------------------------------------
# Members
# ----------------------------------------------------------------------

# Centre: the ingress queue, the miss table, issue and the down-data
# register, with the hazard compare between queue and miss table. Their
# registers are found by name. Logic joins them where it drives only
# members, level by level back from the registers, so that shared logic
# stays free for the placer.
members = {"centre": [], "response_west": [], "response_east": []}
claimed = set()
for inst in block.getInsts():
    if inst.getMaster().isSequential() and inst.getName().startswith(CENTRE_MODULES):
        members["centre"].append(inst)
        claimed.add(inst.getName())


def drives_only_members(inst):
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        if iterm.getNet().getBTerms():
            return False
        for load in iterm.getNet().getITerms():
            if load.isInputSignal() and load.getInst().getName() not in claimed:
                return False
    return True


frontier = list(members["centre"])
for _ in range(CONE_DEPTH):
    following = []
    for inst in frontier:
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.getNet() is None:
                continue
            if iterm.getNet().getSigType() in ("CLOCK", "POWER", "GROUND"):
                continue
            source = driver(iterm.getNet())
            if source is None or source.getName() in claimed or not is_free_logic(source):
                continue
            if not drives_only_members(source):
                continue
            claimed.add(source.getName())
            members["centre"].append(source)
            following.append(source)
    frontier = following


# Response OR stages, after their regrouping by spine half: a gate whose
# bank inputs all come from one half stands beside that half's columns.
def bank_of(net):
    source = driver(net)
    if source is None or source.getName() not in banks:
        return None
    return source.getName()


for inst in block.getInsts():
    if inst.getName() in claimed or not re.match(r"OR\dx\d+_ASAP7", inst.getMaster().getName()):
        continue
    sources = [bank_of(iterm.getNet()) for iterm in inst.getITerms()
               if iterm.isInputSignal() and iterm.getNet() is not None]
    from_banks = [name for name in sources if name is not None]
    if not from_banks:
        continue
    if all(name in west_banks for name in from_banks):
        members["response_west"].append(inst)
    elif not any(name in west_banks for name in from_banks):
        members["response_east"].append(inst)
    else:
        continue
    claimed.add(inst.getName())

# ----------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------

# Each region spans the spine below the port rows, as wide as its cells
# need at DENSITY, and is centred on its x.
centres = {"centre": middle, "response_west": west_fork, "response_east": east_fork}
bottom = spine_bottom + um(1.08)
top = spine_top - um(PORT_ROWS)
for name, cells in members.items():
    if name not in chosen:
        continue
    if not cells:
        sys.exit(f"region {name} found no cells")
    area = sum(cell.getMaster().getWidth() * cell.getMaster().getHeight() for cell in cells)
    width = max(um(MIN_WIDTH), int(area / DENSITY / (top - bottom)))
    left = centres[name] - width // 2
    region = odb.dbRegion_create(block, name)
    region.setRegionType("INCLUSIVE")
    odb.dbBox_create(region, left, bottom, left + width, top)
    group = odb.dbGroup_create(region, name)
    for cell in cells:
        group.addInst(cell)
    print(f"{name:14s} {len(cells):6d} cells {area / dbu / dbu:9.1f} um2  "
          f"x {left / dbu:8.1f} to {(left + width) / dbu:8.1f} um, y {bottom / dbu:6.1f} to {top / dbu:6.1f} um")

design.writeDb(out_db)
