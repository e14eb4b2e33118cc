# ---------------------------------------------------------------------------
# floorplan.py : nextpnr regions for the link and the engine slices
# ---------------------------------------------------------------------------
import os
import re

# ---------------------------------------------------------------------------
# Link
# ---------------------------------------------------------------------------
# Bank 6 holds the link pins in rows 47 to 92 of the left edge. The link
# FIFO takes two block RAM sites at the right edge of the link rectangle.
LINK = (2, 41, 30, 93)
LINK_FIFO = {70: (26, 28)}

# ---------------------------------------------------------------------------
# Slice regions
# ---------------------------------------------------------------------------
# Each region holds the block RAM (EBR) and multiplier (MULT) sites listed
# per row as column spans, 26 EBR and 18 MULT for a slice with its store
# group at E = 7. Rows 22, 46, 70 and 82 hold EBR, rows 10, 34 and 58 hold
# MULT. The rectangle is the area the slice's logic is expected to take.
# Its logic sites stay in the region although no logic cell is constrained
# to them, because the refinement draws its moves from the extent of the
# region and was only measured this way. The last region is kept for
# slice 7 of the E = 8 build and holds 24 EBR, a slice and its 14-block
# group at E = 8. In the E = 7 build the peak search, report builder, drop
# queue and MAC memories use its sites.
#
#   rectangle x0, y0, x1, y1   {row: column span or list of spans}
REGIONS = [
    ((2, 2, 32, 40),      {10: (4, 31), 22: (4, 31), 34: (4, 13), 46: (4, 31)}),
    ((33, 2, 63, 40),     {10: (32, 59), 22: (33, 60), 34: (36, 45), 46: (33, 60)}),
    ((95, 2, 124, 40),    {10: (92, 119), 22: (93, 120), 34: (96, 105), 46: (93, 120)}),
    ((31, 41, 54, 93),    {34: (26, 35), 58: (4, 31), 70: [(4, 24), (31, 35)], 82: (4, 31)}),
    ((55, 41, 78, 93),    {34: (59, 70), 58: (32, 59), 70: (37, 62), 82: (33, 62)}),
    ((79, 41, 101, 93),   {34: (83, 92), 46: (89, 91), 58: (62, 91), 70: (64, 91), 82: (64, 91)}),
    ((102, 41, 124, 93),  {34: (106, 115), 58: (92, 119), 70: (93, 120), 82: (93, 120)}),
    ((64, 2, 94, 40),     {10: (62, 91), 22: (62, 91), 34: (73, 82), 46: (62, 87)}),
]

LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
HARD = ("DP16KD", "MULT18X18D")


def in_spans(spans, x, y):
    span = spans.get(y, [])
    if isinstance(span, tuple):
        span = [span]
    return any(first <= x <= last for first, last in span)


def in_rectangle(rectangle, x, y):
    x0, y0, x1, y1 = rectangle
    return x0 <= x <= x1 and y0 <= y <= y1


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ---------------------------------------------------------------------------
# Grade from the netlist
# ---------------------------------------------------------------------------
slices = set()
for name, cell in ctx.cells:
    match = re.match(r"core\.slice\[(\d+)\]\.", name)
    if match:
        slices.add(int(match.group(1)))
engines = len(slices)
if engines not in (7, 8) or slices != set(range(engines)):
    raise RuntimeError("floorplan: expected 7 or 8 engine slices, found %s" % sorted(slices))

# ---------------------------------------------------------------------------
# Hard blocks of each slice
# ---------------------------------------------------------------------------
# Only the block RAMs and multipliers of slice e and store group e go to
# region e, so slice 7 of the E = 8 build lands in the kept region. Slice
# logic is not constrained. The static placer spreads cells without regard
# to regions and moves them into their regions only when it legalises, so
# fenced slice logic was pulled far from its solved positions and the
# refinement that follows ran for more than an hour. The logic follows its
# block RAMs and multipliers instead.
names = ["slice%d" % index for index in range(len(REGIONS))]
blocks = {}
for name, cell in ctx.cells:
    kind = str(cell.type)
    match = re.match(r"core\.(?:slice|store\.group)\[(\d+)\]\.", name)
    if match and kind in HARD:
        blocks.setdefault((int(match.group(1)), kind), []).append(name)

