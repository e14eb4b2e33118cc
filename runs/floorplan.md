# Whole-device floorplan at grade 8

Both netlists were synthesized from commit 19100ac with
`make synth GRADE=8` (E = 7) and `make synth GRADE=7` (E = 8). Every run
below is seed 1 at speed 8 with `--placer static`. Placement runs used the
nextpnr command of `flow/pnr.sh` with `--pre-place` pointing at the
floorplan under test, `--no-route` and `--threads 1` added. The final
routed run is `FLOORPLAN=1 JSON=build/synth8/prach_top.json sh flow/pnr.sh`
on commit ae661d2 of `flow/floorplan.py`, confined to one processor with
`taskset`.

With `--no-route`, nextpnr writes no critical path, so the placement runs
are compared by the estimate per clock, the HPWL after legalisation and
the Manhattan length of connections between placed cells. The lengths
were taken from the written netlist with a short script that is not part
of the repository.

## Floorplan

The device is split into a row of four regions above row 41 and the link
with four regions below it. The link rectangle (x 2 to 30, y 41 to 93)
lies beside bank 6. Each slice region holds 26 EBR and 18 MULT sites, the
10 EBR and 18 MULT of a slice plus the 16 EBR of its store group at E = 7.
Region 7 holds 24 EBR and 18 MULT, a slice with its 14-block group at
E = 8, and its sites are kept free of slices in the E = 7 build. The
regions are listed below.

| Region | Rectangle x, y | EBR rows | MULT rows | Slice |
|---|---|---|---|---|
| 0 | 2..32, 2..40 | 22, 46 | 10, 34 | 0 |
| 1 | 33..63, 2..40 | 22, 46 | 10, 34 | 1 |
| 7 | 64..94, 2..40 | 22, 46 | 10, 34 | 7 at E = 8 |
| 2 | 95..124, 2..40 | 22, 46 | 10, 34 | 2 |
| 3 | 31..54, 41..93 | 70, 82 | 34, 58 | 3 |
| 4 | 55..78, 41..93 | 70, 82 | 34, 58 | 4 |
| 5 | 79..101, 41..93 | 46, 70, 82 | 34, 58 | 5 |
| 6 | 102..124, 41..93 | 70, 82 | 34, 58 | 6 |

The split follows from the block sites. The upper half has two MULT rows
and two EBR rows, the lower half one MULT row and two EBR rows, so the
lower regions take 5 MULT each from row 34 and the upper regions take rows
22 and 46, except two sites of row 46 that region 5 uses. Seven slice
regions and region 7 claim 206 of the 208 EBR, and the link FIFO takes the
other two at x 26 and 28 of row 70. In the E = 7 build the peak search,
report builder, drop queue and MAC memories (10 EBR) can only use the
sites of region 7. In the E = 8 build they use the two sites left in each
slice region. The regions claim 144 MULT and leave 12 in row 34 for the 6
of the peak search.

The link uses 7,669 of the 11,368 LUT sites of its rectangle at both
grades.
Region 3 takes the block sites under the link, so its block RAMs lie up to
27 columns left of its rectangle.

## Run 1, link region only

The reference is `flow/floorplan.py` of commit 19100ac, one link region
of x 2 to 52 and y 28 to 93. The placement estimate was 82.3 MHz on the
core clock and 104.6 MHz on the link clock (all clocks under Results).

## Run 2, slice logic in rectangles

The first floorplan constrained every cell of a slice and its group to the
region's rectangle and block sites. Legalisation of the logic added
237,309 to the HPWL, against 58,104 in run 1, and the refinement that
follows had not reached its fifth iteration after 76 minutes, where run 1
reaches it in about 2 minutes, so the run was stopped. The E = 8 netlist
behaved the same (HPWL +332,697, stopped after 58 minutes of refinement).

```
run 1  Info: HPWL after legalise: 580205.000000 (delta: 58104.000000)
run 2  Info: HPWL after legalise: 673254.000000 (delta: 237309.281250)
```

