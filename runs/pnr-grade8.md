# Place and route at grade 8

Each run below is `make pnr GRADE=8 SEED=n` on the whole design (LFE5U-85F,
CABGA381, speed 8, `--placer static`, no allow-fail or allow-unconstrained
option). Figures are from nextpnr's final timing report of that run.

## Run 1, seed 1

The netlist came from the working tree between commits a096772 and 389f585,
with the IDFT engine and the link receiver still under development. The run
took 45 minutes on a machine loaded by unit simulations (load average 30 to
60).

| Clock | Target MHz | Achieved MHz | Result |
|---|---|---|---|
| core_clk | 125.0 | 98.6 | failed |
| link_sclk | 120.0 | 74.2 | failed |
| eth_tx_clk | 125.0 | 150.5 | met |
| rgmii_rxc | 125.0 | 162.9 | met |
| osc_50m (ctrl) | 50.0 | 112.3 | met |
| sram_domain_clk | 100.0 | 200.9 | met |

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 47,578 | 83,640 |
| TRELLIS_FF | 49,288 | 83,640 |
| TRELLIS_RAMW | 577 | 10,455 |
| DP16KD | 194 | 208 |
| MULT18X18D | 132 | 156 |
| TRELLIS_IO | 98 | 365 |

The core clock is limited inside the occasion store. Its stage-4 decision
runs through eleven logic levels from the stage-3 lane state to the write
target register, 10.1 ns in all.

```
clk-to-q  0.40  0.40 Source core.store.s3_lane_TRELLIS_FF_Q_2.Q
logic     0.18  4.87 Source core.store.s3_open_LUT4_B_Z_LUT4_Z_1.F
logic     0.19  5.56 Source core.store.close_reason_L6MUX21_Z_D1_PFUMX_Z_ALUT_LUT4_Z.OFX
routing   1.41  8.04 Net core.store.close_now (75,24) -> (88,31)
logic     0.19  9.66 Source core.store.complete_now_L6MUX21_SD_Z_L6MUX21_Z_5_D1_PFUMX_Z_ALUT_LUT4_Z.OFX
setup     0.00 10.14 Source core.store.word_target_LUT4_Z_D_LUT4_Z_D_TRELLIS_FF_Q.M
```

The link clock is limited by placement rather than logic. One LUT of lane 2's
emit logic was placed at (66,25), far from the lane at (16,72), and the two
routes to it and back cost 8.2 ns of a 13.5 ns path.

```
logic     0.33  5.11 Source link.g_lane[2].u_lane.emit_..._CCU2C_S0$CCU2_COMB0.F
routing   4.70  9.81 Net link.g_lane[2].u_lane.emit_..._CCU2C_A0_S1[4] (16,72) -> (66,25)
routing   3.48 13.48 Net link.g_lane[2].u_lane.emit_..._LUT4_C_Z (66,25) -> (28,59)
```

nextpnr 0.11 reports no hold analysis for the ECP5, so hold is unchecked.

![Placement of run 1](pnr-grade8-run1.png)

The picture colours each engine slice on its own, the store in olive, the
reducer, peak search, dispatcher and report builder in navy, the link in
brown and the Ethernet and control logic in grey.

## Run 2, seeds 1 to 3

The netlist came from the RTL of commit c8a3942 with the store timing work
(out of context 153 to 164 MHz) and the final IDFT engine. Three seeds ran
side by side on a lightly loaded machine. Routing with router1 took 20 to 31
minutes per seed. Seed 3 was stopped after 31 minutes of routing with 27,000
arcs still overused, so only its placement estimate is known.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 (placement) |
|---|---|---|---|---|
| core_clk | 125.0 | 110.9 | 96.5 | 72.4 |
| link_sclk | 120.0 | 73.4 | 74.4 | 62.5 |
| eth_tx_clk | 125.0 | 156.0 | 142.5 | 160.6 |
| rgmii_rxc | 125.0 | 145.7 | 160.3 | 145.8 |
| osc_50m (ctrl) | 50.0 | 117.4 | 121.2 | 96.1 |
| sram_domain_clk | 100.0 | 204.3 | 299.8 | 212.3 |

The store no longer limits the core clock. Seed 1 ends in the dispatcher,
where the vector count S x R was multiplied from the store's hand-over
register in the cycle of the take (9.0 ns, 5.8 ns of it routing). Seed 2
ends in engine slice 6, whose lane fetch logic is driven through control
flops named after slice 0.

