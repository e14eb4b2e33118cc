# Out-of-Context Run: engine_slice

One engine slice (correlator lane with its ZC generator, the IDFT engine
and the profile accumulator) was synthesized alone and placed and routed at
speed grade 8 against 167 MHz, a third above the 125 MHz core clock, with
the command below and four seeds side by side.

    sh flow/ooc_unit.sh engine_slice build/idft/slice.f 167 1,2,3,4 build/idft/slice_ooc2

The file list held `rtl/core/engine_slice.v`, `corr_lane.v`, `zc_gen.v`,
`profile_acc.v` and the six files of `rtl/idft/` as committed in c8a3942.
LUT4 counts nextpnr's COMB cells plus the two LUT sites of each distributed
RAM write slice.

| Seed | LUT4 | EBR | MULT18X18D | fmax MHz | Result |
|---|---|---|---|---|---|
| 1 | 4,156 | 10 | 18 | 169.2 | met |
| 2 | - | - | - | - | static placer stopped after 30 minutes without converging |
| 3 | 4,156 | 10 | 18 | 169.3 | met |
| 4 | 4,156 | 10 | 18 | 157.6 | missed, engine multiplier path |

The slice is inside the plan's budget of 4,000 LUT4 for the engine and
1,800 for the lane and accumulator. It uses 10 EBR (5 engine, 4
accumulator, 1 ZC table) and the 18 multipliers of the plan. The engine
sustains 208 cycles per job, measured by `tb/unit/idft_engine_tb.v`.

Seed 4 misses on a path through a MULT18X18D, which nextpnr times as
combinational (3.07 ns) whatever its register settings, so the fabric
registers on either side must sit in the next tile. Seed 2 shows that the
static placer can fail to converge on this block. An earlier run with the
previous engine (`build/idft/slice_ooc`) reached 163.9 and 165.2 MHz on
seeds 3 and 4 and did not finish seeds 1 and 2.
