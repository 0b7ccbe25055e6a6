# ----------------------------------------------------------------------------
# via_patch.py : M2 patches on the routed wires of orlop_iecc
# ----------------------------------------------------------------------------
# Runs under `openroad -python`:
#   via_patch.py IN_ODB OUT_ODB

import collections
import sys
import time

import odb
import openroad

# Sizes in database units (nm)
HALF_WIDTH = 9       # M2 wire and VIA12 cut
PAD_HALF   = 14      # VIA12 and VIA23 M2 pad along the track
ENCLOSURE  = 6       # M2 past the V1 cut on one side, above the deck's 5 nm
STEP       = ENCLOSURE - (PAD_HALF - HALF_WIDTH)
END_SPACE  = 31      # M2 end to end on one track
CORNER     = 20      # M2 corner to corner
BIN        = 1000


def load(path):
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(path)
    return design, tech


def via_origin(shape, offsets):
    via = shape.getTechVia()
    box = shape.getBox()
    dx, dy = offsets[via.getName()]
    return via, box.xMin() - dx, box.yMin() - dy


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return dx, dy


def distance(a, b):
    dx, dy = gap(a, b)
    return (dx * dx + dy * dy) ** 0.5


def path_rects(points):
    # Rectangles the database draws for one M2 path, ends extended by
    # their own value or by half the width
    rects = []
    for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
        e1 = HALF_WIDTH if e1 is None else e1
        e2 = HALF_WIDTH if e2 is None else e2
        if y1 == y2:
            low, high = (x1, e1), (x2, e2)
            if x1 > x2:
                low, high = high, low
            rects.append((low[0] - low[1], y1 - HALF_WIDTH, high[0] + high[1], y1 + HALF_WIDTH))
        elif x1 == x2:
            low, high = (y1, e1), (y2, e2)
            if y1 > y2:
                low, high = high, low
            rects.append((x1 - HALF_WIDTH, low[0] - low[1], x1 + HALF_WIDTH, high[0] + high[1]))
    return rects