```
clk-to-q  0.40  0.40 Source core.slice[0].engine_slice.engine.closing_..._TRELLIS_FF_Q_1.Q
routing   3.22  3.62 Net core.slice[0].engine_slice.engine.closing_..._Q[0] (35,83) -> (35,15)
routing   2.76  8.53 Net core.slice[6].engine_slice.engine.accept (35,21) -> (58,54)
setup     0.00 10.36 Source core.slice[6].engine_slice.lane.fetch_LUT4_Z_C_TRELLIS_FF_Q.DI
```

The link paths show the same pattern, with one net passing through cells
named after lanes 7, 3 and 6. Yosys had merged control flops of identical
instances after flattening, because every engine slice starts its jobs in
the same cycle and every lane receiver runs the same training and gearbox
counters. The merged flops then drive all instances from one place, and
the placer cannot keep any instance together. In the link, 11.3 of the
13.6 ns path is routing.

The fixes for the next run are to keep the hierarchy of `engine_slice` and
`lane_rx` through synthesis, so no flop is shared between instances, and to
register the vector count in the dispatcher one cycle before the take.
Router2 is tried on two of the seeds to shorten routing.

![Placement of run 2, seed 1](pnr-grade8-run2.png)

## Run 3, seeds 1 to 3

The netlist came from commit 82e91c6, with the engine-slice hierarchy kept
and the vector count registered in the dispatcher. Seed 1 ran router1 and
seeds 2 and 3 router2. Router2 finished seed 3 in 12 minutes (696 s of
routing). On seed 2 its overuse rose from 1,098 to 2,351 wires between
iterations 32 and 46, and seed 1 with router1 still had 78,000 arcs to
route after 11 minutes, so both were stopped.

| Clock | Target MHz | Seed 3 |
|---|---|---|
| core_clk | 125.0 | 83.3 |
| link_sclk | 120.0 | 70.8 |
| eth_tx_clk | 125.0 | 135.8 |
| rgmii_rxc | 125.0 | 119.2 |
| osc_50m (ctrl) | 50.0 | 90.8 |
| sram_domain_clk | 100.0 | 276.9 |

The run was worse than run 2, and the log shows why. Yosys kept the seven
engine slices but not the lane receivers, because `lane_rx` is
parameterized and the attribute was set on the module before its derived
copy was made, so the link path still passes through cells of lanes 4, 2
and 5 (12.5 of 14.1 ns routing). The core clock now ends in the store
control, whose decision logic was placed between rows 32 and 55, so 10.1
of its 12.0 ns is routing.

```
clk-to-q  0.40  0.40 Source core.store.s3_lane_TRELLIS_FF_Q_2.Q
routing   1.72  6.16 Net core.store.s3_good_..._D[1] (89,55) -> (91,33)
routing   2.40 11.71 Net core.store.close_now (90,53) -> (90,32)
setup     0.00 12.01 Source core.store.drop_pending_TRELLIS_FF_Q.DI
```

For run 4 the attribute is set after `hierarchy`, on every derived copy
of `lane_rx` and `engine_slice`, and a floorplan (`flow/floorplan.py`)
keeps the link beside bank 6 and the store control in one block. Seeds 1
and 2 use the floorplan and seed 3 does not, with router2 on all three.

![Placement of run 3, seed 3](pnr-grade8-run3.png)

## Run 4, seeds 1 to 3

The netlist came from commit 582c23c, with the hierarchy of every engine
slice and lane receiver kept (the log lists all 8 lanes and 7 slices) and
48,889 LUT4 sites in use. Seeds 1 and 2 ran with the floorplan of
`flow/floorplan.py`, which put 10,404 cells in the link region and 4,228
in the store-control region, and seed 3 without it, all with router2.
The figures below are nextpnr's estimates after placement.

| Clock | Target MHz | Seed 1, floorplan | Seed 2, floorplan | Seed 3 |
|---|---|---|---|---|
| core_clk | 125.0 | 75.8 | 77.5 | 89.3 |
| link_sclk | 120.0 | 109.0 | 98.9 | 57.4 |
| eth_tx_clk | 125.0 | 139.8 | 148.9 | 150.7 |
| rgmii_rxc | 125.0 | 128.8 | 139.8 | 123.7 |
| osc_50m (ctrl) | 50.0 | 111.4 | 104.2 | 82.5 |

