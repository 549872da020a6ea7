# ----------------------------------------------------------------------
# slice_scan.py               Scan flop swap and chain stitching
# ----------------------------------------------------------------------

import re
import sys

import odb
from openroad import Design, Tech

step, in_db, out_db = sys.argv[1], sys.argv[2], sys.argv[3]

tech = Tech()
design = Design(tech)
design.readDb(in_db)
db = tech.getDB()
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

CHAINS = 8
MESH_PORTS = ("req_", "wdat_", "rdat_", "miss_", "fill_", "wb_")
# Height of a serpentine band within a clock section, in um
SCAN_BAND = 10.0
# Distance from a scan pin within which a chain's end register may stand, in um
SCAN_END_REACH = 100.0


def bank_pin(index, pin):
    for inst in block.getInsts():
        if inst.getMaster().getName() != "llc_bank":
            continue
        if int(re.findall(r"\d+", inst.getName())[-1]) == index:
            return inst.findITerm(pin)
    sys.exit(f"no bank {index}")


def net_of(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm else None


# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# Synthesis maps every register to DFFHQN, which has no scan input. Each
# one becomes the SDFH of the same drive and threshold, with its enable
# on the bank's scan_en net and its scan input left for the stitch.
def swap():
    scan_enable = bank_pin(0, "scan_en").getNet()
    swapped = 0
    for inst in list(block.getInsts()):
        name = inst.getMaster().getName()
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", name)
        if not match:
            continue
        master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        if master is None:
            sys.exit(f"no scan twin for {name}")
        nets = {pin: net_of(inst, pin) for pin in ("CLK", "D", "QN")}
        instance_name = inst.getName()
        location = inst.getLocation()
        status = inst.getPlacementStatus()
        odb.dbInst_destroy(inst)
        scan_flop = odb.dbInst_create(block, master, instance_name)
        for pin, net in nets.items():
            if net is not None:
                scan_flop.findITerm(pin).connect(net)
        scan_flop.findITerm("SE").connect(scan_enable)
        if status != "NONE":
            scan_flop.setLocation(*location)
            scan_flop.setPlacementStatus(status)
        swapped += 1
    print(f"swapped {swapped} registers to scan flops")


# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

def clock_root(inst):
    # Port that clocks a register, traced back through buffers and gates
    net = net_of(inst, "CLK")
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None:
            return None
        master = driver.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A"
        net = net_of(driver, pin)
    return None


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV", "HB"))


def port_registers():
    # Registers joined to a mesh port through buffers and inverters alone
    found = set()
    for bterm in block.getBTerms():
        if not bterm.getName().startswith(MESH_PORTS) or bterm.getNet() is None:
            continue
        inward = bterm.getIoType() == "INPUT"
        frontier = [bterm.getNet()]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            for iterm in net.getITerms():
                if inward != iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if inst.getMaster().isSequential():
                    found.add(inst.getName())
                elif is_buffer(inst):
                    pins = [pin for pin in inst.getITerms() if pin.getNet() is not None
                            and (pin.isOutputSignal() if inward else pin.isInputSignal())]
                    frontier += [pin.getNet() for pin in pins]
    return found


def bank_columns():
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "llc_bank"]
    lower = [inst for inst in banks if centre(inst)[1] < block.getDieArea().yMax() / 2]
    return sorted(centre(inst)[0] for inst in lower)


def clock_sections(cells):
    # Port section and one section for each bank column, west to east
    ports = port_registers()
    columns = bank_columns()
    by_column = [[] for _ in columns]
    port_cells = []
    for inst in cells:
        if inst.getName() in ports:
            port_cells.append(inst)
            continue
        x = centre(inst)[0]
        nearest = min(range(len(columns)), key=lambda index: abs(columns[index] - x))
        by_column[nearest].append(inst)
    half = len(columns) // 2
    named = [(f"column {index}", by_column[index]) for index in range(len(columns))]
    return named[:half] + [("ports", port_cells)] + named[half:]


