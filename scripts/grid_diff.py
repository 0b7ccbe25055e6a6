"""Supply shapes that differ between two databases (make grid-diff).

Usage: openroad -python -exit grid_diff.py FIRST.odb SECOND.odb

Counts every shape of the VDD and VSS special wires (wires by layer, vias by
name) and of their block pins in each database, and prints, by net and layer
or via, the shapes found in one database only, with the extent of each set.
A database without either net, or with no supply shape, ends it with an
error.
"""
import collections
import sys

import odb


def shapes(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    found = collections.Counter()
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            sys.exit(f"grid_diff: {path} has no net {name}")
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    kind = via.getName()
                else:
                    kind = box.getTechLayer().getName()
                found[(name, kind, box.xMin(), box.yMin(), box.xMax(), box.yMax())] += 1
        for term in net.getBTerms():
            for pin in term.getBPins():
                for box in pin.getBoxes():
                    kind = "pin " + box.getTechLayer().getName()
                    found[(name, kind, box.xMin(), box.yMin(), box.xMax(), box.yMax())] += 1
    if not found:
        sys.exit(f"grid_diff: {path} has no supply shape")
    return found, block.getDbUnitsPerMicron()


def report(title, only, units):
    kinds = collections.Counter()
    for key, count in only.items():
        kinds[key[:2]] += count
    print(f"grid_diff: {title}: {sum(only.values())} shapes")
    for (net, kind), count in sorted(kinds.items()):
        print(f"grid_diff:   {net} {kind}: {count}")
    if only:
        xs = [key[2] / units for key in only] + [key[4] / units for key in only]
        ys = [key[3] / units for key in only] + [key[5] / units for key in only]
        print(f"grid_diff:   within x {min(xs):.3f} to {max(xs):.3f} um, "
              f"y {min(ys):.3f} to {max(ys):.3f} um")


def main():
    first, units = shapes(sys.argv[1])
    second, _ = shapes(sys.argv[2])
    print(f"grid_diff: {sum(first.values())} and {sum(second.values())} supply shapes")
    report("only in the first", first - second, units)
    report("only in the second", second - first, units)


main()