The link region takes the link clock from 57 to 99 and 109 MHz, so the
remaining link paths are local. The store-control region does not help the
core clock, because the store's decision still drives its group memories
all over the die. Router2 did not converge on any seed in 20 minutes, with
6,000 to 13,000 wires still overused, against 12 minutes for run 3, seed 3,
so the denser link region costs routing effort. The next step is to widen
the link region, drop the store-control region, and register the store's
drop and close decisions once more before they fan out.

## Run 5, seeds 4 and 5

The netlist of run 4 was placed again with only the link region, widened
to columns 2 to 52 and rows 28 to 93 (commit aab7ded of
`flow/floorplan.py`). After placement nextpnr estimated the link clock at
117.5 and 84.8 MHz and the core clock at 74.7 and 69.6 MHz. Router2 came
down to 840 overused wires on seed 4 and then rose again to 1,549 by
iteration 58, and seed 5 stood at 1,522 after 36 iterations, so neither
seed had routed when the work landed, after 30 minutes of routing.

Across runs 2 to 5 the link region is the one change that clearly helps
the link clock. The core clock is held by the store's decision logic and
its fan-out to the group memories of every slice, which no region fixed,
and the next attempt is in the RTL: one more register stage between the
store's close and drop decisions and the logic they drive, and a write
register per group placed beside its memory.

## Run 6, slice strips

The netlist of run 4 (commit 582c23c) was placed with eight full-height
strips of one and a half EBR and multiplier groups each (columns 11-24,
25-37, 38-51, 52-66, 67-80, 81-93, 94-107 and 108-123, 24 EBR and 18
multipliers in each), one engine slice in each of the first seven and the
eighth kept free. The store groups were left free, because a group takes
16 EBR at E = 7 and a strip holds 24. With the link region of run 5 the
placement estimate of the core clock fell from 69.6-74.7 to 59.3 MHz and
the link estimate was 97.8 MHz. With the link region narrowed to columns
2 to 24 beside bank 6, the static placer did not converge in 20 minutes.
A full-height strip stretches a slice over the EBR rows 22 to 82 and the
multiplier rows 10 to 58, while an unconstrained slice gathers into a
compact block, so strips were dropped and both runs were stopped.

## Run 7, pipelined store, link and Ethernet transmit

The netlist of commit bd13d6e holds the pipelined link receiver (every
lane 509 LUT4, its own reset synchronizer), the store with a central and a
per-group write register, the faster peak search, the Ethernet transmit
fixes and the first capture, MDIO and flash units. It was placed on four
seeds with the link region of `flow/floorplan.py` (columns 2 to 40, rows
38 to 93, every flop on link_sclk) and routed with router2. The placement
estimates are given below.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 125.0 | 67.8 | 69.8 | 71.4 | 82.2 |
| link_sclk | 120.0 | 106.8 | 126.0 | 117.4 | 135.5 |
| rgmii_rxc | 125.0 | 103.4 | 135.1 | 117.4 | 137.4 |
| eth_tx_clk | 125.0 | 78.9 | 61.6 | 69.5 | 72.4 |
| sram | 100.0 | 70.0 | 40.9 | 54.8 | 50.7 |

The link clock now reaches its target in the estimate on two seeds.
Router2 diverged on every seed: the overused wires fell to about 6,500
by iteration 18 to 26 and rose to 11,000-13,000 by iteration 23 to 32, and
the runs were stopped after 40 minutes. The link-region heatmaps of the
link record (`runs/link-floorplan.md`) place the growing overuse in the
core on the right of the die, around the peak search units, engine slices
0, 3 and 6 and the reducer. The sram and eth_tx estimates fell from 393-474
and 130-135 MHz in run 5 to the figures above when the capture unit and
its readout path came in. No routed report exists to name the path, and
the capture unit cannot be placed out of context, because its flops with
`syn_useioff` must go into I/O cells.

## Run 8, placer density and router1

