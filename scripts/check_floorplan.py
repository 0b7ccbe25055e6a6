# ----------------------------------------------------------------------------
# check_floorplan.py : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import tomllib

# The database module lives in OpenROAD's interpreter, so hand over to it.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", __file__] + sys.argv[1:])

RESULTS = "build/flow/results/asap7/orlop_iecc/base"

ASPECT        = (1.05, 1.15)    # core width over height
HALO          = 2.0             # um from a macro to any standard cell
FACING        = 5.0             # um of free core in front of a macro's pin edge
CLOCK_CORNER  = 10.0            # um from the southwest corner to the clock pin
CHAINS        = 16
ORIENTATIONS  = ("R0", "MY")
SIGNAL_TOP    = "M7"
SUPPLY_LAYER  = "M9"

SIDES = [("axi_", "north"), ("sch_", "south"), ("err_", "west"), ("test_", "west"),
         ("rst_n", "west"), ("clk", "west")]

failures = []


def report(name, passed, detail):
    print("%-4s %-22s %s" % ("PASS" if passed else "FAIL", name, detail))
    if not passed:
        failures.append(name)


def load(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name) else 99


def buffer_like(inst):
    return re.match(r"(BUF|INV|HB|CKINV)", inst.getMaster().getName()) is not None


def loads_through_buffers(net):
    iterms, bterms, pending = [], list(net.getBTerms()), [net]
    while pending:
        for iterm in pending.pop().getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if not buffer_like(inst):
                iterms.append(iterm)
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet():
                    pending.append(output.getNet())
                    bterms += list(output.getNet().getBTerms())
    return iterms, bterms


def overlaps(a, b, grow=0.0):
    return (a[0] < b[2] + grow and b[0] - grow < a[2] and
            a[1] < b[3] + grow and b[1] - grow < a[3])


# ============================================================================
# Settings
# ============================================================================
def check_settings(config):
    settings = {}
    for line in open(config):
        match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    top = settings.get("MAX_ROUTING_LAYER", "")
    bottom = settings.get("MIN_ROUTING_LAYER", "")
    report("routing layers", layer_number(top) <= layer_number(SIGNAL_TOP) and
           layer_number(bottom) >= 1, "signals on %s to %s" % (bottom, top))
    return settings


