# Place and route at grade 7

## Run 1, the E = 8 netlist of 5d71103 at speed 7

The grade-7 netlist (`make synth GRADE=7`, E = 8, core PLL at 100 MHz) of
commit 5d71103 was placed and routed once at speed 7, seed 1, with the
flow of `flow/pnr.sh` (static placer, the floorplan of
`doc/floorplan.rst` with slice 7 in its kept region, router1). The run
took 2 h 14 min of wall time on a machine loaded by other work (load
average about 26 on 15 cores): 23 min of refinement and 104 min of
routing. No allow-fail or allow-unconstrained option was used.

| Clock | Target MHz | Achieved MHz | Result |
|---|---|---|---|
| core_clk | 100.0 | 81.8 | failed |
| link_sclk | 120.0 | 134.5 | met |
| rgmii_rxc | 125.0 | 116.0 | failed |
| eth_tx_clk | 125.0 | 81.8 | failed |
| sram | 100.0 | 74.9 | failed |
| osc_50m (ctrl) | 50.0 | 89.4 | met |

The device use was 207 of 208 block RAMs and 150 of 156 multipliers.
nextpnr reported no hold violation, but `tools/check_timing.py` found
same-clock hold margins of 0.237 ns at block RAM data inputs of the engine
banks, below the assumed 0.30 ns of clock skew (`runs/hold.md`).

The strict legalisation that did not finish at speed 7 in run 10 of
`runs/pnr-grade8.md` (71,263 cells, before the slice multipliers took
their own registers) legalised 64,740 cells here within the first
minutes of placement. The cause of the earlier stall was not isolated.
The block RAMs were held in regions in both runs, 192 of them bound, so
the regions alone do not stall it.

## What holds it

`tools/path_report.py` on the routed run gives the endpoints below. The
core, eth_tx and rgmii_rxc paths are those of run 14 at grade 8 on the
same RTL, which the commits after 5d71103 pipeline (capture message
FIFO, reply path, readout FIFO into `eth_readout`, dispatcher, receive
MAC payload index).

```
core_clk   -2.223 ns  capture.to_sram ... -> capture.to_sram.fifo.mem.0.0.DIA8   14 levels, 3.4 ns net
core_clk   -1.920 ns  core.store.drops.out_data -> core.store.s3_hdr1           10 levels
eth_tx     -4.230 ns  capture.to_eth.fifo.mem.0.0.DOA6 -> eth.u_reply_buffer    9 levels, 3.9 ns net
sram       -3.348 ns  capture.sram.a_word -> capture.sram.hit_slot              8 levels, 7.1 ns net
rgmii_rxc  -0.622 ns  eth.u_mac_rx.payload_index -> payload_index carry chain   10 levels
```

| Failing core endpoints by unit | Count | Worst ns |
|---|---|---|
| capture.to_sram.fifo | 63 | -2.223 |
| core.dispatch | 41 | -1.672 |
| capture.to_core | 24 | -0.377 |
| core.store | 13 | -1.920 |
| core.search[0] | 12 | -0.387 |

The sram clock, met at grade 8 on every seed of run 14, fails here on
the capture slot table. Its slot match (`a_match`) is placed at (39, 84)
and its result register at (120, 27), a 7.1 ns route across the die,
because no region holds the sram-side logic near the SRAM banks on the
right edge. A region for `capture.sram` beside banks 2 and 3 is the fix
that this run suggests. It was not tried.

![Placement of grade-7 run 1](pnr-grade7-run1.png)

The picture uses the colours of `runs/pnr-grade8.md`. Slice 7 (magenta)
fills the kept region in the upper middle.

## Not checked

One seed only. The crossing check was not run on this result, and the
netlist of today's pipelining commits was not placed at speed 7.