The netlist of commit dd242b2 adds the store at 177.7-182.8 MHz out of
context with its groups kept as hierarchy. Two changes aimed at the
congestion of run 7. The heap placer with a density limit of 0.7 failed on
both seeds before placement, because it could not legalize a flop of the
link clock meter in ctrl that the link region now holds
(`ctrl.u_clock_meter.g_clock[0]`). The static placer with router1 gave the
estimates below, and router1 still had about 246,000 arcs to route after
39,000 iterations on seed 1 with no fall, so all four seeds were stopped.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 125.0 | 67.9 | 73.1 | 63.7 | 59.3 |
| link_sclk | 120.0 | 138.0 | 125.3 | 98.9 | 123.1 |
| rgmii_rxc | 125.0 | 144.6 | 117.1 | 133.4 | 123.9 |
| eth_tx_clk | 125.0 | 75.2 | 81.7 | 61.2 | 64.1 |
| sram | 100.0 | 42.9 | 52.2 | 54.9 | 55.7 |

No whole-device run of the current design has routed. The best routed
figures remain those of run 2 (core 110.9 MHz, link 73.4 MHz), on a design
without capture, MDIO, flash and the cross-root rule. Three attempts since
then (the link region, the slice strips, and the pipelined RTL with two
placer and router settings) have not closed the core clock. What limits it
now is routing congestion in the core, which grew with the faster peak
search (3,371 LUT4 per unit against 2,096) and the report builder (3,245
against 839), and the sram and eth_tx paths of the capture unit.

## Run 9, the refinement that never returned

The netlists of commits 8c947cc and 2b7c43b (the root inverse registered
in each slice, one core reset copy per slice) were placed with the
whole-device floorplan of `flow/floorplan.py` on four seeds each. On all
eight, the simulated-annealing refinement that follows the static placer
printed its fifth iteration and then nothing for more than 35 minutes,
as runs 2, 3 and 5 of `runs/floorplan.md` had done. `--parallel-refine`
made no difference, because the static placer does not use it, and the
heap placer stopped before placement.

```
Info:   at iteration #5: temp = 0.000000, timing cost = 1865, wirelen = 543452
ERROR: Failed to expand region (0, 0) |_> (126, 95) of 197 DP16KDs
```

Samples of the running process (`perf`, `gdb`) found it in one small
function, always called from the same place. nextpnr's refinement picks
a random bel for a cell inside a window around it, clamped to the cell's
region, and loops until the bel is of the right type and in the region.
A move swaps the cell with the bel's occupant and checks the region of
the moving cell only. The peak search multipliers and the memories of the
search, report builder, drop queue and MAC had no region, so one of them
could push a slice's multiplier or block RAM out of its region. Once the
window has shrunk to a few tiles, a window around that cell between the
multiplier or block RAM rows holds no bel of its region, and the loop
never ends.

The floorplan now holds every block RAM and multiplier in a region. The
sites that a slice does not use and the kept region at E = 7 form a
region for the other blocks (13 of 24 EBR and 6 of 30 MULT at E = 7, 13
of 14 EBR and 6 of 12 MULT at E = 8). With it, the refinement of all four
seeds of 2b7c43b ended after 29 to 30 iterations (624 s on seed 3).

## Run 10, router2 congestion in the ctrl and capture logic

The placements of run 9's fix gave the estimates below, and router2
diverged on all four seeds. The overused wires fell to 564-951 by
iteration 33 to 45 and rose to 3,866-11,215 by iteration 73 to 100, where
the runs were stopped.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 125.0 | 63.5 | 63.8 | 67.3 | 62.8 |
| link_sclk | 120.0 | 128.9 | 130.4 | 146.7 | 126.3 |
| rgmii_rxc | 125.0 | 117.4 | 116.5 | 129.6 | 138.0 |
| eth_tx_clk | 125.0 | 68.8 | 70.0 | 74.7 | 73.2 |
| sram | 100.0 | 75.4 | 74.3 | 68.4 | 66.9 |
| osc_50m (ctrl) | 50.0 | 92.7 | 90.9 | 95.6 | 93.3 |

A repeat of seed 3 with `--router2-heatmap` showed two spots of overuse at
iteration 56 (1,500 overused wires), one at x 40 to 55, y 24 to 47, in
the middle of the die between slice regions 1 and 3, and one at the right
edge, x 112 to 127, y 40 to 63, beside the SRAM banks. By net, the ctrl
register selects, request and reply logic and MDIO command (about 1,100
overuse counts) and the capture slot table (`capture.sram`, 375) lead,
ahead of any engine slice (176 at most). The E = 8 netlist at speed 7 did
not get past the static placer's strict legalisation of 71,263 cells in
35 minutes.

