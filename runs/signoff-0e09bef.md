# Sign-off Run of 0e09bef

Commit 0e09bef mends three faults of the sign-off of e3d71b5 (design
review Section 8). `capture_sram` compared the word behind an Open that
took a slot with that slot's old tag, so after reset a profile of tag 0
right behind the Open matched two slots and went into the wrong one (L1). The store decided at a
frame's HDR1 against the committed set of that moment whether to write it,
and opened the occasion at the END against the set of that later moment,
so a commit in between dropped the occasion with reason 5 (L2). The fix
of L2 writes such frames whatever the set, which lets frames of two
headers write one vector, so a vector now has one writer at a time (L3).
The tag compare of `capture_sram` now has a register stage of its own,
which also takes it off the sram clock's critical path (L4).

The sign-off was run with `make release GRADE=8` (`flow/release.sh`) in a
clean clone of 0e09bef with an empty `build/`, started at 07:53 UTC on
2026-12-23, while other simulations and out-of-context runs shared the
machine.

## Results

The parts and their results are listed below, as
`build/release8/status/` gives them.

| Part | Result | Wall time | Figures |
|---|---|---|---|
| synth | pass | 210 s | ABC's `&mfs` aborted, and `flow/synth.sh` mapped again without it; 35,646 LUT4, 199 DP16KD, 132 MULT18X18D |
| constraints | pass | 0 s | every port has its ball and I/O standard |
| pnr_seed1 to 4 | fail | 1,989, 3,063, 2,132, 3,135 s | core 111.78, 116.65, 121.54, 112.04 MHz, every other clock met, hold met |
| cdc_seed1 to 4 | pass | 57 to 63 s | every crossing within its bound |
| netlist | pass | 910 s | Verilator smoke case on the signed-off netlist, 4 passed, 1,138.8 us simulated |
| thresholds | pass | 1,479 s | C1 2.0, C2 1.75, margin 6, K 0x2800, no false entry in 3,000 occasions at each of 52 points |
| full_size | pass | 183 s | worst case 404.6 us at grade 8 and 435.4 us at grade 7, both spacings |
| sram_corners | pass | 262 s | 7 SRAM cases at each of corners 1 and 2 |
| coverage | pass | 299 s | 97.8 %, 2,047 of 2,092 lines |
| xcheck | pass | 55 s | 33,334 samples of 48 output bits, none X or Z; 2 core resets of 18 copies, no control bit X |
| model | pass | 140 s | ownership 12,885,548 states in 73 s, store pipeline 3,281,021 states in 57 s, no error |
| fifo_proof | pass | 436 s | WIDTH 4, ADDR_BITS 5 by induction in 396.8 s, the port properties by PDR at WIDTH 2, ADDR_BITS 2 in 434.8 s |
| placement | pass | 4 s | picture of seed 1 |
| bitstream | pass | 3 s | seed 1, packed by ecppack |

The whole run took 57 minutes. All four seeds finished routing with
router1. Seeds 2 and 4 spent their last 10 to 12 minutes on under 300
arcs. The clocks of each seed are given below.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 125.0 | 111.78 | 116.65 | 121.54 | 112.04 |
| eth_tx_clk | 125.0 | 138.97 | 145.60 | 140.98 | 139.57 |
| link_sclk | 120.0 | 163.53 | 164.37 | 170.59 | 158.43 |
| rgmii_rxc | 125.0 | 183.02 | 177.24 | 168.18 | 180.21 |
| sram | 100.0 | 118.57 | 132.42 | 120.32 | 127.83 |
| osc_50m (ctrl) | 50.0 | 73.06 | 81.67 | 86.70 | 87.93 |
| Worst same-clock hold margin, ns (0.300 assumed skew) | | 0.327 | 0.327 | 0.342 | 0.342 |

![Placement of seed 1](signoff-0e09bef-seed1.png)

The picture uses the colours of `runs/pnr-grade8.md`.

## What holds the clocks

The sram clock now meets on every seed. Its worst path on each seed runs
from the readout's data register to the write port of the FIFO towards
eth_tx, with slacks of 1.566, 2.448, 1.689 and 2.177 ns. The tag compare
and hit search that held seed 1 of e3d71b5 at 79.2 MHz are no longer
among the worst endpoints.

The core clock misses on every seed. `tools/path_report.py` gives the
dispatcher first on all four.

```
seed 1  -0.946 ns  core.dispatch.ready_seen -> core.dispatch.red_bank   7 levels, 2.745 ns net
seed 2  -0.573 ns  core.dispatch.ready_seen -> core.dispatch.red_bank   7 levels, 2.516 ns net
seed 3  -0.228 ns  core.dispatch.ready_seen -> core.dispatch.red_bank   7 levels, 2.824 ns net
seed 4  -0.925 ns  core.dispatch.ready_seen -> core.dispatch.red_bank   7 levels, 2.351 ns net
```

The `ready_seen` register sits beside a slice and drives the reducer bank
choice in the middle of the die, as in run 17 of `runs/pnr-grade8.md`.
The store follows on seeds 1, 2 and 4, on the registered `link_lost`
copy into `done_clear` (-0.371 and -0.342 ns) and on seed 4 from
`handed` into the enable of the capture message register (-0.787 ns, 9
levels). Neither path runs through the write rule changed here, whose
lane compare was moved into stage 3 for this reason (below). The core
clock is not part of this change and stays a listed miss.

## Out of context

The store and the capture unit were placed alone with `flow/ooc_unit.sh`
as in `runs/ooc-store.md` and `runs/ooc-capture.md`, against 167 MHz for
the store at E = 7, 155 MHz at E = 8 and 133 MHz for the sram clock of
`capture_unit`. The first version of the write rule compared the lane
vectors in stage 4, and the store fell below its target on all three
seeds, on a path from the vector compare through the busy lanes and
`hdr1_write` into the lane write enables. The compare then moved to
stage 3, where no HDR1 can change the lanes (specification Section
7.7). A simulation check in the store compares the stage-3 result with
the lanes of the deciding cycle on every HDR1, and it printed 55 ERROR
lines on a copy of the store with the vector term left out of that
result.

| Unit, clock | Target MHz | d0c8f2d | 55899b3 | 4cfdb3a |
|---|---|---|---|---|
| occasion_store E = 7, core | 167 | 175.1, 175.6, 181.0 | 133.6, 149.1, 141.3 | 182.1, 178.0, 182.0 |
| occasion_store E = 8, core | 155 | - | - | 168.4, 167.1, 172.5 |
| capture_unit, sram | 133 | 141.7, 146.5 | 142.1, 139.8 | unchanged |

Out of context the sram side of `capture_unit` met its target both before
and after, with the readout's room test as its worst path. The miss of
e3d71b5 appeared only on the whole device, where the 32 tag compares
spread across the die.

## Tests of the change

The new store, capture and top-level cases fail on the RTL of e3d71b5
and pass on 0e09bef, except the `old set` store variants, which pass on
both, and the one-writer store cases, two of which fail only on copies
of the fixed store with half of the rule removed. The top-level
`capture_open_profiles` cases catch the fault for gaps of 6.5 to 10 us
at grade 8 and 8.5 to 12 us at grade 7, so four gaps inside those ranges
are run.

## Not run

Grade 7 was not placed and routed in this sign-off. Its only routed
result is `runs/pnr-grade7.md`, run 1, on the netlist of 5d71103.
