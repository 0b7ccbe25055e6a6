# ----------------------------------------------------------------------------
# check_eco.py : cell, clock and scan limits of an ECO
# ----------------------------------------------------------------------------
# Runs under `openroad -python`:
#   check_eco.py --start ODB --final ODB [--cell-limit 200] [--moved-percent 2]

import argparse
import re
import sys

import odb

REGISTER = re.compile(r"^(DFF|SDF)")
BUFFER   = re.compile(r"^(BUF|HB)")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def logic(inst):
    return inst.getMaster().getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW", "BLOCK")


def is_clock_pin(iterm):
    name = iterm.getMTerm().getName()
    master = iterm.getInst().getMaster()
    return name == "CLK" or (master.isBlock() and "clk" in name.lower())


# Clock sinks reached from a net through buffers and inverters
def drives_clock(net):
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            if is_clock_pin(iterm):
                return True
            inst = iterm.getInst()
            if re.match(r"^(BUF|INV|CKINV|HB)", inst.getMaster().getName()):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return False


def chains(block):
    found = []
    index = 0
    while block.findBTerm("test_si[%d]" % index) is not None:
        scan_out = block.findBTerm("test_so[%d]" % index)
        members = []
        net = block.findBTerm("test_si[%d]" % index).getNet()
        while net is not None:
            loads = []
            ports = []
            pending = [net]
            while pending:
                current = pending.pop()
                ports.extend(bterm.getName() for bterm in current.getBTerms())
                for iterm in current.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    if iterm.getMTerm().getName() == "SI":
                        loads.append(iterm.getInst())
                    elif BUFFER.match(iterm.getInst().getMaster().getName()):
                        for output in iterm.getInst().getITerms():
                            if output.isOutputSignal() and output.getNet() is not None:
                                pending.append(output.getNet())
            if len(loads) > 1:
                return None, "chain %d forks at %s" % (index, net.getName())
            if not loads:
                if scan_out.getName() not in ports:
                    return None, "chain %d does not end at %s" % (index, scan_out.getName())
                break
            members.append(loads[0])
            net = loads[0].findITerm("QN").getNet()
            if len(members) > 100000:
                return None, "chain %d loops" % index
        found.append(members)
        index += 1
    return found, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--cell-limit", type=int, default=200)
    parser.add_argument("--moved-percent", type=float, default=2.0)
    args = parser.parse_args()

    start = load(args.start)
    final = load(args.final)
    start_insts = {inst.getName(): inst for inst in start.getInsts()}
    final_insts = {inst.getName(): inst for inst in final.getInsts()}
    failures = []

    # ========================================================================
    # Cells added, removed, resized and moved
    # ========================================================================
    added = [inst for name, inst in final_insts.items() if name not in start_insts and logic(inst)]
    removed = [inst for name, inst in start_insts.items() if name not in final_insts and logic(inst)]
    fillers = sum(1 for name, inst in final_insts.items() if name not in start_insts and not logic(inst))
    resized = []
    moved = []
    placed = 0
    for name, inst in start_insts.items():
        if not logic(inst) or not inst.isPlaced():
            continue
        placed += 1
        other = final_insts.get(name)
        if other is None:
            continue
        if other.getMaster().getName() != inst.getMaster().getName():
            resized.append(name)
        if other.getLocation() != inst.getLocation() or other.getOrient() != inst.getOrient():
            moved.append(name)
    moved_limit = args.moved_percent / 100.0 * placed

    print("check_eco: start %s, final %s" % (args.start, args.final))
    print("check_eco: %d cells added, %d resized, %d removed, %d fillers and taps placed anew" % (
        len(added), len(resized), len(removed), fillers))
    print("check_eco: %d of %d placed cells moved (limit %.0f, %.1f%%)" % (
        len(moved), placed, moved_limit, args.moved_percent))
    if len(added) + len(resized) > args.cell_limit:
        failures.append("%d cells added or resized, limit %d" % (len(added) + len(resized), args.cell_limit))
    if len(moved) > moved_limit:
        failures.append("%d cells moved, limit %.0f" % (len(moved), moved_limit))

    # ========================================================================
    # Clock buffers
    # ========================================================================
    clock_cells = []
    for inst in added:
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            clock_cells.append(inst.getName())
            continue
        if REGISTER.match(master):
            continue
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None and drives_clock(iterm.getNet()):
                clock_cells.append(inst.getName())
    print("check_eco: %d clock buffers or gates added" % len(clock_cells))
    for name in clock_cells[:10]:
        print("  %s" % name)
    if clock_cells:
        failures.append("%d clock cells added" % len(clock_cells))

    # ========================================================================
    # New flops on existing leaves
    # ========================================================================
    new_flops = [inst for inst in added if REGISTER.match(inst.getMaster().getName())]
    for inst in new_flops:
        net = inst.findITerm("CLK").getNet()
        driver = net.getFirstOutput() if net is not None else None
        old_net = start.findNet(net.getName()) if net is not None else None
        if driver is None:
            source = "port %s" % net.getBTerms()[0].getName() if net is not None and net.getBTerms() else None
        else:
            source = driver.getInst().getName()
        existed = old_net is not None and (
            (driver is not None and driver.getInst().getName() in start_insts and
             old_net.getFirstOutput() is not None and
             old_net.getFirstOutput().getInst().getName() == driver.getInst().getName()) or
            (driver is None and old_net.getBTerms()))
        sinks = sum(1 for iterm in net.getITerms() if iterm.isInputSignal()) if net is not None else 0
        print("check_eco: new flop %s on leaf %s (driver %s, %d sinks)%s" % (
            inst.getName(), net.getName() if net is not None else None, source, sinks,
            "" if existed else ", NOT an existing leaf"))
        if not existed:
            failures.append("flop %s is not on an existing clock leaf" % inst.getName())

    # ========================================================================
    # Scan chains
    # ========================================================================
    found, error = chains(final)
    if error:
        failures.append(error)
    else:
        lengths = [len(chain) for chain in found]
        on_chain = set(inst.getName() for chain in found for inst in chain)
        flops = [inst for inst in final.getInsts() if inst.getMaster().getName().startswith("SDF")]
        missing = [inst.getName() for inst in flops if inst.getName() not in on_chain]
        print("check_eco: %d chains of %d to %d flops, %d scan flops off every chain" % (
            len(found), min(lengths), max(lengths), len(missing)))
        if max(lengths) - min(lengths) > 1:
            failures.append("chains differ by %d flops" % (max(lengths) - min(lengths)))
        if missing:
            failures.append("%d scan flops on no chain (%s)" % (len(missing), missing[0]))
        for inst in new_flops:
            if inst.getName() not in on_chain:
                failures.append("new flop %s on no chain" % inst.getName())

    for failure in failures:
        print("check_eco: FAIL %s" % failure)
    print("check_eco: %s" % ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
