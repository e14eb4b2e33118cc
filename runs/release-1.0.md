# Release 1.0 sign-off run

Release 1.0 is commit de39326. Its sign-off was run with `make release
GRADE=8` (`flow/release.sh`) in a clean clone of that commit with an empty
`build/`, started at 04:03 UTC on 2026-12-22. The parts ran side by side
on a machine that other work also loaded (load average 13 to 31 on 15
cores), so the times below are wall times under that load.

## Results

The parts and their results are listed below, as `build/release8/summary.txt`
gives them.

| Part | Result | Wall time | Figures |
|---|---|---|---|
| synth | pass | 390 s | whole design, no ABC abort, so no fallback |
| constraints | pass | 1 s | every port has its ball and I/O standard |
| pnr_seed1 | fail | 5,080 s | core 98.6 MHz against 125, every other clock met, hold met |
| pnr_seed2 | fail | 3,378 s | core 103.2 MHz against 125, every other clock met, hold met |
| pnr_seed3 | fail | 3,978 s | core 100.7 MHz, every other clock met, hold met |
| pnr_seed4 | fail | 3,637 s | core 96.4 MHz, every other clock met, hold met |
| cdc_seed1 to 4 | pass | 84 to 107 s | every bounded crossing within its bound, the capture replies at 2.218 ns against 8.0 on seed 2 |
| summary_seed1 to 4 | fail | 1 to 2 s | fails with the core clock of its seed |
| netlist | pass | 1,810 s | Verilator smoke case on the release netlist, 4 passed, 1,138.8 us simulated, build 1,366 s and run 444 s |
| thresholds | pass | 3,312 s | C1 2.0, C2 1.75, margin 6, K 0x2800, no false entry in 3,000 occasions at each of 52 points |
| full_size | pass | 516 s | worst case 404.6 us at grade 8 and 435.4 us at grade 7, both spacings |
| sram_corners | pass | 485 s | 7 SRAM cases at each of corners 1 and 2 |
| coverage | pass | 495 s | 98.3 %, 2,013 of 2,048 lines |
| xcheck | pass | 141 s | 33,334 samples of 48 output bits, none X or Z; 2 core resets of 18 copies, no control bit X |
| model | pass | 188 s | ownership 12,885,548 states in 85 s, store pipeline 3,281,021 states in 81 s, no error |
| placement | pass | 7 s | picture of seed 1 |
| bitstream | pass | 4 s | seed 1, packed by ecppack |

The whole run took 93 minutes. The release fails, because the core clock
misses 125 MHz on all four seeds (96.4 to 103.2 MHz). Every other clock
meets its target on every seed, no hold violation is reported, the
same-clock hold margins stay above the assumed skew, and the crossing
check bounds every crossing on all four seeds. Seed 1 routed in 47
minutes, with the remaining arcs near 256,000 for about 25 minutes before
router1 broke through, against 21 to 26 minutes on the other seeds.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 125.0 | 98.6 | 103.2 | 100.7 | 96.4 |
| eth_tx_clk | 125.0 | 145.6 | 139.2 | 145.6 | 149.9 |
| link_sclk | 120.0 | 162.9 | 172.3 | 172.7 | 160.9 |
| rgmii_rxc | 125.0 | 176.0 | 192.6 | 167.8 | 180.5 |
| sram | 100.0 | 127.7 | 129.1 | 116.7 | 124.2 |
| osc_50m (ctrl) | 50.0 | 91.5 | 99.2 | 99.4 | 93.5 |
| Worst same-clock hold margin, ns (0.300 assumed skew) | | 0.327 | 0.327 | 0.342 | 0.327 |

![Placement of seed 1](release-1.0-seed1.png)

The picture uses the colours of `runs/pnr-grade8.md`.

## What holds the core clock

`tools/path_report.py` on seed 2 gives 47 failing core endpoints. 43 are
the dispatcher's job-count registers, loaded with the start decision,
whose load enable is routed 2.6 ns across the die, the path that run 16 of
`runs/pnr-grade8.md` showed. The store fails on 3 endpoints from its copy
of `link_lost` through 9 levels (-0.872 ns), and one register before the
recording-enable synchronizer by -0.395 ns.

```
-1.686 ns  core.dispatch.ready_seen -> core.dispatch.slice_jobs.CE     5 levels, 2.583 ns net start_now (64,47) -> (102,62)
-0.872 ns  ctrl.u_link_lost_core.sync_stage -> core.store.drop_pending  9 levels
-0.395 ns  ctrl.u_capture_settings ... -> capture.record_sync.d         7 levels, 2.501 ns net
```

Commit 0a15b00, after the release, loads the job counts on every cycle.
Its netlist, routed on two seeds with the same flow (run 17 of
`runs/pnr-grade8.md`), reached 121.0 and 107.3 MHz on the core clock, with every other clock
met, held by the dispatcher's root counter behind `all_ready`.

## Also run

The release proofs of `cdc_fifo` (`formal/run_cdc_fifo.py release`), which
the release script of de39326 did not yet run, were run on commit 69563ed,
whose `cdc_fifo` is that of the release: WIDTH 4, ADDR_BITS 5 proved by
induction in 305.6 s and the port properties alone by PDR at WIDTH 2,
ADDR_BITS 2 in 331.2 s.

## Not run

Grade 7 was not part of this release run. Its first routed result is
`runs/pnr-grade7.md`, run 1, on the netlist of 5d71103.
