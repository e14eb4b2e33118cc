# Out-of-Context Run: idft_engine

## 1. Setup

The engine was synthesized alone and placed and routed at speed grade 8 with
a 167 MHz target, a third above the 125 MHz core clock. Every run used the
command below with four seeds side by side, and the figures are from the
nextpnr report of each seed.

    sh flow/ooc_unit.sh idft_engine rtl/idft/idft_engine.f 167 1,2,3,4 build/idft/ooc_final

LUT4 counts every LUT4 site that nextpnr uses (TRELLIS_COMB) plus the two
sites of each distributed RAM write slice (TRELLIS_RAMW). The 48 DPR16X4
blocks of the four product queues are included.

## 2. Results

The first bit-exact engine and the final one compare as follows.

| Figure                     | First run                | Final run                        | Budget     |
|----------------------------|--------------------------|----------------------------------|------------|
| LUT4 sites                 | 4,823                    | 3,477                            | 4,000      |
| Distributed RAM (DPR16X4)  | 48                       | 48                               | in LUT4    |
| EBR (DP16KD)               | 4                        | 5                                | 4 + 1      |
| MULT18X18D                 | 12                       | 12                               | 12         |
| Flip-flops                 | 3,364                    | 4,377                            |            |
| fmax, seeds 1 to 4 (MHz)   | 164.1, 153.1, 159.6, -   | 172.5, 175.3, 173.4, 171.6       | 167        |
| Cycles per job, sustained  | 208                      | 208                              | 224        |

The fifth EBR holds the second twiddle lane (256 x 36). The first and third
lanes are LUT ROM. Seeds 5 to 8 of the final netlist reached 172.8, 174.3,
172.7 and 172.2 MHz, so all eight seeds meet the target. The synthesized
netlist passes the unit testbench bit for bit (`tb/unit/idft_engine_netlist.sh`
with 32 jobs, and once with all 192 jobs).

## 3. Cause and Fix

The first run was 823 LUT4 sites over budget. Yosys turned every three-input
sum with a rounding constant into a `$macc` of LUTs (554 LUT4 in the
butterfly, 134 in each complex multiplier), and it wrapped each data bank in
read-during-write bypass logic (53 LUT4 and 83 flip-flops per bank). The
rounding offsets were moved onto a0 ahead of the first adds (a0 + 2 for
radix 4, a0 + 1 for radix 3), the multiplier rounding became
`floor(s / 2^16) + s[15]`, and the K3 constant was rebuilt from 3d, 7d and
9d. The banks were marked `no_rw_check`, which is safe because a
simulation check in the engine shows that no butterfly read meets a write
to its row. A quarter-wave lookup for all three twiddle lanes was replaced
by one for lane 1, a 32-entry table for lane 3 and an EBR table for lane 2.

Timing then sat between 157 and 166 MHz, and nearly every failing path went
through a MULT18X18D. Nextpnr models the multiplier as combinational (3.07
ns), so the register in front of it and the one behind it must both sit in
the next tile. Each multiplier got its own operand registers, kept apart
from their twins by a `keep` attribute on the process, because merged
registers fed two multipliers placed apart. Each product got a second
register, because the first was pulled towards the subtractor that joins
two multipliers. The EBR outputs got a fabric register next to the EBR,
because the EBR clock-to-output of 4.26 ns left too little for the route
to a register placed for its load. Last, the write-back decisions (bank
rotation, write enable, row) were registered one stage early, because the
queue pop and the wide write multiplexers hung off a chain of five LUTs
that failed in the engine slice. Each step added one cycle of latency.

The ends of the seed-1 path in the first run show the original limit.

    clk-to-q  0.40  0.40 Source butterfly.results_TRELLIS_FF_Q_7.Q
    setup     0.00  6.09 Source twiddled[1].multiply.product_ii_TRELLIS_FF_Q_28.M

Seed 2 of the first run failed on the output index adder chain (6.53 ns),
which was fixed by working out a + 3b + 12c one stage early. The steps are
summarized below.

| Step | Change                                        | LUT4 sites | fmax, seeds 1 to 4 (MHz)    |
|------|-----------------------------------------------|------------|-----------------------------|
| 1    | First bit-exact engine                        | 4,823      | 164.1, 153.1, 159.6         |
| 2    | Two-input adders, no_rw_check, twiddle split  | 3,519      | 166.3, 166.1, 157.0         |
| 3    | Own operand registers per multiplier          | 3,470      | 167.8, 164.6, 164.0         |
| 4    | Second product register                       | 3,482      | 168.8, 170.8, 164.0, 167.1  |
| 5    | Fabric register after every EBR               | 3,491      | 173.7, 172.7, 170.3, 166.6  |
| 6    | Write-back decisions one stage early          | 3,477      | 172.5, 175.3, 173.4, 171.6  |

## 4. What Limits fmax

The final critical path is one multiplier between its two registers. The
seed-4 path (171.6 MHz) reads as follows.

    clk-to-q  0.40  0.40 Source twiddled[3].multiply.ir_x_TRELLIS_FF_Q_16.Q
    routing   1.19  1.59 Net twiddled[3].multiply.ir_x[5] (61,33) -> (62,34)
    logic     3.07  4.65 Source twiddled[3].multiply.ir_w_MULT18X18D_B9.P29
    routing   1.17  5.83 Net twiddled[3].multiply.ir_w_MULT18X18D_B9_P9[29] (62,34) -> (62,35)
    setup     0.00  5.83 Source twiddled[3].multiply.product_ir_TRELLIS_FF_Q_18.M

Both registers are in the adjacent tile, so the 2.4 ns of routing is close
to the least the DSP interconnect allows. Over eight seeds this path lands
between 5.7 and 5.9 ns. The bank read, conflict and write loop is no longer
critical, as it has a register after every EBR read, after the operand
crossbar and before every EBR write.

## 5. Open Points

The engine was also placed inside the engine slice (lane, engine and
accumulator, same flow and target) to see it in context. Seeds 1 and 3
reached 169.2 and 169.3 MHz. Seed 4 reached 157.6 MHz on the same
multiplier path, with 1.59 ns from the multiplier to its product register,
so the margin of the multiplier path is thin once other logic competes for
the tiles around the DSP blocks. A multiplier with its internal registers
would remove that routing, but nextpnr times MULT18X18D as combinational
whatever its register settings, so it was not tried.

The static placer did not converge on seed 2 of the slice, where the EBR
overlap stayed at 20 % for over 5,000 iterations, and that run was
stopped. The same happened on a small test design with one multiplier and
one EBR. It was not seen on the engine alone. Because of it the flow script
stops a seed after 30 minutes by default (`OOC_TIMEOUT`) and reports it as
failed.
