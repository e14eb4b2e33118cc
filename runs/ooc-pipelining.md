# Out-of-Context Timing of the Pipelined Core Units

Every figure below is the Fmax of one unit placed and routed alone with
`flow/ooc_unit.sh` at speed 8, seeds as listed, against 167 MHz (a third
above the 125 MHz core clock). The paths cut were chosen from the
per-endpoint report of `tools/path_report.py` on the routed whole-device
run 6 of `runs/floorplan.md`, which listed 817 failing core endpoints, 290
of them in slice 6.

## 1. Engine Slice

The lane multipliers took their operands from registers placed by the
store and ZC memories, up to 41 rows from the MULT18X18D sites
(`bin_im[15]` 3.823 ns from (114,75) to (114,34)), and the engine's queue
push decoded `load_position` into the write pointer enables through four
levels. Commit 14953b9 gave every multiplier its own kept operand
registers and registered the queue push and bank. The slice latency rose
from `208 J + 572` to `208 J + 574` cycles. Commit 309ce63 then moved the
operand and product registers of all ten multipliers into the
MULT18X18D's own input and output registers (`rtl/idft/idft_mult.v`), for
which nextpnr takes 0.031 ns of setup and 0.530 ns from clock to output,
with the same two cycles.

| Commit | Seed 1 | Seed 2 | LUT4 sites | Flip-flops |
|---|---|---|---|---|
| 475c3c7 | 162.3 MHz | 163.8 MHz | 4,169 | 5,162 |
| 14953b9 | 164.9 MHz | 164.3 MHz | 4,306 | 5,454 |
| 309ce63 | 181.0 MHz | 173.0 MHz | 4,325 | 4,252 |

The whole design lost 8,414 fabric flip-flops with the last change
(58,788 to 50,374 after synthesis). The worst path of 309ce63 is in
`zc_gen`.

## 2. Dispatcher, Peak Search, Report Builder and Store

The dispatcher now registers `slice_ready`, `slice_done` and the offered
occasion on entry (037d6bd), the report builder drives the eth FIFO from
an output register with a one-byte spill (503df38, ee6cc4e), the float
unit of the peak search registers its input before the range tests
(b4f882e), and the store registers `link_lost` once on entry (541f3c7).
The cycle figures that moved are in specification Sections 2.3, 2.4 and
7.8.

| Unit | Before, 475c3c7 | After |
|---|---|---|
| Dispatcher, seeds 1, 2 | 199.8, 194.7 MHz | 220.2, 220.2 MHz |
| Peak search, seeds 1, 2 | 174.7, 175.4 MHz | 178.0, 178.5 MHz |
| Report builder, seeds 1 to 4 | 180.3, 171.4, 170.4, 169.2 MHz | 177.9, 173.1, 170.1, 168.3 MHz |
| Store at E = 7, seeds 1, 2 | 171.5, 177.4 MHz | 180.9, 181.6 MHz |

A separate ready register per search unit in the report builder cost
about 100 LUT4 and 10 MHz (159.3 and 158.3 MHz on seeds 3 and 4), so it
was taken out again.

## 3. Not Checked

The store at E = 8 was not timed again. These runs place each unit alone,
so they cannot show the routes between units that most of the dispatcher
and builder registers are for. Peak search paths left as they were: the
48-bit compares from `staged` to `beats_word` and `beats_peak` (-1.03 and
-0.35 ns on the whole-device run) and `word` to `below` (-0.68 ns).
