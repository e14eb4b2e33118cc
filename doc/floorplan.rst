.. ===========================================================================
.. floorplan.rst : regions of the grade-8 and grade-7 builds
.. ===========================================================================

==============================
Floorplan
==============================

1. Design
=========

The floorplan places each engine slice with the block RAMs of its store
group, keeps the link receiver beside bank 6, and reserves one region for
the eighth slice of the grade-7 build, so the grade-8 layout needs no
change when E goes from 7 to 8. It is applied by ``flow/floorplan.py``,
which ``flow/pnr.sh`` passes to nextpnr with ``--pre-place`` (``FLOORPLAN=0``
turns it off).

Only the block RAMs (DP16KD) and multipliers (MULT18X18D) of the core are
held in regions, together with all link logic. The logic of a slice is
not constrained. The static placer spreads cells over the die by density
and applies regions only when it legalises, so fenced slice logic was
moved across the die in one step and its refinement did not finish
(``runs/floorplan.md``, runs 2 and 3). The slice logic follows its hard
blocks instead, and the block RAMs of each slice are bound to their sites
with a weak binding before placement, so the placer solves the logic
around them from its first iteration.

Every hard block of the design has a region. A block without one could
be swapped into a slice region by the refinement and push a slice block
out, after which the refinement searched forever for a site of that
region (``runs/pnr-grade8.md``, run 9). The sites that the slices do not
use form the region ``other``, which holds the block RAMs and multipliers
of the store control, reducer, peak search, report builder, capture and
Ethernet units.

2. Device Grid
==============

The LFE5U-85F grid used by nextpnr has columns 0 to 126 and rows 0 to 95.
The hard block rows are listed below.

==========  ==========================  ==========
Row         Sites                       Kind
==========  ==========================  ==========
10, 34, 58  MULT18X18D, 52 each          multiplier
22, 46      DP16KD, 52 each              block RAM
70, 82      DP16KD, 52 each              block RAM
==========  ==========================  ==========

Bank 6, which holds the link pairs and the forwarded clock, lies on the
left edge from row 47 to row 92.

3. Regions
==========

The regions are listed below. The rectangle is the logic area that the
slice is expected to take, and it stays in the region so that the
refinement draws its moves from it. The block sites are given per row as
column spans.

=========  ================  ==================================  ==============================  ===================================
Region     Rectangle x, y    Block RAM sites, row: columns       Multiplier sites, row: columns  Holds
=========  ================  ==================================  ==============================  ===================================
link       2..30, 41..93     none                                none                            link logic, all lanes and the merge
link_fifo  none              70: 26 and 28                       none                            link FIFO block RAMs
slice0     2..32, 2..40      22: 4..31, 46: 4..31                10: 4..31, 34: 4..13            slice 0 and store group 0
slice1     33..63, 2..40     22: 33..60, 46: 33..60              10: 32..59, 34: 36..45          slice 1 and store group 1
slice7     64..94, 2..40     22: 62..91, 46: 62..87              10: 62..91, 34: 73..82          slice 7 and store group 7 at E = 8
slice2     95..124, 2..40    22: 93..120, 46: 93..120            10: 92..119, 34: 96..105        slice 2 and store group 2
slice3     31..54, 41..93    70: 4..24 and 31..35, 82: 4..31     34: 26..35, 58: 4..31           slice 3 and store group 3
slice4     55..78, 41..93    70: 37..62, 82: 33..62              34: 59..70, 58: 32..59          slice 4 and store group 4
slice5     79..101, 41..93   46: 89..91, 70: 64..91, 82: 64..91  34: 83..92, 58: 62..91          slice 5 and store group 5
slice6     102..124, 41..93  70: 93..120, 82: 93..120            34: 106..115, 58: 92..119       slice 6 and store group 6
other      none              every site left over                every site left over            all other hard blocks
=========  ================  ==================================  ==============================  ===================================

The exact spans are those of ``REGIONS`` in ``flow/floorplan.py``. Of the
spans of a slice region, the sites nearest the slice's main multiplier row
and its rectangle are given to the slice, as many as it uses, and the rest
go to ``other``. At E = 7 a slice uses 10 block RAMs (the conjugate table, 4 engine banks
and one twiddle lane, and 4 accumulator blocks, specification Section 2.7)
and its store group 16, which is 26. At E = 8 the group holds 14, which is 24.
Each slice uses 18 multipliers.

The split follows from the hard block rows. The upper half of the die has
two multiplier rows and two block RAM rows for four regions of 26 block
RAMs and 18 multipliers each. The lower half has one multiplier row and
two block RAM rows, so the four lower regions also take 5 multipliers each
from row 34, and region 3 takes the block RAM sites below the link, up to
27 columns left of its rectangle.

4. Eighth Slice
===============

Region ``slice7`` lies in the middle of the upper half, between slices 1
and 2, and is sized for a slice with its 14-block store group at E = 8:
24 block RAMs and 18 multipliers. The grade-7 build places slice 7 there
with no change to the other regions (``runs/pnr-grade8.md``, run 15). In
the grade-8 build the region holds no slice, and its sites belong to
``other``, where the peak search, report builder, drop queue and MAC
memories use them.

The units that reach every slice (store control, dispatcher and reducer)
are not held in a region. With the slices at fixed places around the die,
their connections to the slices grew longer than without slice regions
(``runs/floorplan.md``, runs 4 and 7), and at E = 8 the dispatcher's
connections reach 163 tiles.

5. Picture
==========

The committed picture of the routed grade-8 run is
``runs/pnr-grade8-run14.png``. Each slice has its own colour, the store is
olive, the reducer, search units, dispatcher and builder are navy and the
link is brown, and the rectangles of Section 3 are outlined.

6. Limits
=========

The heap placer cannot legalise block RAMs held in regions
(``runs/pnr-grade8.md``, run 13), so ``FLOORPLAN=link`` keeps only the link
region for trials with that placer. A region for the ctrl logic stalled the
static placer's legalisation and was not kept (run 11). No other slice
order and no other block assignment within a region was tried beyond those
recorded in ``runs/floorplan.md``.

