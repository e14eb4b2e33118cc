# Routed delays of the clock-domain crossings

## Source-clock paths, commit de272e2

The crossing check of the first sections below took the largest arrival
that nextpnr reports at each synchronizer or read register. At the read
data register of a FIFO that arrival is usually the read-side path from
the read pointer through the RAM address, which is a path of the
destination clock, and the check then added the RAM's 0.717 ns on top.
For the capture replies of run 14 this gave 9.6 to 10.3 ns against 8.0 ns,
so that crossing stayed unbounded.

Since commit de272e2 `tools/check_cdc_delays.py` builds the per-arc
timing of `tools/path_report.py` (nextpnr's route delay of every net sink
and the Trellis cell figures) and keeps the arrivals of each launching
clock apart. Every crossing register is timed from the launches of its
source clock only, and a distributed-RAM output is launched on its write
clock. The rules are those of specification Section 10.1. The check was
run as

```
python3 tools/check_cdc_delays.py report.json routed.json --grade 8
```

on the two routed whole-design results left on this machine: run 1 of
`runs/pnr-grade8.md` (`build/pnr8/seed1`, netlist between a096772 and
389f585) and run 6 of `runs/floorplan.md` (netlist of 19100ac). Both
netlists predate the capture unit, the MDIO master and the clock monitor,
so on both the check still fails with the 19 rows it does not find and
11 reset synchronizers named in the older way, the same 30 problems as
the endpoint check. Every crossing both netlists have is bounded. The
FIFO figures changed as below, from the largest endpoint arrival (plus
the RAM delay for distributed RAM) to the worst path of the source clock
including setup.

| Crossing | Run 1, endpoint | Run 1, source paths | Run 6, endpoint | Run 6, source paths | Bound |
|---|---|---|---|---|---|
| Link words (block RAM) | 1.599 | 1.599 | 1.580 | 1.580 | 8.000 |
| Report records | 7.219 | 1.865 | 7.260 | 2.147 | 8.000 |
| Request bytes | 6.144 | 1.147 | 7.322 | 1.531 | 8.000 |
| Reply bytes | 5.984 | 1.142 | 6.385 | 1.314 | 8.000 |

The report FIFO's worst source path on run 1 is one level from the RAM.

```
Report records  eth.u_report_fifo  core  eth_tx  10  22  1.865  0.559  8.000  PASS
  from eth.u_report_fifo.mem.0.1$DPRAM_COMB1.F, 1 levels, to eth.u_report_fifo.rd_data_q_TRELLIS_FF_Q_4.DI
  same-clock paths into these endpoints reach 6.502 ns and are not part of the crossing
```

Every other bounded crossing kept its figure to the picosecond, because
its register has no path from its own clock. The new check also found that
synthesis merged the equal `src_gray` registers of the two `time_us`
crossings into the eth_tx instance, so the launch of a library path may
be any instance of the same module. The two data lines of the link FIFO
are now checked, not assumed: its two block RAMs are written on link_sclk
and read on core_clk. Each run took 20 s with the route delays already
read, and about 2 min when nextpnr has to read them first.

`tests/cases/cdc/run_cases.py` routes a probe with one crossing of each
kind between two 200 MHz clocks, whose FIFO read enable comes from a
combinational multiply and compare. There the core paths into the read
register reach 10.201 ns against the 5.0 ns bound. The endpoint check
fails the probe with 10.918 ns, and the new check passes it with the worst
crossing at 1.209 ns. The cases below were seen to fail.

| Case | Output |
|---|---|
| pointer route into `u_count` lengthened by 5 ns in the delay table and the report | `FAIL: 'Probe count' at u_count: 5.941 ns against 5.000 ns` |
| routes from the FIFO RAM to the read register removed from the delay table | `FAIL: 'Probe words' at u_words: no routed delay from u_words.mem.0.1$DPRAM_COMB3.F to u_words.rd_data_q_TRELLIS_FF_Q_7.DI` |
| Trellis data without the write-clock-to-output arcs of SDPRAME | `FAIL: 'Probe words' at u_words: no write-clock-to-output figure for u_words.mem.0.1$DPRAM_COMB3.F` |
| report without `detailed_net_timings` | `FAIL: ... no 'detailed_net_timings' section` |

Not checked: no routed result of the current netlist (run 14 or later)
is on this machine, so the capture replies, the other capture crossings
and the reset names of the current design were not run through the new
check. Grade 7 has no routed result. The folder that the sections below
call run 2 holds run 1, whose clock figures (core 98.6 MHz, link 74.2 MHz)
it carries, and its endpoint figures above are those of that folder.

