# Core Reset Copies and Dispatcher Fan-Out

Run 14 of `runs/pnr-grade8.md` (netlist of bdd174c) missed the core
clock by 18 to 21 MHz. Two of its failing groups came from wide nets. The
reply FIFO's read side (39 endpoints, -1.543 ns) was fed by copy 0 of the
core reset, which drove 2,196 loads in every core unit and the core sides
of the link, capture, report and ctrl crossings and took 4.6 ns of route
from (30,38) to (107,65). The dispatcher (26 endpoints, -0.632 ns) meets
220 MHz alone, so its miss came from placement, with a few registers
driving the seven slices across the die and two decisions enabling
hundreds of flops.

## Changes

Commit 255327a gives every consumer of the core reset a registered copy
in a `cdc_reset_stage` named after its unit (specification 9.1). Copy 0
of the synchronizer now drives eleven copy flops, and each slice's copy
drives one. All copies are one stage behind the synchronizer, so the core
leaves reset on one edge, one cycle later than before. The floorplan holds
the slice copies in their slice regions and the link copy in the link
region. Commit 4734d1f takes the reset off data registers of the
reducer, report builder, peak search and store groups. Commit 743d634
splits the dispatcher's slice outputs into one kept register per slice
and removes the wide load enables of the take and the reduction start.

Loads of each copy, from `tools/check_reset_copies.py` on the grade-8
synthesis of 255327a and of 743d634, are given below.

| Copy | 255327a | 743d634 |
|---|---|---|
| `core.store_reset` | 659 | 652 |
| `core.build_reset` | 588 | 382 |
| `core.search[u].reset_copy`, each | 305 | 290 |
| `ctrl_core_reset` | 166 | 166 |
| `core.reduce_reset` | 87 | 16 |
| `core.dispatch_reset` | 43 | 44 |
| `core.capture_reset` | 40 | 40 |
| `link_core_reset` | 6 | 6 |
| `capture_core_reset` | 4 | 4 |
| `eth_core_reset` | 2 | 2 |
| `core.slice[e].reset_copy`, each | 1 | 1 |

The dispatcher gains seven slice bank copies on its reset, which is why
its count rises by one. The whole-design synthesis moved as follows.

| Netlist | LUT4 | Flip-flops |
|---|---|---|
| main, before these commits | 32,680 | 50,836 |
| 255327a | 32,533 | 51,014 |
| 743d634 | 32,823 | 51,083 |

The grade-7 synthesis of 743d634 (E = 8, 35,117 LUT4 and 56,257
flip-flops) has 19 copies, and the check passes on it too.

In the grade-8 netlist of 743d634 the dispatcher's `slice_bank`, `slice_buffer`
and `slice_inverse` are 7, 7 and 56 distinct flip-flops, so the kept
slice copies survive synthesis.

The 178 flip-flops added with the copies are more than the 18 copies,
because registers that were equal in two units and shared one reset are
no longer merged. The load enables of the dispatcher alone at E = 7
(yosys `synth_ecp5`, flip-flop CE pins per net counted in its JSON) are
compared below.

| Net | 5d71103 | 743d634 |
|---|---|---|
| Take decision | 256 CE | 42 CE |
| `reduce_now` | 224 CE | 2 CE, 8 loads in all |
| Slot copies, two nets | 204 CE each, from the take decision | 204 CE each, from one LUT of the slot use |
| Dispatcher flip-flops | 1,320 | 1,389 |

Out of context (`flow/ooc_unit.sh` at 167 MHz, speed 8) the dispatcher of
743d634 reached 233.4 and 219.3 MHz on seeds 1 and 2, against 220.2 MHz
on both before (`runs/ooc-pipelining.md`), with 749 LUT4 sites.

The floorplan ran on the grade-8 netlist of 743d634 inside nextpnr, stopped
by a wrapper script before placement. It printed the lines below. With the
dispatcher's copy removed from the netlist and its loads moved to the
reducer's copy, it stopped with "reset copies without exactly one flop:
core.dispatch_reset", and `tools/check_reset_copies.py` failed on the
same netlist.