def main(argv):
    start = time.time()
    design, reader = load(argv[1])
    block = reader.getDB().getChip().getBlock()
    tech = reader.getDB().getTech()
    m2 = tech.findLayer("M2")

    offsets = {}
    pads = {}
    for via in tech.getVias():
        boxes = list(via.getBoxes())
        offsets[via.getName()] = (min(b.xMin() for b in boxes), min(b.yMin() for b in boxes))
        for b in boxes:
            if b.getTechLayer() == m2:
                pads[via.getName()] = (b.xMin(), b.yMin(), b.xMax(), b.yMax())

    # ========================================================================
    # M2 shapes of the whole block
    # ========================================================================
    shapes = []
    owners = []
    net_shapes = collections.defaultdict(list)
    stacks = collections.defaultdict(list)
    tails = set()

    def add(rect, owner):
        shapes.append(rect)
        owners.append(owner)
        if owner is not None:
            net_shapes[owner].append(rect)

    nets = [net for net in block.getNets() if not net.isSpecial() and net.getWire() is not None]
    for index, net in enumerate(nets):
        wire = net.getWire()
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    if shape.getTechVia() is None:
                        continue
                    via, x, y = via_origin(shape, offsets)
                    pad = pads.get(via.getName())
                    if pad is None:
                        continue
                    add((x + pad[0], y + pad[1], x + pad[2], y + pad[3]), index)
                    if via.getName() == "VIA12":
                        stacks[index].append((x, y))
                elif shape.getTechLayer() == m2:
                    box = shape.getBox()
                    add((box.xMin(), box.yMin(), box.xMax(), box.yMax()), index)

        # Paths that end in a point closer than half the width to the one
        # before, with an extension of its own. The GDS merge joins such an
        # end into the segment ahead and drops that segment's extension.
        runs = []
        layer = None
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                layer = decoder.getLayer()
                runs.append((layer, []))
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                if opcode == odb.dbWireDecoder.POINT:
                    point = tuple(decoder.getPoint()) + (None,)
                else:
                    point = tuple(decoder.getPoint_ext())
                # An extension given at a via comes as a second point there
                points = runs[-1][1]
                if points and points[-1][:2] == point[:2]:
                    points[-1] = point
                else:
                    points.append(point)
            elif opcode == odb.dbWireDecoder.TECH_VIA:
                via = decoder.getTechVia()
                layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
                last = runs[-1][1][-1] if runs[-1][1] else None
                runs.append((layer, [] if last is None else [last[:2] + (None,)]))
            elif opcode == odb.dbWireDecoder.VIA:
                runs.append((None, []))
        for layer, run in runs:
            if layer != m2 or len(run) < 2:
                continue
            for points in (run[-3:], run[:3][::-1]):
                (x1, y1, _), (x2, y2, ext) = points[-2:]
                if ext is None or (x1 != x2 and y1 != y2) or abs(x2 - x1) + abs(y2 - y1) >= HALF_WIDTH:
                    continue
                rects = path_rects(points)
                tails.add((index, (x2, y2), (min(r[0] for r in rects), min(r[1] for r in rects),
                                             max(r[2] for r in rects), max(r[3] for r in rects))))

    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer() == m2:
                    add((box.xMin(), box.yMin(), box.xMax(), box.yMax()), None)

    for inst in block.getInsts():
        master = inst.getMaster()
        geometry = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                geometry.extend(mpin.getGeometry())
        transform = inst.getTransform()
        for box in geometry:
            if box.getTechLayer() != m2:
                continue
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = [corner.x() for corner in corners]
            ys = [corner.y() for corner in corners]
            add((min(xs), min(ys), max(xs), max(ys)), None)

    grid = collections.defaultdict(list)
    for number, rect in enumerate(shapes):
        for bx in range(rect[0] // BIN, rect[2] // BIN + 1):
            for by in range(rect[1] // BIN, rect[3] // BIN + 1):
                grid[(bx, by)].append(number)

    def near(rect, margin):
        found = set()
        for bx in range((rect[0] - margin) // BIN, (rect[2] + margin) // BIN + 1):
            for by in range((rect[1] - margin) // BIN, (rect[3] + margin) // BIN + 1):
                found.update(grid.get((bx, by), ()))
        return found

    print("via_patch: %d M2 shapes read in %.0f s" % (len(shapes), time.time() - start))

    # ========================================================================
    # V1 under a bare M2 pad
    # ========================================================================
    # The kit's VIA12 carries M2 exactly 5 nm past the cut, which the deck's
    # V1.M2.EN.2 does not count, so a V1 passes only where an M2 wire of its
    # net carries on. Under a VIA23 stack nothing does. Such a pad is
    # widened by STEP on each side that keeps the end and corner spacings.
    def enclosed(index, x, y):
        for rect in net_shapes[index]:
            if min(rect[3], y + HALF_WIDTH) - max(rect[1], y - HALF_WIDTH) < ENCLOSURE:
                continue
            if rect[0] <= x + HALF_WIDTH and rect[2] >= x + HALF_WIDTH + ENCLOSURE:
                return True
            if rect[2] >= x - HALF_WIDTH and rect[0] <= x - HALF_WIDTH - ENCLOSURE:
                return True
        return False

    def side_clear(pad, grown, index):
        for number in near(grown, END_SPACE + BIN):
            other = shapes[number]
            dx, dy = gap(pad, other)
            if dx == 0 and dy == 0:
                if owners[number] != index:
                    return False
                continue
            if distance(grown, other) >= distance(pad, other):
                continue
            same_track = min(other[3], pad[3]) > max(other[1], pad[1])
            if distance(grown, other) < (END_SPACE if same_track else CORNER):
                return False
        return True

    patches = []
    counts = collections.Counter()
    for index, points in stacks.items():
        for x, y in sorted(set(points)):
            if enclosed(index, x, y):
                continue
            pad = (x - PAD_HALF, y - HALF_WIDTH, x + PAD_HALF, y + HALF_WIDTH)
            left = side_clear(pad, (pad[0] - STEP, pad[1], pad[2], pad[3]), index)
            right = side_clear(pad, (pad[0], pad[1], pad[2] + STEP, pad[3]), index)
            if not (left or right):
                counts["no room"] += 1
                continue
            counts["both sides" if left and right else "one side"] += 1
            patches.append((index, x, y, -PAD_HALF - STEP * left, PAD_HALF + STEP * right))

    # ========================================================================
    # Patches into each net's own wire
    # ========================================================================
    by_net = collections.defaultdict(list)
    for index, x, y, low, high in patches:
        by_net[index].append((x, y, low, -HALF_WIDTH, high, HALF_WIDTH))
    for index, (x, y), rect in tails:
        by_net[index].append((x, y, rect[0] - x, rect[1] - y, rect[2] - x, rect[3] - y))
    encoder = odb.dbWireEncoder()
    for index, rects in by_net.items():
        encoder.append(nets[index].getWire())
        for x, y, x1, y1, x2, y2 in rects:
            encoder.newPath(m2, "ROUTED")
            encoder.addPoint(x, y)
            encoder.addRect(x1, y1, x2, y2)
        encoder.end()

    print("via_patch: V1 under a bare M2 pad: %d widened on both sides, %d on one side, %d without room"
          % (counts["both sides"], counts["one side"], counts["no room"]))
    print("via_patch: %d short M2 path ends drawn whole" % len(tails))
    print("via_patch: %d nets patched in %.0f s" % (len(by_net), time.time() - start))
    design.writeDb(argv[2])


main(sys.argv)