# ============================================================================
# Outline and macros
# ============================================================================
def box_microns(rect, dbu):
    return tuple(round(value / dbu, 3) for value in
                 (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def area_goal(limits):
    with open(limits, "rb") as source:
        goals = tomllib.load(source).get("goal", [])
    found = [goal["max"] for goal in goals if goal.get("figure") == "die_area_um2"]
    if len(found) != 1:
        raise ValueError("%s: expected one die_area_um2 goal, found %d" % (limits, len(found)))
    return found[0]


def check_outline(block, synth, settings, limits):
    dbu = block.getDbUnitsPerMicron()
    die = box_microns(block.getDieArea(), dbu)
    core = box_microns(block.getCoreArea(), dbu)
    fixed_die = tuple(float(value) for value in settings["DIE_AREA"].split())
    fixed_core = tuple(float(value) for value in settings["CORE_AREA"].split())
    report("die outline", die == fixed_die, "%s um, fixed %s" % (die, fixed_die))
    report("core outline", core == fixed_core, "%s um, fixed %s" % (core, fixed_core))

    die_area = (die[2] - die[0]) * (die[3] - die[1])
    goal = area_goal(limits)
    report("die area", die_area <= goal, "%.1f um2, at most %.0f" % (die_area, goal))

    # Global placement needs the netlist below its target density.
    width, height = core[2] - core[0], core[3] - core[1]
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in synth.getInsts()) / dbu / dbu
    utilization = area / (width * height)
    density = float(settings["PLACE_DENSITY"])
    report("utilization", utilization < density,
           "%.1f%% of %.1f x %.1f um from the netlist's %.0f um2, below the density %.2f" %
           (100 * utilization, width, height, area, density))
    report("aspect", ASPECT[0] <= width / height <= ASPECT[1], "%.3f" % (width / height))


def check_macros(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_box = (core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu)

    macros, cells = [], []
    for inst in block.getInsts():
        box = inst.getBBox()
        rect = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
        (macros if inst.getMaster().isBlock() else cells).append((inst, rect))

    wrong = [inst.getName() for inst, _ in macros if inst.getOrient() not in ORIENTATIONS]
    report("macro orientation", not wrong, "%d macros, %s" % (len(macros), wrong or "all R0 or MY"))

    outside = [inst.getName() for inst, rect in macros
               if not (core_box[0] <= rect[0] and rect[2] <= core_box[2] and
                       core_box[1] <= rect[1] and rect[3] <= core_box[3])]
    clashes = ["%s/%s" % (a.getName(), b.getName())
               for index, (a, ra) in enumerate(macros) for b, rb in macros[index + 1:]
               if overlaps(ra, rb)]
    report("macro legality", not outside and not clashes,
           "outside core %s, overlaps %s" % (outside or "none", clashes or "none"))

    # The pin edge is west for R0 and east for MY, and must face free core.
    blocked = []
    for inst, rect in macros:
        if inst.getOrient() == "MY":
            front = (rect[2], rect[1], rect[2] + FACING, rect[3])
        else:
            front = (rect[0] - FACING, rect[1], rect[0], rect[3])
        if front[0] < core_box[0] or front[2] > core_box[2] or \
                any(overlaps(front, other) for other_inst, other in macros if other_inst != inst):
            blocked.append(inst.getName())
    report("macro pin edges", not blocked, "%s" % (blocked or "every pin edge faces logic"))

    intruders = [cell.getName() for cell, rect in cells
                 if any(overlaps(rect, macro, HALO - 0.001) for _, macro in macros)]
    report("macro keep-out", not intruders, "%d cells within %.1f um of a macro %s"
           % (len(intruders), HALO, intruders[:5]))


# ============================================================================
# Pins
# ============================================================================
def check_pins(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    misplaced, layers, supply = [], [], []
    clock = None
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            misplaced.append(name + " (unplaced)")
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            if layer != SUPPLY_LAYER:
                supply.append("%s on %s" % (name, layer))
            continue
        if layer_number(layer) > layer_number(SIGNAL_TOP):
            layers.append("%s on %s" % (name, layer))
        if box.yMax() >= die.yMax():
            side = "north"
        elif box.yMin() <= die.yMin():
            side = "south"
        elif box.xMin() <= die.xMin():
            side = "west"
        else:
            side = "east"
        wanted = next((want for prefix, want in SIDES if name.startswith(prefix)), None)
        if side != wanted:
            misplaced.append("%s %s" % (name, side))
        if name == "clk":
            clock = (box.xMin() - die.xMin()) / dbu + (box.yMin() - die.yMin()) / dbu
    report("pin sides", not misplaced, "%s" % (misplaced[:8] or "fabric north, scheduler south, "
                                                "error, test, reset and clock west"))
    report("pin layers", not layers and not supply,
           "%s" % ((layers + supply)[:8] or "signals up to %s, supply on %s" % (SIGNAL_TOP, SUPPLY_LAYER)))
    report("clock pin", clock is not None and clock <= CLOCK_CORNER,
           "%s um from the southwest corner" % ("%.1f" % clock if clock is not None else "no clk pin,"))


# ============================================================================
# Scan chains
# ============================================================================
def check_chains(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
    report("scan flops", flops and not plain,
           "%d scan flops, %d without scan %s" % (len(flops), len(plain), plain[:3]))

    enable = block.findBTerm("test_se")
    enabled = set()
    if enable and enable.getNet():
        enabled = {iterm.getInst().getName() for iterm in loads_through_buffers(enable.getNet())[0]
                   if iterm.getMTerm().getName() == "SE"}
    loose = [inst.getName() for inst in flops if inst.getName() not in enabled]
    report("scan enable", not loose, "%d flops off test_se %s" % (len(loose), loose[:3]))

    lengths, broken, seen = [], [], set()
    for chain in range(CHAINS):
        scan_in = block.findBTerm("test_si[%d]" % chain)
        scan_out = block.findBTerm("test_so[%d]" % chain)
        if not scan_in or not scan_out or not scan_in.getNet():
            broken.append("%d: no ports" % chain)
            continue
        net, length = scan_in.getNet(), 0
        while True:
            iterms, bterms = loads_through_buffers(net)
            following = [iterm for iterm in iterms if iterm.getMTerm().getName() == "SI"]
            if not following:
                if scan_out not in bterms:
                    broken.append("%d: ends after %d flops away from test_so" % (chain, length))
                break
            inst = following[0].getInst()
            if len(following) > 1 or inst.getName() in seen:
                broken.append("%d: forks or loops at %s" % (chain, inst.getName()))
                break
            seen.add(inst.getName())
            length += 1
            net = inst.findITerm("QN").getNet()
        lengths.append(length)
    missing = len(flops) - len(seen)
    balanced = lengths and max(lengths) - min(lengths) <= 1
    report("scan chains", not broken and len(lengths) == CHAINS and balanced and missing == 0,
           "%d chains of %s to %s flops, %d flops in no chain %s" %
           (len(lengths), min(lengths, default=0), max(lengths, default=0), missing, broken[:3]))


# ============================================================================
# Supplies
# ============================================================================
def check_supplies(block):
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != iterm.getSigType():
                loose.append("%s/%s" % (inst.getName(), iterm.getMTerm().getName()))
    report("supply connections", not loose, "%d supply pins unconnected %s" % (len(loose), loose[:3]))


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=RESULTS + "/3_place.odb")
    parser.add_argument("--synth", default=RESULTS + "/1_synth.odb")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--limits", default="signoff/orlop_iecc.limits.toml")
    args = parser.parse_args()
    try:
        settings = check_settings(args.config)
        block = load(args.odb)
        check_outline(block, load(args.synth), settings, args.limits)
        check_macros(block)
        check_pins(block)
        check_chains(block)
        check_supplies(block)
    except Exception as error:
        report("run", False, "%s: %s" % (type(error).__name__, error))
    print("check_floorplan: %s" % ("FAIL " + ", ".join(failures) if failures else "PASS"))
    sys.exit(1 if failures else 0)


main()
