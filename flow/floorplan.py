# ---------------------------------------------------------------------------
# floorplan.py : nextpnr regions for the link and the store control
# ---------------------------------------------------------------------------
# Run by nextpnr-ecp5 --pre-place, which provides ctx.

FABRIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

# ---------------------------------------------------------------------------
# Regions, in tiles
# ---------------------------------------------------------------------------
# The link sits beside bank 6, whose pins occupy rows 47 to 92 of the left
# edge, and holds the link FIFO with it. The store control keeps its
# decision stages together; its group memories stay with their slices.
ctx.createRectangularRegion("link", 2, 36, 40, 93)
ctx.createRectangularRegion("store_control", 40, 28, 76, 64)

counts = {"link": 0, "store_control": 0}
for name, cell in ctx.cells:
    if cell.type not in FABRIC:
        continue
    if name.startswith("link."):
        region = "link"
    elif name.startswith("core.store.") and not name.startswith("core.store.group["):
        region = "store_control"
    else:
        continue
    ctx.constrainCellToRegion(name, region)
    counts[region] += 1

for region, count in counts.items():
    print("floorplan: %d cells in %s" % (count, region))
