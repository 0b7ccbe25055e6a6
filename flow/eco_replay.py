# ----------------------------------------------------------------------------
# eco_replay.py : ECO names and Vt swaps onto the router's wires
# ----------------------------------------------------------------------------
# Runs under `openroad -python`:
#   eco_replay.py ROUTED_ODB ECO_ODB OUT_ODB

import sys

import openroad


def load(path):
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(path)
    return design, tech


def main(argv):
    routed, routed_tech = load(argv[1])
    eco, eco_tech = load(argv[2])
    block = routed_tech.getDB().getChip().getBlock()
    eco_block = eco_tech.getDB().getChip().getBlock()

    masters = {}
    for lib in routed_tech.getDB().getLibs():
        for master in lib.getMasters():
            masters[master.getName()] = master

    # ========================================================================
    # Net names
    # ========================================================================
    # No net is made or removed by the ECO, so a net keeps its id.
    nets = list(block.getNets())
    eco_nets = list(eco_block.getNets())
    if [net.getId() for net in nets] != [net.getId() for net in eco_nets]:
        sys.exit("eco_replay: the ECO database has other nets than the routed one")
    renamed = 0
    for net, eco_net in zip(nets, eco_nets):
        if net.getName() == eco_net.getName():
            continue
        if not net.rename(eco_net.getName()):
            sys.exit("eco_replay: cannot rename net %s" % net.getName())
        renamed += 1

    # ========================================================================
    # Vt swaps
    # ========================================================================
    swapped = 0
    for eco_inst in eco_block.getInsts():
        inst = block.findInst(eco_inst.getName())
        if inst is None:
            sys.exit("eco_replay: no instance %s in the routed database" % eco_inst.getName())
        name = eco_inst.getMaster().getName()
        if inst.getMaster().getName() == name:
            continue
        if not inst.swapMaster(masters[name]):
            sys.exit("eco_replay: cannot swap %s to %s" % (inst.getName(), name))
        swapped += 1
    if len(block.getInsts()) != len(eco_block.getInsts()):
        sys.exit("eco_replay: the ECO database has other instances than the routed one")

    print("eco_replay: %d nets renamed, %d cells swapped to another Vt" % (renamed, swapped))
    routed.writeDb(argv[3])


main(sys.argv)