nextpnr's static placer spreads cells by density over the whole die and
applies region constraints only in its legaliser, which searches outward
from each cell's solved position for a site in the cell's region. Slice
logic solved in another slice's area was therefore moved across the die
in one step.

## Run 3, block RAMs bound before placement

To give the analytic placement the floorplan from the start, the block
RAMs of each slice were bound to sites of its region before placement,
first the 16 group blocks and then all 26. With all 26 bound, the HPWL
after the block legalisation fell from 558,078 to 472,084, but the logic
legalisation still added 217,765. Neither refinement reached its fifth
iteration, and the runs were stopped after 16 minutes (all 26 bound) and
26 minutes (group only) of refinement.

## Run 4, regions of block sites

The regions now constrain only the block RAMs and multipliers of slice e
and group e, and the 26 block RAMs of each slice are bound to sites of its
region with a weak binding before placement. Engine, accumulator and lane
blocks take the EBR row nearest the slice's main MULT row, the group the
rest. Slice logic is left free and follows its blocks. The link logic
keeps its region.

The logic legalisation added 58,777 to the HPWL, as in run 1, and the
refinement ended after 690 s. The final wirelength fell from 500,069 to
437,534. The link clock estimate rose from 104.6 to 128.9 MHz and the core
clock stayed near run 1, 80.6 against 82.3 MHz. The cells of each slice
now span 24 to 36 columns and 27 to 42 rows (5th to 95th percentile),
where run 1 spread slice 1 over 92 columns.

The lengths below, in tiles, show where the core clock is held. Paths
inside a slice and between a slice and its group became shorter, while
the connections from the store, reducer and dispatcher to every slice
became longer, because the slices now sit at fixed places around the die
and those units have to reach all of them.

| Connection, maximum / 99th percentile | Run 1 | Run 4 |
|---|---|---|
| Inside a slice | 90 / 39 | 85 / 35 |
| Group memory to slice | 78 / 72 | 43 / 33 |
| Slice to group memory | 99 / 86 | 53 / 45 |
| Store to group | 100 / 95 | 117 / 111 |
| Reducer to slice | 51 / 50 | 88 / 87 |
| Dispatcher to slice | 87 / 78 | 103 / 101 |

## Run 5, accumulator blocks toward the centre

A variant put the accumulator blocks on the EBR row nearest the die centre
and left the rectangle's logic sites out of the regions. It reached an
HPWL of 475,518 after legalisation, but its refinement had not reached its
fifth iteration after 28 minutes and was stopped. The cause was
not isolated, so run 4 was kept as it stands, with the rectangle's logic
sites in the regions.

## Run 6, routed at grade 8

Run 4 was routed with the same command and then reproduced with
`flow/pnr.sh` from commit ae661d2, with the same placement and the same
result. Router2 converged after 96 iterations, in 397 s with one thread
and in 567 s through `flow/pnr.sh`. The link-only floorplan of run 1 on
the same netlist did not route. Its overuse fell to 1,185 wires at
iteration 24 and rose again to 9,824 at iteration 46, where the run was
stopped 52 minutes after its start. The link clock meets its 120 MHz
target on a routed result for the first time. The figures are in the table
under Results.

The core clock is held by the root inverse that the dispatcher sends to
every slice. The ZC generator turns it into the first phase step in the
cycle of arrival, so the 6.3 ns route to slice 6 and 4.2 ns of carry logic
fall in one cycle.

```
clk-to-q  0.40  0.40 Source core.dispatch.slice_inverse_TRELLIS_FF_Q.Q
routing   6.33  6.72 Net core.slice_inverse[1] (42,48) -> (98,71)
setup     0.00 10.95 Source core.slice[6].engine_slice.lane.zc.successor_..._TRELLIS_FF_Q.M
```

Registering the inverse inside each slice, or sending the registered
first step instead, takes the route out of that path. The next endpoints
of the core clock, by arrival time in the routed report, are listed below.
All are near 100 MHz, so the floorplan alone does not bring the core clock
to 125 MHz.

