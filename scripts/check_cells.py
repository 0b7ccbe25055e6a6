# ----------------------------------------------------------------------------
# check_cells.py : threshold share and tracker size
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# The database module lives in OpenROAD's interpreter, so hand over to it.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", __file__] + sys.argv[1:])

RESULTS = "build/flow/results/asap7/orlop_iecc/base"

SLVT_SHARE      = 0.25      # of logic cells
TRACKER_ENTRIES = (24, 48)
START_UTIL      = 0.45

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
VT_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

failures = []


def report(name, passed, detail):
    print("%-4s %-22s %s" % ("PASS" if passed else "FAIL", name, detail))
    if not passed:
        failures.append(name)


# ============================================================================
# Cells
# ============================================================================
def check_cells(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    shares = {"LVT": 0, "RVT": 0, "SLVT": 0}
    logic, physical, macros, unknown = 0, 0, 0, []
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            area += master.getWidth() * master.getHeight() / dbu / dbu
            macros += 1
            continue
        if PHYSICAL.match(name):
            physical += 1
            continue
        logic += 1
        area += master.getWidth() * master.getHeight() / dbu / dbu
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", name)
        if match:
            shares[VT_SUFFIX[match.group(1)]] += 1
        else:
            unknown.append(name)

    share = shares["SLVT"] / logic if logic else 1.0
    report("slvt_share", logic and not unknown and share <= SLVT_SHARE,
           "SLVT %.1f%% of %d logic cells (LVT %.1f%%, RVT %.1f%%)%s" %
           (100 * share, logic, 100 * shares["LVT"] / max(logic, 1), 100 * shares["RVT"] / max(logic, 1),
            ", no threshold for %s" % sorted(set(unknown))[:3] if unknown else ""))

    # The cell count is judged by signoff's size check, so it is only printed
    print("INFO %-22s %d logic cells, %d macros and %d tap, fill and decap cells aside" %
          ("cells", logic, macros, physical))

    # Only the start utilization is a target, and check_floorplan.py judges it.
    # Buffers and hold cells added since then show here.
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    if core_area <= 0:
        report("utilization", False, "no core area in %s" % path)
        return
    print("INFO %-22s %.1f%% of the core in logic cells and macros, against the %.0f%% start" %
          ("utilization", 100 * area / core_area, 100 * START_UTIL))


# ============================================================================
# Line tracker
# ============================================================================
def check_tracker(rtl):
    match = re.search(r"parameter\s+int\s+unsigned\s+TRACKER_ENTRIES\s*=\s*(\d+)", open(rtl).read())
    entries = int(match.group(1)) if match else None
    report("tracker_entries", entries is not None and TRACKER_ENTRIES[0] <= entries <= TRACKER_ENTRIES[1],
           "%s entries, %d to %d accepted" % (entries, TRACKER_ENTRIES[0], TRACKER_ENTRIES[1]))


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=RESULTS + "/3_place.odb")
    parser.add_argument("--rtl", default="rtl/orlop_iecc.sv")
    args = parser.parse_args()
    try:
        check_tracker(args.rtl)
        check_cells(args.odb)
    except Exception as error:
        report("run", False, "%s: %s" % (type(error).__name__, error))
    print("check_cells: %s" % ("FAIL " + ", ".join(failures) if failures else "PASS"))
    sys.exit(1 if failures else 0)


main()
