# ----------------------------------------------------------------------------
# bus_plan.py : spine cross-sections against the top's global route
# ----------------------------------------------------------------------------
# openroad -python -exit scripts/bus_plan.py DATABASE [--limit PCT] [--table FILE]
#
# At each cross-section the nets whose route guides cross the line on a
# vertical layer are counted and set against the free tracks of that layer,
# in the spine and over the inner 40 um of each tile column. Power straps
# and obstructions take their tracks out of the count. A cross-section at
# or over the limit fails the run.
import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--limit", type=float, default=70.0)
parser.add_argument("--table", help="write the table as reStructuredText")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
block = db.getChip().getBlock()
tech = db.getTech()
um = block.getDbUnitsPerMicron()

# ============================================================================
# Geometry
# ============================================================================

tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "tcm_tile"]
if len(tiles) != 8:
    sys.exit(f"FAIL: expected 8 tiles, found {len(tiles)}")
west = [t.getBBox() for t in tiles if t.getOrient() == "R0"]
east = [t.getBBox() for t in tiles if t.getOrient() != "R0"]
spine_x0 = max(b.xMax() for b in west)
spine_x1 = min(b.xMin() for b in east)
rows = sorted({(b.yMin(), b.yMax()) for b in west})
inner = int(40 * um)

keepout = None
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.xMin() >= spine_x0 and box.xMax() <= spine_x1:
        keepout = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
if keepout is None:
    sys.exit("FAIL: no keep-out obstruction in the spine")

cuts = [("north of the south band", rows[0][0] + int(2 * um))]
for index, (y0, y1) in enumerate(rows):
    cuts.append((f"tile row {index}, middle", (y0 + y1) // 2))
    if index + 1 < len(rows):
        cuts.append((f"channel {index}-{index + 1}", (y1 + rows[index + 1][0]) // 2))
cuts.append(("beside the keep-out", (keepout[1] + keepout[3]) // 2))
cuts.append(("south of the north band", rows[-1][1] - int(2 * um)))
cuts.sort(key=lambda cut: cut[1])

regions = {
    "spine": [(spine_x0, spine_x1)],
    "over tiles": [(spine_x0 - inner, spine_x0), (spine_x1, spine_x1 + inner)],
}

vertical = [layer for layer in tech.getLayers()
            if layer.getType() == "ROUTING" and layer.getDirection() == "VERTICAL"
            and layer.getRoutingLevel() <= 7 and layer.getRoutingLevel() >= 2]

# ============================================================================
# Free tracks
# ============================================================================


def tracks(layer, x0, x1):
    grid = block.findTrackGrid(layer)
    if grid is None:
        return 0
    return sum(1 for x in grid.getGridX() if x0 <= x < x1)


def blocked(layer, y, x0, x1):
    """Tracks of a layer that straps, macros' obstructions and the keep-out take at y."""
    spans = []
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer() != layer:
                    continue
                if box.yMin() <= y <= box.yMax() and box.xMax() > x0 and box.xMin() < x1:
                    spans.append((max(box.xMin(), x0), min(box.xMax(), x1)))
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() == layer and box.yMin() <= y <= box.yMax():
            spans.append((max(box.xMin(), x0), min(box.xMax(), x1)))
    for tile in tiles:
        box = tile.getBBox()
        if not (box.yMin() <= y <= box.yMax()) or box.xMax() <= x0 or box.xMin() >= x1:
            continue
        master = tile.getMaster()
        for obs in master.getObstructions():
            if obs.getTechLayer() == layer:
                spans.append((max(box.xMin(), x0), min(box.xMax(), x1)))
                break
    grid = block.findTrackGrid(layer)
    taken = 0
    for x in grid.getGridX():
        if x0 <= x < x1 and any(a <= x <= b for a, b in spans):
            taken += 1
    return taken


# ============================================================================
# Nets crossing each line
# ============================================================================

guides = []
for net in block.getNets():
    if net.isSpecial():
        continue
    for guide in net.getGuides():
        box = guide.getBox()
        layer = guide.getLayer()
        if layer.getDirection() == "VERTICAL":
            guides.append((net.getId(), layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
if not guides:
    sys.exit("FAIL: the database holds no route guides")

rows_out = []
failures = []
for name, y in cuts:
    for region, spans in regions.items():
        total_nets = 0
        total_free = 0
        per_layer = []
        for layer in vertical:
            free = 0
            for x0, x1 in spans:
                free += tracks(layer, x0, x1) - blocked(layer, y, x0, x1)
            nets = set()
            for net, layer_name, gx0, gy0, gx1, gy1 in guides:
                if layer_name != layer.getName() or not (gy0 < y < gy1):
                    continue
                if any(gx1 > x0 and gx0 < x1 for x0, x1 in spans):
                    nets.add(net)
            per_layer.append(f"{layer.getName()} {len(nets)}/{free}")
            total_nets += len(nets)
            total_free += free
        share = 100.0 * total_nets / total_free if total_free else float("inf")
        rows_out.append((name, y / um, region, total_nets, total_free, share, ", ".join(per_layer)))
        if share >= arguments.limit:
            failures.append(f"{name} ({region}): {share:.1f}% of free tracks")

for row in rows_out:
    print(f"{row[0]:26s} y {row[1]:7.2f}  {row[2]:11s} {row[3]:5d} nets / {row[4]:5d} tracks "
          f"{row[5]:5.1f}%   {row[6]}")

if arguments.table:
    with open(arguments.table, "w") as table:
        table.write("Generated by scripts/bus_plan.py from the top's global route.\n\n")
        table.write(".. list-table::\n   :header-rows: 1\n\n")
        table.write("   * - Cross-section\n     - y (um)\n     - Region\n     - Nets\n"
                    "     - Free tracks\n     - Use\n     - By layer (nets/tracks)\n")
        for row in rows_out:
            table.write(f"   * - {row[0]}\n     - {row[1]:.1f}\n     - {row[2]}\n     - {row[3]}\n"
                        f"     - {row[4]}\n     - {row[5]:.1f}%\n     - {row[6]}\n")

if failures:
    for failure in failures:
        print(f"FAIL: {failure}")
    sys.exit(1)
print(f"PASS: every cross-section below {arguments.limit:.0f}% of its free tracks")