| Arrival, ns | Endpoint | Cause |
|---|---|---|
| 9.99 | slice 2 lane product register | lane multiplier in row 34, its coefficient registers in rows 21 to 24 |
| 9.69 | peak search 0 float unit register | logic of the search unit |
| 9.54 | slice 0 engine queue write pointer | logic inside the engine |
| 9.47 | slice 5 twiddle product register | engine multiplier in row 34, 7 rows above the slice's rectangle |
| 9.39 | dispatcher queue head | logic of the dispatcher |
| 9.33 | slice 5 square register | accumulator multiplier in row 34 |
| 9.25 | slice 6 engine control registers | reset register `core.build.rst`, which drives the whole core |

The multiplier sites of row 34 are the weak point of the floorplan. Every
region takes 5 of its 18 multipliers there, and the lower regions reach
them across their upper edge.

## Run 7, E = 8 in the same floorplan

The E = 8 netlist places in the same floorplan, with slice 7 in region 7
and 192 block RAMs bound. The run was repeated with commit ae661d2 of
`flow/floorplan.py` and gave the same placement. The estimates at speed 8
are compared below with the link-only floorplan of run 1, placed with
the E = 8 netlist. At speed 8 the 100 MHz core clock of grade 7 asks about as much
as 116 MHz (specification, Section 2.3).

| Clock | Target at grade 7, MHz | Link region only | Run 7 |
|---|---|---|---|
| core_clk | 100.0 | 69.8 | 63.9 |
| link_sclk | 120.0 | 89.0 | 114.2 |
| eth_tx_clk | 125.0 | 114.3 | 138.4 |
| rgmii_rxc | 125.0 | 125.5 | 114.1 |
| osc_50m (ctrl) | 50.0 | 74.2 | 98.7 |
| sram_domain_clk | 100.0 | 448.2 | 189.8 |

The HPWL after legalisation fell from 779,946 to 624,458. The core clock
estimate is lower than with the link region alone. The dispatcher's
connections to the slices reach 163 tiles, to slice 2 in the upper right
corner, against 118 without slice regions.

![Placement of run 6](floorplan-grade8.png)

![Placement of run 7, E = 8](floorplan-e8.png)

The pictures use the colours of `runs/pnr-grade8.md` and outline the
rectangles of `flow/floorplan.py`. Slice logic is not held inside its
rectangle. Slice 3 (blue) shares the link area (brown) because its block
RAMs lie under the link.

## Results

The placement estimates and routed results of the E = 7 netlist are
summarized below.

| Clock | Target MHz | Run 1, estimate | Run 4, estimate | Run 6, routed |
|---|---|---|---|---|
| core_clk | 125.0 | 82.3 | 80.6 | 91.3 |
| link_sclk | 120.0 | 104.6 | 128.9 | 125.0 |
| eth_tx_clk | 125.0 | 138.5 | 148.1 | 132.3 |
| rgmii_rxc | 125.0 | 133.3 | 143.4 | 140.0 |
| osc_50m (ctrl) | 50.0 | 86.5 | 91.2 | 80.3 |
| sram_domain_clk | 100.0 | 721.0 | 130.1 | 195.7 |
| HPWL after legalisation | | 580,205 | 490,081 | |
| Wirelength after refinement | | 500,069 | 437,534 | |
| Routing | | not converged | | converged, 96 iterations |

## Not checked

Only seed 1 was run, and hold is not analysed, as before. The stall of
the refinement in runs 2, 3 and 5 was explained later (run 9 of
`runs/pnr-grade8.md`): a block RAM or multiplier without a region could
push a slice block out of its region, and the refinement then looped
forever looking for a bel of that region. Every block now has a region. The E = 8 netlist was placed but not routed,
and only at speed 8. The link rectangle is the setting that the link
receiver work may change, and region 3 depends on it for its logic area.
No run tried other slice orders or other EBR assignments inside a region
beyond those listed.