# ---------------------------------------------------------------------------
# Region bels
# ---------------------------------------------------------------------------
# Every block RAM and multiplier of the design is held in a region. The
# refinement swaps a cell with the occupant of the bel it tries and checks
# the region of the moving cell only, so a free block could push a slice
# block out of its region. The refinement then looks for a bel of the
# region in a window around the displaced cell, which finds none once the
# window has shrunk to a few tiles between multiplier or block RAM rows,
# and it never returns. The sites a slice does not use, and the kept region
# in the E = 7 build, form the region "other" for the remaining blocks.
for name in names + ["link", "link_fifo", "other"]:
    ctx.createRectangularRegion(name, 0, 0, -1, -1)

capacity = {}
claimed = set()


def add(region, bel, kind):
    ctx.addBelToRegion(region, bel)
    capacity[(region, kind)] = capacity.get((region, kind), 0) + 1
    if kind in HARD:
        if bel in claimed:
            raise RuntimeError("floorplan: %s is in two regions" % bel)
        claimed.add(bel)


hard_sites = {}
spare = []
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind not in LOGIC and kind not in HARD:
        continue
    location = ctx.getBelLocation(bel)
    x, y = location.x, location.y
    if kind in LOGIC:
        if in_rectangle(LINK, x, y):
            add("link", bel, kind)
        for index, (rectangle, spans) in enumerate(REGIONS):
            if in_rectangle(rectangle, x, y):
                add(names[index], bel, kind)
        continue
    if kind == "DP16KD" and in_spans(LINK_FIFO, x, y):
        add("link_fifo", bel, kind)
        continue
    owner = [index for index, (rectangle, spans) in enumerate(REGIONS) if in_spans(spans, x, y)]
    if len(owner) > 1:
        raise RuntimeError("floorplan: %s is in two regions" % bel)
    if owner and owner[0] < engines:
        hard_sites.setdefault((owner[0], kind), []).append((x, y, bel))
    else:
        spare.append((kind, bel))


# The sites of each kind nearest the slice's main multiplier row and its
# rectangle serve the slice, and those it leaves over go to "other".
def site_order(index, main):
    x0, y0, x1, y1 = REGIONS[index][0]
    return lambda site: (abs(site[1] - main), max(x0 - site[0], 0, site[0] - x1), site[1], site[0])


ebr_sites = {}
for index in range(engines):
    rows = {}
    for x, y, bel in hard_sites.get((index, "MULT18X18D"), []):
        rows[y] = rows.get(y, 0) + 1
    main = max(rows, key=rows.get)
    for kind in HARD:
        sites = sorted(hard_sites.get((index, kind), []), key=site_order(index, main))
        used = len(blocks.get((index, kind), []))
        if used > len(sites):
            raise RuntimeError("floorplan: %s needs %d %s, holds %d" % (names[index], used, kind, len(sites)))
        for x, y, bel in sites[:used]:
            add(names[index], bel, kind)
        spare.extend((kind, bel) for x, y, bel in sites[used:])
        if kind == "DP16KD":
            ebr_sites[index] = sites[:used]
for kind, bel in spare:
    add("other", bel, kind)

# ---------------------------------------------------------------------------
# Cell constraints
# ---------------------------------------------------------------------------
# FLOORPLAN=link keeps only the link region, for placers that cannot
# legalise block RAMs in regions (the heap placer).
link_only = os.environ.get("FLOORPLAN") == "link"
counts = {}
for name, cell in ctx.cells:
    kind = str(cell.type)
    match = re.match(r"core\.(?:slice|store\.group)\[(\d+)\]\.", name)
    if link_only and not name.startswith("link."):
        continue
    if match and kind in HARD:
        region = names[int(match.group(1))]
    elif name.startswith("link.u_link_fifo.") and kind in HARD:
        region = "link_fifo"
    elif kind in HARD:
        region = "other"
    elif name.startswith("link.") and kind in LOGIC:
        region = "link"
    else:
        continue
    ctx.constrainCellToRegion(name, region)
    counts[(region, kind)] = counts.get((region, kind), 0) + 1