## Endpoint arrivals, first check


Every crossing of `doc/specification.rst` Section 10 is found in the
routed result of run 2, seed 1 (grade 8), and every bounded one is below
one period of the faster of its two clocks. The tightest is the report
record FIFO (core to eth_tx) at 7.219 ns against 8.000 ns, and that figure
is a deliberate over-estimate of the distributed-RAM read path. No crossing
outside the clock-crossing library was found, and no synchronizer or
reset synchronizer exists that the specification does not list.

The figures were taken with

```
python3 tools/check_cdc_delays.py report.json routed.json
```

on a copy of `/var/cache/pesaro-prach/build/pnr8/seed1/` (the result of
run 2, which `runs/pnr-grade8.md` records) against the specification of
commit 8f68344, the design that run 2 was made from.

Since then the capture unit, the MDIO and flash masters and the clock
monitor have been merged, and Section 10 lists 19 more crossings (capture
commands, status, messages, replies and readout, five clock counts, the
polled link and MDIO read data). Run 2 has none of them, so the check now
fails on run 2 with one "not found" line for each, as it should.

### Method

`tools/check_cdc_delays.py` walks the routed netlist from every register
input (flop data, clock enable and reset, distributed-RAM write ports)
back through the combinational cells to the registers, RAM outputs and
pins that launch its value. An input whose launching clock differs from its
own clock is a crossing. Each crossing is then tied to the library:

| Endpoint | Taken as |
|---|---|
| flop named `<instance>.sync_meta_q` | first synchronizer stage; the instance path gives `cdc_sync`, or `cdc_gray`, `cdc_fifo` and `cdc_handshake` by the names of their inner synchronizers |
| reset input of flops that form a shift chain from a constant | `cdc_reset_sync`, inside its parent when named `u_wr_reset`, `u_rd_reset`, `u_src_reset` or `u_dst_reset` |
| data input fed from a FIFO's distributed RAM | FIFO data |
| data input fed from a handshake's registers | handshake data |
| anything else | failure, crossing outside the library |

Instances are matched to the rows of the Section 10 table by synchronizer,
source and destination domain, width (pointer width for FIFOs) and count.
A row without an instance and an instance without a row both fail the
check.

The delay of a crossing is the largest arrival that nextpnr's detailed
report gives at the endpoint. It includes the clock-to-Q of the launching
register and the modelled insertion of its clock, so it slightly
over-states the path. The bound is one period of the faster clock, taken
from the clock constraints of the run, which gives the 8.0 ns and 8.3 ns of
the table at grade 8 and the 10 ns of grade 7. The spread is the largest
difference of arrivals between the bits of one pointer or count bus.

nextpnr times no path from the write clock of a distributed RAM to its
output. For the three small FIFOs the data figure is therefore the
read-side arrival at `rd_data_q`, which contains the route from the RAM,
plus the 0.717 ns write-clock-to-output delay of `SDPRAME` from the Trellis
speed-8 data. The read-address part of that arrival is counted as well, so
the figure is an upper bound. The link FIFO keeps its words in block RAM,
where the write-to-read path is inside the block and is covered by the two
synchronizer stages of the write pointer.

### Figures

The bounded crossings of run 2 are listed below. Paths are the endpoints
checked: both pointer buses and, for distributed RAM, the data bits.

