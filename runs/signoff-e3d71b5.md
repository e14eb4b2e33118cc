# Sign-off Run of e3d71b5

Commit e3d71b5 mends link frames that were cut while profile bursts held
the capture path off (`runs/capture-hold-off.md`). Its sign-off was run
with `make release GRADE=8` (`flow/release.sh`) in a clean clone of that
commit with an empty `build/`, started at 02:40 UTC on 2026-12-23, while
other simulations ran on the machine.

## Results

The parts and their results are listed below, as
`build/release8/status/` gives them.

| Part | Result | Wall time | Figures |
|---|---|---|---|
| synth | pass | 182 s | ABC's `&mfs` aborted, and `flow/synth.sh` mapped again without it; 35,223 LUT4, 199 DP16KD, 132 MULT18X18D |
| constraints | pass | 0 s | every port has its ball and I/O standard |
| pnr_seed1 | fail | 2,548 s | core 124.81 MHz and sram 79.21 MHz, every other clock met, hold met |
| pnr_seed2 | fail | 1,949 s | core 120.82 MHz, every other clock met, hold met |
| pnr_seed3 | fail | 1,985 s | core 121.54 MHz, every other clock met, hold met |
| pnr_seed4 | fail | 6,149 s | stopped after 79 minutes of routing, with 132 arcs left and router1 taking 12 minutes per 1,000 iterations |
| cdc_seed4 | fail | 0 s | no routed netlist |
| cdc_seed1 to 3 | pass | 60 to 67 s | every crossing within its bound, the capture replies at 2.083 ns against 8.0 on seed 2 |
| netlist | pass | 964 s | Verilator smoke case on the signed-off netlist, 4 passed, 1,138.8 us simulated, build 675 s and run 289 s |
| thresholds | pass | 1,460 s | C1 2.0, C2 1.75, margin 6, K 0x2800, no false entry in 3,000 occasions at each of 52 points |
| full_size | pass | 157 s | worst case 404.6 us at grade 8 and 435.4 us at grade 7, both spacings |
| sram_corners | pass | 239 s | 7 SRAM cases at each of corners 1 and 2 |
| coverage | pass | 354 s | 97.8 %, 2,031 of 2,076 lines |
| xcheck | pass | 92 s | 33,334 samples of 48 output bits, none X or Z; 2 core resets of 18 copies, no control bit X |
| model | pass | 136 s | ownership 12,885,548 states in 72 s, store pipeline 3,281,021 states in 56 s, no error |
| fifo_proof | pass | 809 s | WIDTH 4, ADDR_BITS 5 by induction in 317.4 s, the port properties by PDR at WIDTH 2, ADDR_BITS 2 in 807.7 s |
| placement | pass | 5 s | picture of seed 1 |
| bitstream | pass | 3 s | seed 1, packed by ecppack |

The whole run took 106 minutes. Seed 4's placement finished, but router1
came down to a few hundred arcs after 50 minutes and then oscillated
between 132 and 652 for half an hour, so it was stopped at 04:26 UTC, and
the summary gives its seed and crossing parts as failed. The clocks of
each seed are given below.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 125.0 | 124.81 | 120.82 | 121.54 | - |
| eth_tx_clk | 125.0 | 130.43 | 148.32 | 138.73 | - |
| link_sclk | 120.0 | 175.04 | 160.46 | 165.32 | - |
| rgmii_rxc | 125.0 | 180.05 | 188.18 | 194.97 | - |
| sram | 100.0 | 79.21 | 120.89 | 108.60 | - |
| osc_50m (ctrl) | 50.0 | 96.37 | 98.46 | 91.52 | - |
| Worst same-clock hold margin, ns (0.300 assumed skew) | | 0.342 | 0.342 | 0.327 | - |

![Placement of seed 1](signoff-e3d71b5-seed1.png)

The picture uses the colours of `runs/pnr-grade8.md`.

## What holds the clocks

The core clock fails on every seed by little. `tools/path_report.py`
gives these worst endpoints.

```
seed 1  -0.012 ns  eth.u_report_fifo.u_rd_alive -> core.build.shifter.LSR          7 levels, 2 endpoints
seed 2  -0.277 ns  eth.u_report_fifo.u_rd_alive -> core.build.emit_ptr.CE          5 levels, 2.077 ns net
seed 3  -0.228 ns  core.build.next_tag -> core.store.s3_hdr1 (drop queue compare)  11 levels
```

The report FIFO's ready reaches the builder's byte hand-off, and from it
the shifter's reset and the emit pointer's enable. The third path runs
from the builder's tag through the store's drop-queue compare. None of
them is in the capture path that this commit changed.

On seed 1 the sram clock misses by 2.624 ns. The path runs from the
message register of `capture_sram`'s stage A through the tag match of
the 32 slots and the hit search (`capture_sram.v`, stage B) to the hit
registers, 7 levels with nets of up to 3.2 ns, because no region holds
the sram-side logic beside the SRAM banks. Seeds 2 and 3 meet the sram
clock with this logic unchanged.

## Earlier sign-off of a1fee02

The same target was first run on a1fee02, before the builder's register
stage and the answering fix of `capture_core` (design review K6). It took
35 minutes. The core clock reached 114.18, 113.12, 111.66 and 112.33 MHz
on seeds 1 to 4, and eth_tx missed on seed 3 (123.99 MHz, the eth_tx
reset net routed 3.5 ns to the readout's output stage). Among the core
paths, the builder's shifter reset behind the queue's profile decision
failed by 0.428 ns on seed 1, so the builder's words were given a
register stage (d281005). Every other part passed.

## Not run

Grade 7 was not placed and routed in this sign-off. Its only routed
result is `runs/pnr-grade7.md`, run 1, on the netlist of 5d71103.