# ---------------------------------------------------------------------------
# Core reset copies
# ---------------------------------------------------------------------------
# Every core unit has a registered copy of the core reset, named after the
# unit in rtl/core/prach_core.v and rtl/top/prach_top.v. The copy of each
# slice is held in its slice region and the link copy in the link region.
# The other units have no logic region, because their logic is not
# constrained (run 11 of runs/pnr-grade8.md), so their copies are placed by
# their loads. A copy that is missing or merged stops the floorplan.
HELD_COPIES = ["core.slice[%d].reset_copy" % index for index in range(engines)] + ["link_core_reset"]
FREE_COPIES = ["core.search[0].reset_copy", "core.search[1].reset_copy", "core.store_reset",
               "core.dispatch_reset", "core.reduce_reset", "core.build_reset", "core.capture_reset",
               "capture_core_reset", "eth_core_reset", "ctrl_core_reset"]

copy_cells = {}
for name, cell in ctx.cells:
    for copy in HELD_COPIES + FREE_COPIES:
        if name.startswith(copy + ".") and str(cell.type) == "TRELLIS_FF":
            copy_cells.setdefault(copy, []).append(name)
wrong = [copy for copy in HELD_COPIES + FREE_COPIES if len(copy_cells.get(copy, [])) != 1]
if wrong:
    raise RuntimeError("floorplan: reset copies without exactly one flop: %s" % ", ".join(wrong))
for index, copy in enumerate(HELD_COPIES):
    region = "link" if copy == "link_core_reset" else names[index]
    if not link_only or region == "link":
        ctx.constrainCellToRegion(copy_cells[copy][0], region)
        counts[(region, "TRELLIS_FF")] = counts.get((region, "TRELLIS_FF"), 0) + 1

for name in names + ["link", "link_fifo", "other"]:
    for kind in LOGIC + HARD:
        used = counts.get((name, kind), 0)
        sites = capacity.get((name, kind), 0)
        if used > sites:
            raise RuntimeError("floorplan: %s needs %d %s, holds %d" % (name, used, kind, sites))

# ---------------------------------------------------------------------------
# Block RAM anchors
# ---------------------------------------------------------------------------
# The block RAMs are bound to sites of their region before placement, so
# the placer solves the slice logic around them from the first iteration.
# The engine, accumulator and lane blocks take the sites nearest the
# slice's main multiplier row and its rectangle, the store group the rest.
# A weak binding lets the refinement move them inside the region.
UNITS = (".engine.", ".accumulator.", ".lane.", "core.store.group[")


def unit_order(name):
    rank = next(rank for rank, key in enumerate(UNITS) if key in name)
    return [rank] + natural(name)


anchored = 0
for index in range(0 if link_only else engines):
    names_in_order = sorted(blocks.get((index, "DP16KD"), []), key=unit_order)
    for name, (x, y, bel) in zip(names_in_order, ebr_sites[index]):
        ctx.bindBel(bel, ctx.cells[name], STRENGTH_WEAK)
        anchored += 1

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
print("floorplan: %d engine slices, %d block RAMs anchored, %d core reset copies, %d held in regions"
      % (engines, anchored, len(copy_cells), len(HELD_COPIES) if not link_only else 1))
for name in names + ["link", "link_fifo", "other"]:
    line = "floorplan: %-9s" % name
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
        if counts.get((name, kind)) or (kind in HARD and capacity.get((name, kind))):
            line += "  %s %d/%d" % (kind, counts.get((name, kind), 0), capacity[(name, kind)])
    print(line)