Three changes followed. The capture unit's slot table, command check and
readout room test were registered (`runs/ooc-capture.md`, sram 138.1 to
143.9 MHz alone against 133), the slice multipliers moved into the
MULT18X18D's own input and output registers (8,400 fewer fabric flops,
engine slice 173.0 to 181.0 MHz alone), and the dispatcher, report
builder, float unit and store inputs were registered.

## Run 11, ctrl logic in the kept region

The netlist of commit 9a5c0aa, with the changes above, was placed with
the ctrl logic (3,368 LUT and 3,819 flops) held in the logic of the kept
region at E = 7 (8,928 sites). The static placer's strict legalisation of
59,250 cells had not finished after 15 minutes on any of four seeds, so
the ctrl region was taken out again.

## Run 12, router1 routes the current design

The netlist of commit 0173c39 (run 10's changes, ctrl region out) was
placed with the floorplan on four seeds. Router2 diverged again on all of
them (overuse at its lowest 831 to 1,143 wires at iterations 19 to 26,
1,188 to 2,134 ten to thirty iterations later), with the congestion map
now showing one spot, the ctrl logic between slice regions 1 and 3; the
spot beside the SRAM banks was gone. Router1 on the same placement of
seed 1 routed in about 25 minutes, the first routed result of the
current design. Every slice, search unit and the report builder met the
core clock.

| Clock | Target MHz | Seed 1, router1 |
|---|---|---|
| core_clk | 125.0 | 68.6 |
| link_sclk | 120.0 | 158.9 |
| rgmii_rxc | 125.0 | 124.4 |
| eth_tx_clk | 125.0 | 110.1 |
| sram | 100.0 | 108.7 |
| osc_50m (ctrl) | 50.0 | 98.0 |

`tools/check_timing.py` found no hold violation (worst same-clock margin
0.342 ns at a link data input against the assumed 0.30 ns of skew).
`tools/path_report.py` named the failing core endpoints (393 of 83,187):
the store (73), the capture message FIFO's write side (71), the
dispatcher (59), the reply FIFO's read side (57), the store's capture
memory (43), the link FIFO's read side (47) and the core side of the
capture unit (25). The worst runs from the link FIFO's block RAM through
the store's take decision into the reply FIFO's read pointer.

```
clk-to-q   4.099   4.099  source link.u_link_fifo.mem.0.1.DOA2
 routing   1.801   5.900  net lw_data[38] (28,70) -> (52,69)
   logic   0.180   7.754  source core.store.live_take_LUT4_Z.F
 routing   1.485   9.239  net core.store.in_lane_open_..._Q[3] (60,66) -> (84,63)
 routing   1.139  11.980  net capture.to_core.rd_bin_next_LUT4_Z_1_B[2] (100,61) -> (119,61)
   setup   0.000  14.576  capture.to_core.rd_data_q_TRELLIS_FF_Q_8.DI
```

eth_tx is held the same way, by the readout FIFO's block RAM output into
`eth_readout` through eight levels (-1.086 ns), and rgmii_rxc by the
receive MAC's payload index (-0.036 ns). The crossing check bounded every
crossing but the capture replies, whose endpoint arrival of 15.3 ns is
the core path above, not the crossing. It also flagged the flash MISO
input, which is sampled in step with the SCK that ctrl drives out and is
now taken as a ctrl input.

![Placement of run 12](pnr-grade8-run12.png)

## Run 13, heap placer

The heap placer cannot legalise block RAMs held in regions ("Failed to
expand region ... of 197 DP16KDs"), so it ran with the link region alone
(`FLOORPLAN=link`) at densities of 0.7 (seeds 1 and 2) and 0.6 (seed 3).
Its placements were twice as long in wire (900,000 to 1,000,000 against
490,000), router2 still had 26,000 to 34,000 overused wires after eight
iterations of about two minutes each, and the runs were stopped.

## Run 14, register stages after the link and reply FIFOs, four seeds

Commit bdd174c put a registered stage with a skid entry
(`rtl/cdc/stream_stage.v`) between the link FIFO and the store and
between the capture reply FIFO and the core, so that neither block RAM
output nor FIFO read enable meets the store's take decision in one cycle.
The netlist was placed with the floorplan and routed with router1 on four
seeds side by side, the flow that `flow/pnr.sh` now runs by default
(`ROUTER=router1 OUT=build/pnr8/seedN SEED=N sh flow/pnr.sh`). Every seed
routed in 40 to 60 minutes of wall time on a loaded machine. The core
clock rose from 68.6 to 103.8-107.4 MHz. link, sram and ctrl met their
targets on all four seeds and rgmii_rxc on three, while core and eth_tx
missed on all four.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 125.0 | 103.9 | 103.8 | 105.3 | 107.4 |
| link_sclk | 120.0 | 146.9 | 153.4 | 157.0 | 158.6 |
| rgmii_rxc | 125.0 | 143.6 | 139.9 | 123.5 | 125.2 |
| eth_tx_clk | 125.0 | 106.4 | 107.0 | 106.0 | 112.8 |
| sram | 100.0 | 129.9 | 121.7 | 122.3 | 117.5 |
| osc_50m (ctrl) | 50.0 | 100.3 | 107.3 | 105.6 | 101.3 |
| Hold violations | 0 | 0 | 0 | 0 | 0 |
| Worst same-clock hold margin, ns | 0.300 assumed skew | 0.342 | 0.327 | 0.327 | 0.342 |

On seed 1, 221 of 83,507 core endpoints fail, none of them in a slice,
search unit, the report builder or the reducer. They are the capture
message FIFO's write side (87, -1.625 ns, from the store's capture memory
through nine levels), the reply FIFO's read side (39, -1.543 ns, from the
reset copy of the rest of the core, 4.6 ns of route from (30,38) to
(107,65)), the dispatcher (26, -0.632 ns), the core side of the capture
unit (26) and the reply stage (20). eth_tx is still held by the readout
FIFO's block RAM output into `eth_readout` (-1.401 ns, eleven levels).