def serpentine(cells, band=SCAN_BAND):
    # Bands of SCAN_BAND um along y, run east and west in turn
    if not cells:
        return []
    rows = {}
    for inst in cells:
        rows.setdefault(int(centre(inst)[1] // (band * dbu)), []).append(inst)
    order = []
    for count, key in enumerate(sorted(rows, reverse=True)):
        order += sorted(rows[key], key=lambda inst: centre(inst)[0], reverse=bool(count % 2))
    return order


def nearest_order(cells, start):
    # Greedy path from a point through every cell
    remaining = list(cells)
    order = []
    x, y = start
    while remaining:
        index = min(range(len(remaining)),
                    key=lambda i: abs(centre(remaining[i])[0] - x) + abs(centre(remaining[i])[1] - y))
        cell = remaining.pop(index)
        order.append(cell)
        x, y = centre(cell)
    return order


def pair_synchronizers(segments):
    # Each first stage is followed by its own second stage, so that no
    # segment ends on a first stage and its output keeps one flop load.
    stages = {}
    for segment in segments:
        for inst in segment:
            match = re.match(r"(.*)\.(meta|q)\$", inst.getName())
            if match:
                stages.setdefault(match.group(1), {})[match.group(2)] = inst
    seconds = {pair["q"]: pair["meta"] for pair in stages.values() if len(pair) == 2}
    firsts = {meta: q for q, meta in seconds.items()}
    paired = []
    for segment in segments:
        ordered = []
        for inst in segment:
            if inst in seconds:
                continue
            ordered.append(inst)
            if inst in firsts:
                ordered.append(firsts[inst])
        paired.append(ordered)
    unpaired = [name for name, pair in stages.items() if len(pair) != 2]
    if unpaired:
        sys.exit(f"synchronizers without both stages among the scan flops: {unpaired}")
    return paired


def pin_point(iterm_or_bterm):
    box = iterm_or_bterm.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def distance(inst, point):
    x, y = centre(inst)
    return abs(x - point[0]) + abs(y - point[1])


def chain_ends(segments, west, opens_with_ahb):
    # Chain heads and tails
    # All scan pins stand on the west edge, and every chain leaves the top
    # into bank 0 at the west end, while the stitch by section puts most
    # chains' registers far east along the spine. The port path from
    # scan_in and the path into bank 0 then carry the whole distance in
    # their share of the cycle (run r21, tree stage: scan_in[5] through
    # nine repeaters, 565 ps, to u_return.wb_data[266], -86.8 ps). A chain
    # whose first or last register stands more than SCAN_END_REACH from its
    # pin takes a register of the westmost section nearest that pin as its
    # head or tail, so that the long hop runs between two registers, which
    # have the whole cycle. No synchronizer stage is moved.
    taken = set()
    free = [inst for inst in west if not re.search(r"\.(meta|q)\$", inst.getName())]

    def nearest(point):
        best = min((inst for inst in free if inst.getName() not in taken),
                   key=lambda inst: distance(inst, point))
        taken.add(best.getName())
        return best

    heads, tails = {}, {}
    for chain in range(CHAINS):
        if not segments[chain]:
            continue
        pin = pin_point(block.findBTerm(f"scan_in[{chain}]"))
        if not (chain == CHAINS - 1 and opens_with_ahb) and \
                distance(segments[chain][0], pin) > SCAN_END_REACH * dbu:
            heads[chain] = nearest(pin)
        into_bank = pin_point(bank_pin(0, f"scan_in[{chain}]"))
        if distance(segments[chain][-1], into_bank) > SCAN_END_REACH * dbu:
            tails[chain] = nearest(into_bank)
    moved = {inst.getName() for inst in list(heads.values()) + list(tails.values())}
    ended = []
    for chain in range(CHAINS):
        cells = [inst for inst in segments[chain] if inst.getName() not in moved]
        if chain in heads:
            cells.insert(0, heads[chain])
        if chain in tails:
            cells.append(tails[chain])
        ended.append(cells)
    print(f"chain ends: heads for chains {sorted(heads)}, tails for chains {sorted(tails)}")
    return ended


def stitch():
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    domains = {}
    for inst in flops:
        domains.setdefault(clock_root(inst), []).append(inst)
    print("scan flops by clock: " + ", ".join(f"{key} {len(value)}" for key, value in domains.items()))
    if set(domains) - {"clk", "hclk"}:
        sys.exit(f"scan flops on unexpected clocks: {sorted(set(domains) - {'clk', 'hclk'})}")
    mesh = domains.get("clk", [])
    ahb = domains.get("hclk", [])

    # Chains by clock section
    # The clock tree stage hangs the mesh port registers on one section of
    # their own and every other top register on the bank column nearest to
    # it in x. A shift path between sections carries their skew as hold
    # (run r18: -29.7 ps at FF), so the sections are stitched one after
    # another from west to east, the port section between the middle
    # columns, and the register list is cut into the chains' shares.
    # Within a section the registers run in a serpentine of bands along x,
    # so every hop joins neighbours.
    sections = clock_sections(mesh)
    order = []
    for name, cells in sections:
        order += serpentine(cells)
        print(f"section {name}: {len(cells)} registers")

    total = len(mesh) + len(ahb)
    share = [total // CHAINS + (1 if i < total % CHAINS else 0) for i in range(CHAINS)]
    share[CHAINS - 1] -= min(len(ahb), share[CHAINS - 1])

    # The hclk registers stand at the west end, so the chain that opens
    # with them takes the westmost share.
    segments = [None] * CHAINS
    start = 0
    for chain in [CHAINS - 1] + list(range(CHAINS - 1)):
        segments[chain] = order[start:start + share[chain]]
        start += share[chain]
    segments[CHAINS - 1] += order[start:]
    segments = pair_synchronizers(segments)
    segments = chain_ends(segments, sections[0][1], bool(ahb))

    lockup_master = db.findMaster("DLLx1_ASAP7_75t_L")
    for chain in range(CHAINS):
        scan_input = block.findBTerm(f"scan_in[{chain}]").getNet()
        target = bank_pin(0, f"scan_in[{chain}]")
        if target.getNet() is not None and target.getNet() != scan_input:
            # Buffered port: follow the buffer to the bank
            scan_input = target.getNet()
        previous = scan_input
        cells = []
        if chain == CHAINS - 1 and ahb:
            pin_box = block.findBTerm(f"scan_in[{chain}]").getBBox()
            cells = pair_synchronizers([nearest_order(ahb, (pin_box.xMin(), pin_box.yMin()))])[0]
        for inst in cells + segments[chain]:
            if cells and inst is segments[chain][0]:
                # Lockup latch on hclk, open while hclk is low, so the mesh
                # registers take the last AHB bit half a cycle late.
                latch = odb.dbInst_create(block, lockup_master, f"scan_lockup_{chain}")
                latch.findITerm("D").connect(previous)
                latch.findITerm("CLK").connect(net_of(cells[-1], "CLK"))
                lockup_net = odb.dbNet_create(block, f"scan_lockup_{chain}_q")
                latch.findITerm("Q").connect(lockup_net)
                x, y = centre(cells[-1])
                latch.setLocation(int(x), int(y))
                latch.setPlacementStatus("PLACED")
                previous = lockup_net
            inst.findITerm("SI").connect(previous)
            previous = net_of(inst, "QN")
            if previous is None:
                previous = odb.dbNet_create(block, f"{inst.getName()}_scan_qn")
                inst.findITerm("QN").connect(previous)
        target.disconnect()
        target.connect(previous)
        print(f"chain {chain}: {len(cells)} hclk and {len(segments[chain])} clk registers, "
              f"then banks 0 to 7")

    unstitched = [inst for inst in flops if inst.findITerm("SI").getNet() is None]
    if unstitched:
        sys.exit(f"{len(unstitched)} scan flops left without a scan input")

    # Segment ends
    # The flop that hands a chain to bank 0 must not be a first stage.
    for chain in range(CHAINS):
        source = driver_of(bank_pin(0, f"scan_in[{chain}]").getNet())
        if source is not None and ".meta$" in source.getName():
            sys.exit(f"chain {chain} leaves the top on synchronizer stage {source.getName()}")


if step == "swap":
    swap()
elif step == "stitch":
    stitch()
else:
    sys.exit(f"unknown step {step}")

design.writeDb(out_db)
