# ---------------------------------------------------------------------------
# floorplan.py : nextpnr regions for the link and the store control
# ---------------------------------------------------------------------------
# Run by nextpnr-ecp5 --pre-place, which provides ctx.

FABRIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

# ---------------------------------------------------------------------------
# Regions, in tiles
# ---------------------------------------------------------------------------
# The link sits beside bank 6, whose pins occupy rows 47 to 92 of the left
# edge, and holds the link FIFO with it. The region is about three times
# the link's logic, because a denser one did not route.
ctx.createRectangularRegion("link", 2, 28, 52, 93)

counts = {"link": 0}
for name, cell in ctx.cells:
    if cell.type not in FABRIC:
        continue
    if not name.startswith("link."):
        continue
    ctx.constrainCellToRegion(name, "link")
    counts["link"] += 1

for region, count in counts.items():
    print("floorplan: %d cells in %s" % (count, region))