The crossing check bounds every crossing except the capture replies,
whose endpoint arrival (10.260 ns on seed 1, 9.643 ns on seed 4) is again
the core path into the reply FIFO's read register rather than data from
the sram side. The check reads endpoint arrivals and cannot tell the two
apart, so the crossing stays listed as unbounded.

![Placement of run 14, seed 1](pnr-grade8-run14.png)

The committed seed is seed 1, the default of `make pnr`, and seed 4 gave
the best core figure. `flow/pack.sh` packed seed 1's configuration into a
bitstream with ecppack in 6 s. Not checked: the E = 8 netlist at speed 7.

## Run 15, the E = 8 netlist in the same floorplan

The E = 8 netlist of commit bdd174c (`make synth GRADE=7`) was placed at
speed 8 with the floorplan and `--no-route`, seed 1, slice 7 in the kept
region. The floorplan summary and the placement estimates are given
below. The strict legalisation that did not finish at speed 7 in run 10
finished here, and the refinement ended after 30 iterations (761 s).

```
floorplan: 8 engine slices, 192 block RAMs anchored
floorplan: slice7     DP16KD 24/24  MULT18X18D 18/18
floorplan: other      DP16KD 13/14  MULT18X18D 6/12
```

| Clock | Grade 7 target MHz | Estimate at speed 8 |
|---|---|---|
| core_clk | 100.0 | 65.5 |
| link_sclk | 120.0 | 129.1 |
| rgmii_rxc | 125.0 | 130.1 |
| eth_tx_clk | 125.0 | 81.4 |
| sram | 100.0 | 72.1 |
| osc_50m (ctrl) | 50.0 | 81.0 |

On run 14 the same estimates of the E = 7 netlist were 77 to 81 MHz for
a routed core clock of 103.8 to 107.4 MHz, so they are a weak guide. The
grade-7 netlist was not routed, and not placed at speed 7 to the end.

## Run 16, the capture, reset and Ethernet pipelining before the release

A trial merge of f4dcf05 with the capture path of f09bcb6, the reset
copies of 36d053b (with the dispatcher's per-slice output copies, taken
out later in 9965c0b) and the Ethernet changes of 3a108a8 was
synthesized and routed on four seeds with `flow/pnr.sh`. Its synthesis
aborted in ABC's `&mfs` on the flattened top, so it was mapped without
`&mfs`, the fallback that `flow/synth.sh` now takes by itself. The
machine was loaded by other work (load average 26 to 31).