```
floorplan: 7 engine slices, 182 block RAMs anchored, 18 core reset copies, 8 held in regions
floorplan: slice0     TRELLIS_FF 1/8928  DP16KD 26/26  MULT18X18D 18/18
floorplan: link       TRELLIS_COMB 6033/11368  TRELLIS_FF 2956/11368
```

## Tests

The dispatcher, store, slice, reducer, search, report and cdc testbenches,
the 41 top-level cases of `tb/top/run_ci.sh` and the four-state run pass
on 743d634. Nine dispatcher mutants of `tb/unit/slice_mutants.py` whose
text moved, and two new ones (slice copies that differ, a slot copied
while held), were all caught. The four-state run now also drops
the core PLL lock once and checks the 18 copies on every core edge. Two
broken copies were run to see the check fail: one copy fed from another
copy, which released one edge late ("reset copies differ"), and one copy
without its asynchronous set ("not asserted at once").

## Place and Route, Seed 1

The grade-8 netlist of 743d634 was placed and routed with `flow/pnr.sh`
(static placer, router1, the floorplan) on seed 1 only, with router1
taking 1,136 s. The core clock is worse than on seed 1 of run 14 of
`runs/pnr-grade8.md`, and one seed cannot tell whether the change or the
seed is the cause.

| Clock | Target MHz | Run 14, seed 1 | 743d634, seed 1 |
|---|---|---|---|
| core_clk | 125.0 | 103.9 | 84.6 |
| link_sclk | 120.0 | 146.9 | 161.1 |
| rgmii_rxc | 125.0 | 143.6 | 121.8 |
| eth_tx_clk | 125.0 | 106.4 | 113.5 |
| sram | 100.0 | 129.9 | 122.6 |
| osc_50m (ctrl) | 50.0 | 100.3 | 100.7 |

`tools/check_timing.py` found no hold violation (worst same-clock margin
0.342 ns). `tools/path_report.py` lists 183 failing core endpoints of
83,225, against 221 on run 14. No failing path starts at a reset copy, and
the reply FIFO's read side, which run 14 lost to the reset net, is no
longer in the list. The groups are given below.

| Endpoints | Count | Worst slack |
|---|---|---|
| Capture message FIFO write side (`capture.to_sram`) | 69 | -3.818 ns |
| Dispatcher | 41 | -0.987 ns |
| Reply stage, skid enable from the store's take decision | 27 | -0.700 ns |
| `capture_core` | 27 | -0.504 ns |
| Store | 12 | -1.859 ns |
| Report builder | 7 | -0.172 ns |

The worst path runs from the capture unit's core-side count through
`capture_core` into the message FIFO's write data, with 2.9 ns of route
from (101,48) to (77,18) and 2.3 ns back to the block RAM at (84,46).

The dispatcher's failing endpoints show that its per-slice copies were a
mistake. Each copy is placed beside its slice, as intended, but its input
is logic: the inverse mux and the start decision that enables
`slice_jobs`. The long route therefore moved in front of the copies.

```
  47   -0.987    8.987      5  core.dispatch.ready_seen_TRELLIS_FF_Q_3.Q -> core.dispatch.slice_jobs_TRELLIS_FF_Q_32.CE
                              largest net 2.422 ns core.dispatch.start_now_LUT4_D_Z (51,45) -> (84,57)
  54   -0.880    8.880      4  core.dispatch.current_root_TRELLIS_FF_Q.Q -> core.dispatch.slice_inverse_TRELLIS_FF_Q_41.M
                              largest net 3.374 ns core.dispatch.next_inverse[7] (28,49) -> (96,42)
```

The commit after this record returns `slice_buffer`, `slice_bank` and
`slice_inverse` to one register each, fanned out to the per-slice ports,
as before 743d634, while the begin, slot and reduction changes stay.
`slice_jobs`, which was one field per slice before these commits too,
still has its load enable driven from the start decision across the die.
Loading it from a register placed with that decision is the next change
to try. The return to one register (9965c0b) was not placed and routed.
On it the dispatcher testbench, the 41 top-level cases, the four-state
run and `tools/check_reset_copies.py` on its grade-8 synthesis pass.

## Not Checked

Only seed 1 was placed and routed. The grade-7 netlist was synthesized
only. The non-slice copies are
left to the placer, which puts a flop near its loads, and no report
shows where they landed.