| Signal | Instance | From | To | Width | Paths | Max ns | Spread ns | Bound ns |
|---|---|---|---|---|---|---|---|---|
| Link words | link.u_link_fifo | link | core | 40 | 20 | 1.599 | 0.757 | 8.000 |
| Link heartbeat | ctrl.u_clock_monitor.u_heartbeat | link | ctrl | 1 | 1 | 1.440 | | 8.332 |
| Lane aligned | ctrl.u_aligned | link | ctrl | 8 | 8 | 2.497 | 1.192 | 8.332 |
| Link counters | ctrl.u_cnt_align | link | ctrl | 32 | 32 | 1.839 | 1.130 | 8.332 |
| Link counters | ctrl.u_cnt_code | link | ctrl | 32 | 32 | 1.650 | 0.789 | 8.332 |
| Committed set | ctrl.u_cfg | ctrl | core | 188 | 124 | 1.568 | | 8.000 |
| time_us | ctrl.u_time_core | ctrl | core | 16 | 16 | 1.343 | 0.645 | 8.000 |
| link_lost | ctrl.u_link_lost_core | ctrl | core | 1 | 1 | 1.675 | | 8.000 |
| Core counters | ctrl.u_cnt_crc | core | ctrl | 32 | 32 | 1.367 | 0.655 | 8.000 |
| Core counters | ctrl.u_cnt_drops | core | ctrl | 32 | 32 | 1.248 | 0.550 | 8.000 |
| Core counters | ctrl.u_cnt_late | core | ctrl | 32 | 32 | 1.313 | 0.615 | 8.000 |
| Core counters | ctrl.u_cnt_occasions | core | ctrl | 32 | 32 | 1.404 | 0.555 | 8.000 |
| Core counters | ctrl.u_cnt_overruns | core | ctrl | 32 | 32 | 1.317 | 0.608 | 8.000 |
| Report records | eth.u_report_fifo | core | eth_tx | 10 | 22 | 7.219 | 0.625 | 8.000 |
| Request bytes | eth.u_request_fifo | eth_rx | ctrl | 10 | 20 | 6.144 | 0.274 | 8.000 |
| Reply bytes | eth.u_reply_fifo | ctrl | eth_tx | 11 | 21 | 5.984 | 0.407 | 8.000 |
| Board MAC | eth.u_rx_mac | ctrl | eth_rx | 48 | 48 | 1.871 | | 8.000 |
| Host and board MAC | eth.u_tx_mac | ctrl | eth_tx | 96 | 96 | 2.159 | | 8.000 |
| time_us | eth.u_time_tx | ctrl | eth_tx | 16 | 16 | 1.140 | 0.428 | 8.000 |
| CNT_DISCARDED | eth.u_discarded | eth_tx | ctrl | 32 | 32 | 1.369 | 0.664 | 8.000 |
| Ethernet link up | eth.u_link_up_tx | eth_rx | eth_tx | 1 | 1 | 0.913 | | 8.000 |
| Ethernet link up | eth.u_link_up_ctrl | eth_rx | ctrl | 1 | 1 | 0.969 | | 8.000 |
| Reply sent toggle | eth.u_reply_sent | eth_tx | ctrl | 1 | 1 | 0.916 | | 8.000 |

The handshake data are also held for two destination cycles (16 ns at
125 MHz), so the committed set and both MAC transfers have at least 13.8 ns
to spare against that rule. Only 124 of the 188 committed-set bits reach
the core domain; synthesis removed the others as constant or unused.

The unbounded crossings were all found: `ctrl.u_locked` (two PLL lock
inputs, which nextpnr does not time), `link.u_reset`, `link.u_merge_reset`,
`core_reset`, `eth.u_rx_reset`, `eth.u_tx_reset`, `eth.u_rx_power_reset`,
`eth.u_tx_power_reset` and `sram_reset`. The two eth rows of each eth
domain ("eth resets" and "ctrl power-on reset") have the same source and
destination, so the check counts them as a pair and the names it prints
against each row may be swapped.

### Seen to fail

Two edited inputs were run to see the check fail:

| Edit | Output |
|---|---|
| copy of `report.json` with the arrival at `eth.u_link_up_tx.sync_meta_q` set to 9.0 ns | `FAIL: 'Ethernet link up' at eth.u_link_up_tx: 9.000 ns against 8.000 ns`, exit 1 |
| copy of the specification with an added row `SRAM words, core to sram, cdc_fifo, 64 words` | `FAIL: 'SRAM words' (cdc_fifo, core to sram) is not found in the routed design (0 of 1)`, exit 1 |

During development the check also failed, correctly, on every reset
synchronizer until the chain structure was recognised, which showed that an
asynchronous reset into any other flop is reported.

### Findings and limits

- The specification lists "PLL locked, 4 bits", but bit 3 is `~link_lost`
  from the ctrl domain itself and bits 1 and 2 are both the io PLL lock,
  merged into one flop by synthesis. Only two bits cross.
- The arrivals are nextpnr's model. The global clock insertion in that
  model is a count of 50 ps pips (`runs/hold.md`), so the launch side is
  not the real device.
- Grade 7 was not routed, so no grade-7 figure exists.
- No routed result of the merged design exists yet. A place and route of
  commit 8f82b65 (`make pnr GRADE=8 SEED=1`, router2, no floorplan) was
  stopped after 30 router iterations: the overused wires fell from 79,018
  to 3,299 at iteration 16 and then rose to 9,999. Its placement estimate
  already missed the sram clock (68.1 MHz against 100) and eth_tx (70.6 MHz
  against 125).
- The check is not in CI, because it needs a routed design of the whole
  chip. `flow/release.sh` runs it on seed 1.