Seed 2 routed in 29 min after 15 min of refinement. Seed 4's refinement
stopped printing after iteration 25 and was ended after 23 minutes: its
slice reset copies were held in their slice regions, and a single held
flop can be pushed out of its region by a swap, the stall of run 9 for
logic cells. The floorplan of 818c126 holds only the link's copy. Seeds 1
and 3 were ended while routing, to give the release run the machine.

| Clock | Target MHz | Run 14, seed 2 | Run 16, seed 2 |
|---|---|---|---|
| core_clk | 125.0 | 103.8 | 107.5 |
| link_sclk | 120.0 | 153.4 | 175.9 |
| rgmii_rxc | 125.0 | 139.9 | 180.8 |
| eth_tx_clk | 125.0 | 107.0 | 144.6 |
| sram | 100.0 | 121.7 | 127.6 |
| osc_50m (ctrl) | 50.0 | 107.3 | 80.2 |
| Worst same-clock hold margin, ns | 0.300 assumed skew | 0.327 | 0.342 |

eth_tx now meets its clock, and the capture, reply and readout paths no
longer fail. Of the 63 failing core endpoints, 49 are in the dispatcher:
the load enable of `slice_jobs`, taken from the start decision and routed
2.5 ns across the die to every slice's count register. The rest fail by
0.3 ns or less (store 6, builder 3, slices 5).

```
-1.302 ns  core.dispatch.ready_seen -> core.dispatch.slice_jobs.CE  5 levels, 2.494 ns net start_now (54,52) -> (26,35)
```

Commit 0a15b00 loads the job counts on every cycle, since the slices take
them only with `slice_start` and they do not change while an occasion
runs. Not checked on this run: the crossing check, the bitstream.

## Release run

The sign-off of release 1.0, four seeds of the netlist of de39326 with the
floorplan of 818c126, is recorded in `runs/release-1.0.md`. The core clock
reached 96.4 to 103.2 MHz, held by the dispatcher's job-count load enable,
and every other clock and hold met on every seed.

## Run 17, job counts loaded on every cycle

The netlist of dba39a3, which adds 0a15b00 to the release, was routed on
seeds 1 and 2 with `flow/pnr.sh`, at a lower priority than the release
run. Its synthesis aborted in ABC's `&mfs` and was mapped again without it
by `flow/synth.sh`.

| Clock | Target MHz | Release seed 1 | Release seed 2 | Run 17 seed 1 | Run 17 seed 2 |
|---|---|---|---|---|---|
| core_clk | 125.0 | 98.6 | 103.2 | 121.0 | 107.3 |
| link_sclk | 120.0 | 162.9 | 172.3 | 168.6 | 162.9 |
| rgmii_rxc | 125.0 | 176.0 | 192.6 | 191.9 | 193.9 |
| eth_tx_clk | 125.0 | 145.6 | 139.2 | 136.7 | 144.6 |
| sram | 100.0 | 127.7 | 129.1 | 122.5 | 130.8 |
| osc_50m (ctrl) | 50.0 | 91.5 | 99.2 | 81.5 | 83.7 |
| Worst same-clock hold margin, ns (0.300 assumed) | | 0.327 | 0.327 | 0.327 | 0.342 |

The job counts no longer fail. Seed 1 fails on two endpoints only, and
both seeds are held by the dispatcher's root counter, whose load enable
comes from `all_ready`. The `ready_seen` register of slice 2 is placed
beside that slice at the right edge and reaches the decision over 2.8 to
2.9 ns of route. Seed 2 also fails in the store, from `s3_dup` through 7
levels (-0.593 ns, 13 endpoints).

```
seed 1  -0.267 ns  core.dispatch.ready_seen -> core.dispatch.current_root.CE  7 levels, 2.932 ns net ready_seen[2] (123,32) -> (69,36)
seed 2  -1.322 ns  core.dispatch.ready_seen -> core.dispatch.current_root.CE  7 levels, 2.788 ns net ready_seen[2] (122,36) -> (63,38)
seed 2  -0.593 ns  core.store.s3_dup -> core.store.fill_mark                 7 levels, 2.396 ns net
```

A second register for each slice's `ready` and `done`, placed at the
dispatcher, would take the route out of the decision at the cost of one
cycle per root start. It was not made. Not run on this netlist: seeds 3
and 4, the crossing check, the bitstream.
