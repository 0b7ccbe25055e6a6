# ----------------------------------------------------------------------------
# floorplan.py : SRAM and pin placement of orlop_iecc
# ----------------------------------------------------------------------------
# Runs under `openroad -python`:
#   floorplan.py place FLOORPLAN_ODB OUT_ODB

import math
import re
import sys

import openroad

SITE        = 0.054
ROW         = 0.27

# Pockets and channels, um
POCKET      = 16.0    # between the two ways of a bank, pins facing
MIDDLE      = 12.0    # between the facing tag macros
BACK        = 2.0     # between macros standing back to back
STACK       = 2.0     # between macros stacked in a column
STAGING     = 12.0    # between the facing staging columns
NORTH_BAND  = 0.08    # of the core height, kept for the fabric registers
MERGE_GAP   = 10.0    # below the check-data row, over the merge macros

PIN_TRACKS  = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def open_design(path):
    # The tech object owns the database, so it must outlive the block.
    global tech
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(path)
    return design, tech.getDB().getChip().getBlock()


def snap(value, step, origin=0.0):
    return origin + round((value - origin) / step) * step


# ============================================================================
# Macros
# ============================================================================
def macros_by_master(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            found.setdefault(master.getName(), []).append(inst)
    for insts in found.values():
        insts.sort(key=lambda inst: natural_key(inst.getName()))
    return found


def expect(found, master, count):
    insts = found.get(master, [])
    if len(insts) != count:
        sys.exit("floorplan: expected %d instances of %s, found %d" % (count, master, len(insts)))
    return insts


def split_regfiles(regfiles):
    # The eight staging macros share one unit, the strobe macro sits in another.
    groups = {}
    for inst in regfiles:
        groups.setdefault(inst.getName().split("/")[0], []).append(inst)
    staging = [insts for insts in groups.values() if len(insts) == 8]
    strobe = [insts for insts in groups.values() if len(insts) == 1]
    if len(staging) != 1 or len(strobe) != 1:
        sys.exit("floorplan: cannot tell staging from strobe regfiles: %s"
                 % sorted(inst.getName() for inst in regfiles))
    return staging[0], strobe[0][0]


def macro_plan(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    x0, y0 = core.xMin() / dbu, core.yMin() / dbu
    x1, y1 = core.xMax() / dbu, core.yMax() / dbu

    found = macros_by_master(block)
    data = expect(found, "fakeram_256x128", 8)
    tags = expect(found, "fakeram7_256x32", 2)
    merge = expect(found, "fakeram7_64x256", 2)
    staging, strobe = split_regfiles(expect(found, "fakeregfile_64x64", 9))

    def size(inst):
        master = inst.getMaster()
        return master.getWidth() / dbu, master.getHeight() / dbu

    data_w, data_h = size(data[0])
    tag_w, tag_h = size(tags[0])
    merge_w, merge_h = size(merge[0])
    reg_w, reg_h = size(strobe)

    top = y1 - max(15.0, NORTH_BAND * (y1 - y0))
    plan = []

    # West: staging in two facing columns of four at the core edge.
    staging_x = [x0, x0 + reg_w + STAGING]
    for index, inst in enumerate(staging):
        column, row = divmod(index, 4)
        y = top - (row + 1) * reg_h - row * STACK
        plan.append((inst, staging_x[column], y, ["MY", "R0"][column]))

    # North: the check data in one row along the core's top edge. Each bank is
    # a pocket with way 0 and way 1 facing each other, open to the south, and
    # the tags face each other between banks 1 and 2. A macro blocks M1 to M4
    # and leaves only M6 for east-west wiring, so no logic sits behind a macro.
    def under_top(height):
        return y0 + math.floor((y1 - height - y0) / ROW + 1e-6) * ROW

    row_y = under_top(data_h)
    row = []
    for bank in range(4):
        if bank == 2:
            row += [(tags[0], "MY", MIDDLE), (tags[1], "R0", BACK)]
        row += [(data[bank], "MY", POCKET), (data[4 + bank], "R0", BACK)]
    x = staging_x[1] + reg_w + BACK
    for inst, orient, gap in row:
        width, height = size(inst)
        plan.append((inst, x, under_top(height), orient))
        x += width + gap
    if x - BACK > x1:
        sys.exit("floorplan: the check-data row needs %.1f um, the core ends at %.1f" % (x - BACK, x1))

    # East: merge data and strobes at the core edge facing west, below the row.
    merge_top = row_y - MERGE_GAP
    for index, inst in enumerate(merge):
        plan.append((inst, x1 - merge_w, merge_top - (index + 1) * merge_h - index * STACK, "R0"))
    plan.append((strobe, x1 - reg_w, merge_top - 2 * merge_h - 2 * STACK - reg_h, "R0"))

    return [(inst, snap(x, SITE, x0), snap(y, ROW, y0), orient) for inst, x, y, orient in plan]


def place_macros(design, block):
    for inst, x, y, orient in macro_plan(block):
        design.evalTclString("place_macro -macro_name {%s} -location {%.3f %.3f} -orientation %s"
                             % (inst.getName(), x, y, orient))
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            sys.exit("floorplan: %s could not be placed at %.3f %.3f" % (inst.getName(), x, y))
        print("floorplan: %-56s %-18s %8.3f %8.3f %s"
              % (inst.getName(), inst.getMaster().getName(), x, y, orient))


# ============================================================================
# Pins
# ============================================================================
# Channel order from west to east follows the read and write rivers.
NORTH = ["axi_r", "axi_ar", "axi_b", "axi_aw", "axi_w"]
SOUTH = ["sch_rd_", "sch_cmd_"]


def spread(names, start, end, layer):
    # Evenly over [start, end], snapped to the layer's tracks, never two on one track.
    offset, pitch = PIN_TRACKS[layer]
    step = (end - start) / len(names)
    places = []
    last = None
    for index, name in enumerate(names):
        track = round((start + (index + 0.5) * step - offset) / pitch)
        if last is not None and track < last + 2:
            track = last + 2
        places.append((name, offset + track * pitch))
        last = track
    if places and places[-1][1] > end:
        sys.exit("floorplan: %d pins do not fit between %.2f and %.2f on %s"
                 % (len(names), start, end, layer))
    return places


def place_pins(design, block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die_x1, die_y1 = die.xMax() / dbu, die.yMax() / dbu
    core = block.getCoreArea()
    core_x0, core_y0 = core.xMin() / dbu, core.yMin() / dbu
    core_x1, core_y1 = core.xMax() / dbu, core.yMax() / dbu

    names = sorted((bterm.getName() for bterm in block.getBTerms()
                    if bterm.getSigType() not in ("POWER", "GROUND")), key=natural_key)
    placed = set()

    def edge(groups, y):
        members = [[name for name in names if name.startswith(prefix)] for prefix in groups]
        total = sum(len(group) for group in members)
        start = core_x0 + 1.0
        length = core_x1 - core_x0 - 2.0
        for group in members:
            end = start + length * len(group) / total
            for name, x in spread(group, start, end, "M5"):
                design.evalTclString("place_pin -pin_name {%s} -layer M5 -location {%.3f %.3f} "
                                     "-force_to_die_boundary" % (name, x, y))
                placed.add(name)
            start = end

    edge(NORTH, die_y1)
    edge(SOUTH, 0.0)

    # West edge from the corner up: clock, reset, then the scan ports chain by
    # chain with the error pulses and scan enable among them.
    west = ["clk", "rst_n"]
    for chain in range(16):
        west += ["test_si[%d]" % chain, "test_so[%d]" % chain]
        if chain == 3:
            west += ["err_ce", "err_ue"]
        if chain == 7:
            west += ["test_se"]
    missing = set(names) - placed - set(west)
    if missing:
        sys.exit("floorplan: ports with no side: %s" % sorted(missing))
    for name, y in spread(west, core_y0 + 0.5, core_y1 - 4.0, "M4"):
        design.evalTclString("place_pin -pin_name {%s} -layer M4 -location {%.3f %.3f} "
                             "-force_to_die_boundary" % (name, 0.0, y))
    print("floorplan: %d pins placed" % (len(placed) + len(west)))


# ============================================================================
# Main
# ============================================================================
def main(argv):
    if len(argv) != 4 or argv[1] != "place":
        sys.exit("usage: floorplan.py place IN_ODB OUT_ODB")
    design, block = open_design(argv[2])
    place_macros(design, block)
    place_pins(design, block)
    design.writeDb(argv[3])


main(sys.argv)
