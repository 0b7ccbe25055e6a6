# ----------------------------------------------------------------------------
# clock_tree.py : clock insertion delay and skew at one corner
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# The timer lives in OpenROAD's interpreter, so hand over to it.
try:
    import openroad
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", __file__] + sys.argv[1:])

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

MAX_INSERTION = 350.0   # ps
MAX_SKEW      = 80.0    # ps
CLOCK_PORT    = "clk"

# Cells that pass the clock on rather than end it
REPEATER = re.compile(r"(BUF|INV|CKINV|HB\d|ICG)")


def load(args):
    # The tech object owns the database and the timer, so it must outlive them.
    global tech
    tech = openroad.Tech()
    for path in args.liberty:
        tech.readLiberty(path)
    design = openroad.Design(tech)
    design.readDb(args.odb)
    os.environ.setdefault("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))
    design.evalTclString("set ::clock_tree_built 1")
    design.evalTclString("read_sdc {%s}" % args.sdc)
    design.evalTclString("source {%s}" % os.path.join(PROJECT, "flow", "parasitics.tcl"))
    if args.spef:
        design.evalTclString("read_spef {%s}" % args.spef)
    else:
        design.evalTclString("estimate_parasitics -placement")
    design.evalTclString("set_propagated_clock [all_clocks]")
    return design, design.getBlock()


# ============================================================================
# Sinks
# ============================================================================
def sinks(block):
    # Walk from the clock port through buffers, inverters and clock gates.
    # Every other load of a clock net is a sink, macro clock pins included.
    port = block.findBTerm(CLOCK_PORT)
    if port is None or port.getNet() is None:
        sys.exit("clock_tree: no net on port %s" % CLOCK_PORT)
    found, pending, seen = [], [port.getNet()], set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if REPEATER.match(inst.getMaster().getName()):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
            else:
                found.append(iterm)
    return found, len(seen)


# ============================================================================
# Arrivals
# ============================================================================
def arrivals(design, pins):
    # Each sink takes the mean of its early and late arrival of the rising
    # edge, which is how the sign-off places its port budgets. The arrivals
    # are read through the timer's Tcl, because the Python binding returns the
    # late arrival for both.
    design.evalTclString("""
        proc clock_tree_arrivals {names} {
          set result {}
          foreach name $names {
            set pin [get_pins $name]
            lappend result [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
          }
          return $result
        }""")
    names = ["%s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in pins]
    values = design.evalTclString("clock_tree_arrivals {%s}" % " ".join("{%s}" % name for name in names)).split()
    if len(values) != 2 * len(names):
        sys.exit("clock_tree: FAIL read %d arrivals for %d sinks" % (len(values) // 2, len(names)))
    measured, unclocked = [], []
    for index, iterm in enumerate(pins):
        early, late = values[2 * index], values[2 * index + 1]
        try:
            early, late = float(early), float(late)
        except ValueError:
            unclocked.append(iterm)
            continue
        if abs(early) > 1e6 or abs(late) > 1e6:
            unclocked.append(iterm)
            continue
        macro = iterm.getInst().getMaster().isBlock()
        measured.append(((early + late) / 2, late, names[index], macro))
    return measured, unclocked


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--corner", required=True, help="name printed with the figures")
    parser.add_argument("--liberty", nargs="+", required=True, help="views of this corner only")
    parser.add_argument("--sdc", default=os.path.join(PROJECT, "constraints", "func.sdc"))
    parser.add_argument("--spef", help="extracted parasitics; placement estimates without")
    parser.add_argument("--max-insertion", type=float, default=MAX_INSERTION, help="ps")
    parser.add_argument("--max-skew", type=float, default=MAX_SKEW, help="ps")
    args = parser.parse_args()

    design, block = load(args)
    pins, nets = sinks(block)
    measured, unclocked = arrivals(design, pins)
    if not measured:
        sys.exit("clock_tree: FAIL no clocked sink at %s" % args.corner)

    measured.sort()
    earliest, latest = measured[0], measured[-1]
    insertion = latest[0]
    skew = latest[0] - earliest[0]
    registers = [entry[0] for entry in measured if not entry[3]]
    macros = [entry[0] for entry in measured if entry[3]]

    print("clock_tree: corner %s, %d sinks on %d clock nets (%d macro pins), parasitics %s"
          % (args.corner, len(pins), nets, len(macros), "from " + args.spef if args.spef else "estimated"))
    for label, values in (("registers", registers), ("macro pins", macros)):
        if values:
            print("  %-10s %6d  arrival %6.1f to %6.1f ps" % (label, len(values), min(values), max(values)))
    for label, entry in (("earliest", earliest), ("latest", latest)):
        print("  %-10s %6.1f ps (late %6.1f)  %s" % (label, entry[0], entry[1], entry[2]))

    failures = []
    if unclocked:
        failures.append("%d sinks without a clock arrival, such as %s/%s"
                        % (len(unclocked), unclocked[0].getInst().getName(), unclocked[0].getMTerm().getName()))
    if insertion > args.max_insertion:
        failures.append("insertion delay %.1f ps over %.1f" % (insertion, args.max_insertion))
    if skew > args.max_skew:
        failures.append("skew %.1f ps over %.1f" % (skew, args.max_skew))
    print("  insertion  %6.1f ps (limit %.1f)" % (insertion, args.max_insertion))
    print("  skew       %6.1f ps (limit %.1f)" % (skew, args.max_skew))
    if failures:
        print("clock_tree: FAIL at %s: %s" % (args.corner, "; ".join(failures)))
        sys.exit(1)
    print("clock_tree: PASS at %s" % args.corner)


main()
