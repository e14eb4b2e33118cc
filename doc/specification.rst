.. ===========================================================================
.. specification.rst : PRACH detector design specification
.. ===========================================================================

=============================
PRACH Detector Specification
=============================

1. Design
=========

The detector receives demapped short-format PRACH bins over an 8-lane LVDS
link, correlates each vector (one repetition of one stream) with the
conjugate Zadoff-Chu sequence of each configured root, transforms each
product to a delay profile with a zero-padded 192-point IDFT, sums the
squared profiles over every vector of the occasion, searches each
cyclic-shift window against a floor estimated from the same profile, and
sends one report frame per occasion over RGMII. The device is an LFE5U-85F
in the CABGA381 package. The grade-8 build has E = 7 engine slices and a
125 MHz core clock, and the grade-7 build has E = 8 and 100 MHz. E and the
core PLL setting are the only differences between the two builds.

An occasion holds S streams (1 to 16) by R repetitions (1 to 12) of 139
bins. Vector ``j = p * S + s`` is repetition ``p`` of stream ``s``. It is
stored in group ``j mod E`` and processed by engine slice ``j mod E``. One
job is one vector correlated with one root. The detector sustains one
occasion per slot, which is 500 us at 30 kHz PRACH spacing and 1 ms at
15 kHz, and every report leaves the Ethernet port within one slot of the
occasion's last bin.

2. Sizing
=========

2.1 Workload
------------

The worst-case occasion is format B4 with 16 streams, 12 repetitions and 8
roots. Its work is given below.

===========================================  ============
Quantity                                     Per occasion
===========================================  ============
Vectors, 16 x 12                             192
Jobs, vectors x roots                        1,536
Complex products, jobs x 139                 213,504
192-point IDFTs                              1,536
Profile accumulations, jobs x 192            294,912
===========================================  ============

2.2 Transform Size
------------------

The IDFT has N = 192 = 3 x 4^3 points, and the 139 products are
zero-padded to that length. A short-format PRACH symbol lasts
``T = 2048 * 64 Tc / 2^mu`` and the timing advance step of the same
numerology is ``16 * 64 Tc / 2^mu = T / 128``. A profile sample lasts
``T / 192``, so it is 2/3 of a TA step at every numerology when the uplink
and PRACH numerologies are equal, and 1/3 of a step when the uplink
numerology is one below.

A peak that falls between two samples loses power. For a flat 139-bin
spectrum the response at ``x`` samples from the true delay is
``(sin(139 pi x / N) / (139 sin(pi x / N)))^2``, and the loss is worst at
``x = 1/2``. The candidate sizes are compared below.

=====  ===============  =========  =====================  =============
N      Radices          Cycles     Sample in TA steps     Straddle loss
=====  ===============  =========  =====================  =============
144    3, 3, 4, 4       168        0.89                   3.6 dB
192    3, 4, 4, 4       208        0.67                   2.0 dB
256    4, 4, 4, 4       256        0.50                   1.1 dB
=====  ===============  =========  =====================  =============

The cycle column counts butterflies per job at one butterfly per cycle.
At 144 points a sample is nearly a whole TA step and the loss is 1.7 dB
worse than at 192.

N = 256 takes 23% more engine cycles and a third more accumulations than
N = 192. With the same 7.7% cycle margin as Section 2.3 (C = 276), the
grade-8 build with E = 7 would spend ``224 * 276 / 125 MHz = 495 us`` on
processing alone, which leaves 5 us of the 30 kHz slot for the link, the
search and two Ethernet frames. Grade 7 at 100 MHz would need E = 10
(``160 * 276 / 100 MHz = 442 us``), and 10 slices use 180 multipliers
against the 156 of the device. 192 is therefore the largest size that fits
both grades.

2.3 Cycles Per Job and Engine Count
-----------------------------------

An engine runs one butterfly per cycle, 64 radix-3 butterflies and three
stages of 48 radix-4 butterflies, which is 208 cycles per job, as
sustained in the engine testbench (``runs/ooc-idft-engine.md``). The budget
is C = 224 cycles per job sustained over the whole occasion, a margin of
7.7%. The busiest slice runs ``J = ceil(192 / E)`` jobs per root and
``8 J`` jobs per occasion.

The engine loads the products of a job while it transforms the two jobs
before it, so one job leaves every 208 cycles for as long as the lane
keeps it supplied. On an idle slice with ``start`` high in cycle 0, the
first product enters the engine in cycle 9, the first sample of job ``k``
leaves the engine in cycle ``585 + 208 (k - 1)``, and ``done`` is high
from cycle ``208 J + 574``, 6 cycles after the last sample. The slice
testbench asserts these cycles with the real engine and printed 1,198
cycles from ``start`` to ``done`` for its first root of 3 jobs on commit
14953b9.

The constant is made up as follows. The last sample of job ``J`` leaves
191 cycles after the first, in cycle ``585 + 208 (J - 1) + 191 = 208 J +
568``, and ``done`` follows it by the accumulator's 6 cycles (Section
7.5.1). Against the 572 cycles of commit 475c3c7, the engine's registered
queue push delays the first job by one cycle and the accumulator's
operand registers add one cycle before the bank write. The lane's operand
registers add no cycle, because a product that meets an empty output
queue goes straight to the lane's output register. Every multiplier of the
lane, the accumulator and the twiddle multiply holds its operand and
product registers inside its MULT18X18D, as the input and output registers
of ``rtl/idft/idft_mult.v``, with the same two cycles as the fabric
registers they replace.

The 574 cycles of latency are paid once for every unbroken run of jobs. A
slice takes the products of the next root while the previous root drains
into the other accumulator bank (Section 7.5), so the jobs of all roots of
an occasion run back to back and the latency is paid once per occasion.
With each root started 2 cycles after ``ready``, ``ready`` rises
``208 J - 2`` cycles after a start, roots start ``208 J`` cycles apart and
a root is done ``208 J + 906`` cycles after its start, as the slice
testbench printed for its root of 28 jobs on commit 14953b9. That is one
cycle more than before, not two, because the lane is held back by the
engine's queues and its ``ready`` moves one cycle later against the
engine's period. Run one after another, as before the overlap, roots
start ``208 J + 576`` cycles apart.

The processing time runs from ``occ_valid`` to the cycle in which the
last root is complete on every slice. With ``q = floor(S R / E)`` cycles
for the job split of Section 7.8 and 4 cycles for the take and the first
start, it is::

   roots overlapped          4 + q + 208 * 8 J + 574
   roots one after another   4 + q + 7 (208 J + 576) + 208 J + 574

At full size ``q`` is 27 at E = 7 and 24 at E = 8. The two builds are
compared below.

================================================  ==============  ==============
Quantity                                          Grade 8         Grade 7
================================================  ==============  ==============
Engine slices E                                   7               8
Core clock                                        125 MHz         100 MHz
Jobs per root on the busiest slice J              28              24
Offer to first start, 4 + q                       31              28
Engine cycles, 208 x 8 J                          46,592          39,936
Root starts, overlapped, 208 J                    5,824 apart     4,992 apart
Processing of 8 roots, budget 224 x 8 J           401.4 us        430.1 us
Processing, roots one after another, formula      409.8 us        445.7 us
Processing, roots overlapped, formula             47,197 cycles   40,538 cycles
Processing, roots overlapped, measured            47,198 cycles   40,539 cycles
Processing, roots overlapped                      377.6 us        405.4 us
================================================  ==============  ==============

The measured row comes from the four full-size runs of
``tb/top/run_full.sh`` on commit f45d045, and again on commit 252bec3,
which print 47,196 and 40,537
cycles from ``occ_take`` to the dispatcher's completion of the last root,
to which the 2 cycles from ``occ_valid`` to ``occ_take`` are added. The
dispatcher sees the slices' ``done`` through a register, one cycle after
the slices, which is the one cycle above the formula. On commit 14953b9,
before that register, the same runs printed 47,195 and 40,536 cycles, and
on commit 4d75861, with a slice latency of 572 cycles, 47,193 and 40,534
(``runs/latency.md``). The roots one after another were measured at 409.7 us
and 445.5 us on commit 8f68344, before the overlap.

Run one after another, the roots exceed the budget by 8.4 us at grade 8
and 15.6 us at grade 7, and at grade 7 that alone breaks the latency of
Section 2.4. Overlapped, the processing is 23.8 us and 24.7 us inside the
budget.

The engine keeps its period across a root boundary only while the next
root's products arrive in time, because the first job of the next root
must be in the engine banks by the period boundary at which it is due. At
one job per root the previous job is promoted as soon as its products are
in, so the first product of the next root must be offered no more than 67
cycles after the last product of the previous root. With more jobs the
lane runs up to two jobs ahead of the engine and the allowance grows, to
136 cycles at J = 2 and 341 cycles at J = 8, 24 and 28. Each late start
beyond the allowance costs exactly one 208-cycle period. The boundary
testbench (``tb/unit/boundary_tb.v``) starts a root on an idle slice with
the real lane and engine, starts the next root in the other bank a given
number of cycles after ``ready`` and finds the largest gap from the last
product of the first root to the first product offered of the second that
keeps the job outputs 208 cycles apart. On commit 252bec3 every gap from
12 cycles up to 8 cycles beyond each limit was run
(``tb/unit/boundary_run.sh full``), and CI runs the gaps on either side of
each limit. The bench of commit 8f68344, which is not in the repository,
had found 67, 136 and 342 cycles, so the registered queue push of commit
14953b9 takes one cycle off the allowance at J = 8 and above and leaves the
allowances at J = 1 and 2 unchanged.
The dispatcher of Section 7.8 offers the
next root's first product 12 cycles after the last product of the
previous root, and ``15 + q`` cycles after it at a change of occasion.
That is at most 42 cycles, below even the allowance at one job per root.

The 12-bit store read address limits a buffer of a group to 4,096 words.
``139 ceil(192 / E)`` words fit for E of 7 and above, so E = 7 is also the
smallest engine count that the store supports.

Grade-7 delays are about 16% longer than grade-8 delays in the nextpnr
timing data. 100 MHz at grade 7 therefore asks as much of the fabric as
116 MHz at grade 8, which is less than the 125 MHz of the grade-8
build.

2.4 Report Latency
------------------

A detection report must leave the Ethernet port within one slot of the
occasion's last bin. The latency is counted to the last byte of the report
frame, because the MAC's deadline test of Section 6 only decides whether a
frame may start. The budget is given below for overlapped roots and a peak
search that ends within 3,000 cycles.

=====================================================  ============  ============
Item                                                   Grade 8       Grade 7
=====================================================  ============  ============
Last frame through the lane, merge and link FIFO       1.0 us        1.0 us
Processing, roots overlapped (Section 2.3)             377.6 us      405.4 us
Last root, reduction and search, 3,200 cycles          25.6 us       32.0 us
Cross-root pass and choice, 128 entries, 284 cycles    2.3 us        2.8 us
Report record into the MAC buffer, 1,074 bytes         8.6 us        10.7 us
Maximum-size frame already on the wire, 1,538 bytes    12.3 us       12.3 us
Report frame with 128 entries, 1,110 bytes             8.9 us        8.9 us
Total                                                  436.3 us      473.1 us
Margin against 500 us, 30 kHz                          63.7 us       26.9 us
Margin against 1 ms, 15 kHz                            563.7 us      526.9 us
=====================================================  ============  ============

The cross-root pass of Section 4.5.4 takes two cycles per entry after the
last search record, and the report builder chooses the report two cycles
after the pass. The report testbench, which observes only the builder's
ports, measured 285 cycles from the acceptance of the last record to the
first byte of a report of 128 entries on the builder's output (commit
919154e), 3 cycles more than the 282 cycles to the choice that the
testbench measured inside the builder on commit 5d71103.
The record is written through the core to eth_tx FIFO at one byte per
core cycle and is stored whole before it is sent. The builder drives the
FIFO from an output register with a one-byte spill register, so the
FIFO's ready loads only those two registers, and each byte leaves one
cycle after the builder's stream hands it over. The frame lengths
include preamble, FCS and the inter-frame gap. The report is sized for 128
entries, which is the two-peak search. Processing starts when the
occasion is complete, so the two spacings differ only in the slot.

Grade 7 sets the limit on the last root. From the cycle in which every
slice is done with the last root to the acceptance of that root's final
search record, at most 3,200 core cycles may pass, of which the reducer
takes 200. The peak search of one root must therefore end within 3,000
cycles of its start at every setting, 64 candidates included. The reducer
and the last root's search unit are idle when that root completes, because
the root before it completes 208 J cycles earlier and uses the other unit,
and the root two before it completes 416 J cycles earlier, more than the
3,000 cycles of its search. The search testbench fails a root above that
limit. On commit b4f882e its longest root took 2,479 cycles from start to
the acceptance of the last record with ``res_ready`` held high, at NCS = 2
with 64 entries. The float conversion registers its input since that
commit, which added one cycle to the root's threshold record against the
2,478 cycles of commit c927033. The search unit starts 3 cycles after the
last ``done`` of its root (Section 7.8), so the search fits the
3,200-cycle line above.

The four full-size runs of ``tb/top/run_full.sh`` on commit 252bec3 play
three occasions through the pins. A 16 x 1 occasion is recorded and kept
in SRAM slot 0, and two 16 x 12 occasions on eight roots follow one slot
apart with the same bins. NCS = 17 gives every root 8 windows, the most
that the last of eight roots can search (Section 4.2), and one user at
+10 dB per bin in each of the 64 windows with C2 = 1.5 gives 64
candidates and 64 entries after the leakage test and the cross-root rule.
During the second of them a readout of 256 words of slot 0 is requested
at a time taken from the first, so that its frame, the largest that the
board sends (1,318 bytes, 1,330 with the gap), starts 0.3 us before the
report is complete in the MAC's report buffer. The latency runs from the
end of the last character of the occasion's last frame on the link pins
to the last byte of its report on the RGMII pins. The results are given
below.

===============  ==============  ==============  ========  ====================  ===========
Run              Behind readout  No frame ahead  Limit     Processing            Last root
===============  ==============  ==============  ========  ====================  ===========
Grade 8, 30 kHz  404.6 us        394.3 us        500 us    47,196 cycles         731 cycles
Grade 8, 15 kHz  404.6 us        394.3 us        1 ms      47,196 cycles         731 cycles
Grade 7, 30 kHz  435.3 us        425.0 us        500 us    40,537 cycles         731 cycles
Grade 7, 15 kHz  435.3 us        425.0 us        1 ms      40,537 cycles         731 cycles
===============  ==============  ==============  ========  ====================  ===========

The processing is counted from ``occ_take`` and is 377.6 us at grade 8
and 405.4 us at grade 7. The last column is the search of the last root,
from its start to the acceptance of its threshold record. The readout
frame adds 10.3 us, and beyond the processing the runs took 27.0 us at
grade 8 and 29.9 us at grade 7, against 56.4 us and 64.9 us in the
budget. The budget keeps this margin because the report carries 64
entries (586 bytes) rather than 128, the largest frame that the board
sends is 1,330 bytes rather than 1,538, and the last of eight roots
searches 8 windows in 731 cycles rather than 3,000. A search of more
windows falls on the last root only when fewer roots are configured, and
at full size every root left out shortens the processing by ``208 J``
cycles (4,992 or more), more than the longest search of 2,479 cycles.

2.5 Link Bandwidth
------------------

A lane frame is 570 characters: the start character, 564 header and bin
bytes, 4 CRC bytes and the end character. It lasts
``570 * 10 / 480 Mb/s = 11.875 us``, and 12.04 us with the minimum gap of
8 idles. Stream ``s`` is sent on lane ``s mod 8``, so 16 streams place two
frames of each repetition on every lane. Each repetition must be sent
within its own symbol time, 33.3 us at 30 kHz and 66.7 us at 15 kHz, so
the two frames load a lane to 72% at 30 kHz and 36% at 15 kHz.

A lane yields one link word per four characters, at most 12 Mword/s, and a
frame gives 142 words. The eight lanes offer at most 96 Mword/s against
one word per core cycle taken by the store (125 or 100 Mword/s). The merge
serves each lane on every eighth link cycle, 15 Mword/s per lane. The
store holds link words back only while link loss is signalled and in the
cycle after a deciding word (Section 7.7), never for the capture path, so
the 512-word link FIFO, which holds 5.4 us of the 8-lane peak, carries
only a few words at any time. Its words, and the capture unit's replies,
reach the core through a registered stage with a skid entry
(``stream_stage``), which keeps the full rate of one word per cycle and
adds one cycle of latency, because the block RAM output and the store's
take decision would otherwise fall in one cycle.

2.6 Store and SRAM Bandwidth
----------------------------

The store writes one link word per core cycle into the group of its
vector, and each slice reads its own group through a second port, 139
words per job of at least 208 cycles, so the read side never waits. One
buffer of a group holds ``ceil(192 / E)`` slots of 139 words, 3,892 words
at E = 7 and 3,336 at E = 8.

An SRAM slot holds up to 28,493 words of 36 bits (slot header, 26,688 bin
words, 1,536 profile words and up to 268 report words) and the SRAM holds
32 slots of 32,768 words. Recording every occasion at 30 kHz averages 56.5 Mword/s, and the
bins arrive at up to 94 Mword/s while all eight lanes send. The store
sends a Bin for every bin word it writes, and the reducer sends 192
profile words for every root, whether or not the occasion is recorded.
Writes take the SRAM before reads, so the messages drain at up to
100 Mword/s. Host readout takes the cycles left, 43.5 Mword/s on average
at 30 kHz, more than the 27.8 Mword/s that 1000 Mb/s Ethernet can carry.

The profiles are not spread evenly. A full-size occasion gives one root
every 5,824 cycles at grade 8 and 4,992 at grade 7, about 3.6 Mword/s on
average, but a small occasion gives a root every 208 cycles, 115 Mword/s
at 125 MHz and 92 Mword/s at 100 MHz, while the next occasion's bins may
already arrive at 94 Mword/s. The capture path therefore never holds link
words back. Bins go to the SRAM ahead of profiles and report words, which
wait in a 512-word queue, and a message that finds no room is dropped. An
occasion that loses a message is not recorded or not kept (Section 11.6).
At full size nothing is dropped. At the 8-lane peak the queue still drains
at 6 Mword/s, so one root of profiles leaves in 32 us, within the 46.6 us
(grade 8) or 49.9 us (grade 7) until the next root.

2.7 Device Resources
--------------------

The block RAM users are listed below. A DP16KD holds 512 words of 36 bits
at most, so a 48-bit or 70-bit word takes two blocks side by side.

=============================================  ========  ========  =============================
Memory                                         Grade 8   Grade 7   Organization
=============================================  ========  ========  =============================
Store groups                                   112       112       16 per group at E = 7, 14 at E = 8
Store drop queue                               2         2         64 x 57
Conjugate tables, 1 per slice                  7         8         139 x 32
Engine banks and twiddles, 5 per slice         35        40        4 banks, 256 x 36 twiddle lane
Accumulators, 4 per slice                      28        32        2 banks of 192 x 48
Peak search profile memories, 2 per unit       4         4         512 x 70
Link FIFO                                      2         2         512 x 40
Report builder entries                         1         1         512 x 36, two words an entry
MAC report, reply and receive buffers          3         3         report buffer 2048 x 9
Capture message FIFO                           2         2         512 x 56
Capture readout FIFO                           1         1         512 x 36
Total of 208                                   197       207
=============================================  ========  ========  =============================

Each accumulator has two banks so that the reducer reads the finished root
in one bank while the slice writes the next root into the other. One
36-bit block per bank, 2 EBR per slice, is not enough, because a 48-bit
partial needs two blocks per bank. The 97-entry leakage table is a
LUT ROM, as are two of the three twiddle lanes of each engine, and the
report FIFO to eth_tx and the capture reply FIFO are distributed RAM. The
report builder holds 128 entries for each of two occasions in its one
block, an entry as two 36-bit words (Section 4.5.4), and keeps the
thresholds, the lists of kept entries and the Status table in distributed
RAM. The grade-7 count leaves 1 block spare and depends on the packed store
layout of Section 7.7, because a group sized for 4,096 words per buffer
takes 16 blocks at E = 8. The two-peak search must therefore add no block
at grade 7.

The whole design was synthesized and packed at both grades on commit
0173c39, with every unit built. The figures are given below, and the EBR
counts agree with the table above. Against commit 516eaab the flip-flops
fell by 5,845 and 6,743, mainly because the slice multipliers hold their
operand and product registers inside the MULT18X18D.

=============================================  ========  ========  ========
Resource                                       Grade 8   Grade 7   Device
=============================================  ========  ========  ========
LUT4 sites (TRELLIS_COMB)                      58,527    63,193    83,640
Flip-flops (TRELLIS_FF)                        50,701    55,864    83,640
Distributed RAM slices (TRELLIS_RAMW)          870       928       10,455
DP16KD                                         197       207       208
MULT18X18D, 18 per slice, 3 per search unit    132       150       156
=============================================  ========  ========  ========

Grade 7 uses 76% of the LUT4 sites, 99.5% of the block RAM and 96% of the
multipliers. Against the customer's estimate of 52,600 LUT4, the design is
larger mainly in the units added or grown since the estimate: the capture
path (about 3,100 LUT4 out of context: ``capture_unit`` 1,973,
``capture_core`` 959, ``eth_readout`` 150), two peak search units (3,371
each, for the 3,000-cycle bound) and the report builder (3,245, for the
cross-root rule and 128 entries). An engine slice is 5,061 LUT4 out of
context.

2.8 Clock Margins
-----------------

Every unit is placed and routed out of context at speed 8 by
``flow/ooc_unit.sh`` with a target of 4/3 of its clock, which leaves a
quarter of the period for the routes of the full device. The targets are
167 MHz for the core and both Ethernet clocks, 160 MHz for link_sclk,
133 MHz for sram and 67 MHz for ctrl. The grade-7 core runs at 100 MHz,
and 155 MHz at speed 8 is taken to cover it. The store, whose size
depends on E, is placed at E = 8 against that target.

The latest figure of each unit is given below, with the commit of its RTL
and the run record under ``runs/`` that holds the commands and paths.
A unit is met when every seed reaches the target. A newer run replaces
the row of its unit and clock.

==========================================  ===========  ===  ==========================  =======  ====================
Unit, clock                                 Target, MHz  Met  Fmax by seed, MHz           Commit   Record
==========================================  ===========  ===  ==========================  =======  ====================
Engine slice (lane, ZC, IDFT, accumulator)  167          yes  181.0, 173.0                309ce63  ooc-pipelining.md 1
IDFT engine                                 167          yes  172.5, 175.3, 173.4, 171.6  c8a3942  ooc-idft-engine.md 2
Occasion store, E = 7                       167          yes  182.1, 178.0, 182.0         4cfdb3a  signoff-0e09bef.md
Occasion store, E = 8                       155          yes  168.4, 167.1, 172.5         4cfdb3a  signoff-0e09bef.md
Dispatcher                                  167          yes  220.2, 220.2                037d6bd  ooc-pipelining.md 2
Peak search                                 167          yes  178.0, 178.5                b4f882e  ooc-pipelining.md 2
Report builder                              167          yes  177.9, 173.1, 170.1, 168.3  ee6cc4e  ooc-pipelining.md 2
Reducer, E = 7                              167          yes  278 to 290                  389f585  none
Capture unit, sram                          133          yes  142.1, 139.8                55899b3  signoff-0e09bef.md
Capture unit, eth_tx                        167          yes  189.9, 191.9                f09bcb6  ooc-capture.md 2
Capture unit, core                          167          yes  207.9, 209.2                f09bcb6  ooc-capture.md 2
Capture path wrapper, core                  167          yes  200.5, 207.0                f09bcb6  ooc-capture.md 2
eth_top, eth_tx                             167          yes  175.5, 167.3                f09bcb6  ooc-capture.md 2
eth_top, eth_rx                             167          yes  180.3, 168.8                f09bcb6  ooc-capture.md 2
eth_top with readout FIFO, eth_tx           167          no   156.9, 155.8, 154.5         3a108a8  ooc-eth.md 5
lane_rx, link_sclk                          160          yes  197.6, 190.0, 196.0         d175033  ooc-link.md 2
link_merge, link_sclk                       160          yes  217.3, 214.8, 206.1         d175033  ooc-link.md 2
link_rx, link_sclk                          160          yes  179.5, 181.0, 185.7         d175033  ooc-link.md 2
==========================================  ===========  ===  ==========================  =======  ====================

Every row but one meets its target. With the readout FIFO placed in the
unit, ``eth_top`` of 3a108a8 misses 167 MHz on eth_tx inside the report
FIFO's read side, and that commit predates the ``cdc_fifo`` output queue of
f09bcb6. The eth_tx clock of ``eth_top`` alone keeps 0.25 MHz on seed 2 of
f09bcb6, on a path from the report ring through the MAC to the reply
buffer. The capture path wrapper holds ``capture_core``, the message
and reply FIFOs and the reply stage of ``prach_top``, which neither unit
run holds, and it is not committed. The whole design of f09bcb6 has not
been routed, because its synthesis aborts in ABC. The IDFT engine was not
placed alone again after the multipliers took their own registers in
309ce63, which the slice row includes. The reducer
figure was given with commit 389f585 and has no run record, and neither
have the figures of that commit for the correlator lane (174.9 to
178.4 MHz) and the profile accumulator (179.9 to 181.4 MHz), which the
slice row supersedes. ``ctrl_top`` has no out-of-context figure, because
its synthesis alone crashes inside ABC.

These runs place each unit alone, so they do not see the routes between
units. The routed whole device is given below for the sign-off of
``runs/signoff-0e09bef.md``, the netlist of commit 0e09bef at grade 8 with
the floorplan and router1. The sign-off of e3d71b5 reached 124.8, 120.8
and 121.5 MHz on the core and 79.2 MHz on the sram clock of seed 1
(``runs/signoff-e3d71b5.md``), and the release run of de39326 reached 96.4
to 103.2 MHz on the core (``runs/release-1.0.md``).

==============  ===========  ================================  =======
Clock           Target, MHz  Fmax, seeds 1 to 4, MHz           Met on
==============  ===========  ================================  =======
core            125.0        111.8, 116.7, 121.5, 112.0        none
link_sclk       120.0        163.5, 164.4, 170.6, 158.4        all
eth_rx          125.0        183.0, 177.2, 168.2, 180.2        all
eth_tx          125.0        139.0, 145.6, 141.0, 139.6        all
sram            100.0        118.6, 132.4, 120.3, 127.8        all
ctrl            50.0         73.1, 81.7, 86.7, 87.9            all
==============  ===========  ================================  =======

No seed has a hold violation in nextpnr's model. The grade-7 netlist of
commit 5d71103 (E = 8) was routed once at speed 7, seed 1, in the same
floorplan and flow (run 1 of ``runs/pnr-grade7.md``). Its clocks are given
below.

==============  ===========  ==========  =======
Clock           Target, MHz  Fmax, MHz   Met
==============  ===========  ==========  =======
core            100.0        81.8        no
link_sclk       120.0        134.5       yes
eth_rx          125.0        116.0       no
eth_tx          125.0        81.8        no
sram            100.0        74.9        no
ctrl            50.0         89.4        yes
==============  ===========  ==========  =======

nextpnr reports no hold violation in that run, but the same-clock hold
margin is 0.237 ns at block RAM inputs of the engine banks, below the
assumed clock skew of 0.30 ns. The pipelining commits after 5d71103 were
not placed at speed 7.

3. Data Path Arithmetic
=======================

3.1 Conventions
---------------

Every stage is exact integer arithmetic. ``rnd(x, s)`` is
``(x + 2^(s-1)) >> s`` with an arithmetic shift, which rounds half up.
``model/prach_model/fixed.py`` implements each stage as written here, and
the RTL matches it bit for bit at every stage boundary.

The word formats are listed below.

=======================  ======================  ==========================
Signal                   Format                  Range
=======================  ======================  ==========================
Bin I, Q                 signed 16               full
ZC conjugate I, Q        signed 16, 32767 = 1.0  full
Product I, Q             signed 18               below 46,342 in magnitude
IDFT stage data I, Q     signed 18               below 69,521 in magnitude
Twiddle I, Q             signed 18, 65536 = 1.0  -65536 to 65536
Square                   unsigned 36             exact
Partial profile          unsigned 48             exact
Summed profile           unsigned 48             exact
C1, C2                   unsigned 8.8            0 to 255.996
=======================  ======================  ==========================

3.2 Conjugate Sequence
----------------------

For physical root ``u`` and ``v = u^-1 mod 139``, the conjugate of the
root's frequency-domain sequence is, up to a constant phase that the square
removes, ``c(k) = T[phi(k)]`` with ``phi(k) = 70 (v k^2 + k) mod 139``.
The table ``T[i]`` is ``(round(32767 cos(2 pi i / 139)),
-round(32767 sin(2 pi i / 139)))`` and has 139 entries. The generator
evaluates ``phi`` by the recursion below, all modulo 139.

::

   phi(0)   = 0            step(0)   = 70 (v + 1)
   phi(k+1) = phi(k) + step(k)
   step(k+1) = step(k) + v

The inverse ``v`` is computed in the ctrl domain at the commit. A root of
0 or above 138 has no inverse modulo 139 and is given the inverse 0. The
table is held in one EBR per slice and loaded from
``rtl/core/zc_table.hex``, a path relative to the repository root (the
parameter ``TABLE_FILE`` overrides it).

3.3 Product
-----------

For bin ``y = (yi, yq)`` and ``c = (ci, cq)`` the product is
``pi = rnd(yi ci - yq cq, 15)`` and ``pq = rnd(yi cq + yq ci, 15)``.

3.4 IDFT
--------

The IDFT computes ``x(n) = sum over k of P(k) exp(+j 2 pi k n / 192) / 128``
with ``P(k) = 0`` for ``k`` from 139 to 191, in four decimation-in-frequency
stages. Stage ``s`` has radix ``r`` and span ``L`` of (3, 192), (4, 64),
(4, 16) and (4, 4). For every block base ``b`` (a multiple of ``L``) and
``j`` from 0 to ``L/r - 1``, the stage reads ``a(q) = d(b + j + q L/r)``,
forms the butterfly outputs ``o(q)`` below, multiplies ``o(q)`` by the
twiddle ``W(q j, L)`` where ``q`` and ``j`` are both nonzero, and writes the
result back to ``b + j + q L/r``.

The radix-3 butterfly, with ``K3 = round(sqrt(3) 2^15) = 56756``, is::

   s = a1 + a2    d = a1 - a2    u = 2 a0 - s
   v = (rnd(Re d K3, 16), rnd(Im d K3, 16))
   o0 = (rnd(2 Re(a0 + s), 2), rnd(2 Im(a0 + s), 2))
   o1 = (rnd(Re u - 2 Im v, 2), rnd(Im u + 2 Re v, 2))
   o2 = (rnd(Re u + 2 Im v, 2), rnd(Im u - 2 Re v, 2))

The radix-4 butterfly is ``o(q) = rnd(sum over m of a(m) j^(q m), 2)`` on
each component. The twiddle is ``W(k, L) = (round(65536 cos(2 pi k / L)),
round(65536 sin(2 pi k / L)))`` and the multiply is
``(rnd(xr wr - xi wi, 16), rnd(xr wi + xi wr, 16))``.

After the last stage, position ``p = 64 q1 + 16 q2 + 4 q3 + q4`` holds
sample ``n = q1 + 3 q2 + 12 q3 + 48 q4``. The stage scaling of 1/2 and 1/4
bounds every stage value below 1.5 times the product bound, so no stage
can overflow 18 bits and no saturation is needed.

3.5 Profiles
------------

Each IDFT sample gives the square ``re^2 + im^2``. Engine slice ``e``
accumulates the squares of its vectors into a 48-bit partial profile per
root. The first job of a root overwrites the partial and later jobs add to
it. The reducer adds the partials of the engines that hold at least one
vector of the occasion and leaves out the others, so a slice that had no
vector never contributes a stale partial. Every addition is exact. A
square is below 2^34, the partial of 28 jobs below 2^38 and the sum over
192 vectors below 2^41, so 48 bits never overflow.

4. Peak Search
==============

4.1 Floor and Threshold
-----------------------

For one root profile ``P(n)`` the search computes, with integer division
rounding down::

   S  = sum of P(n) over n
   T1 = (C1 S) div (192 * 256)
   Nb = number of n with P(n) <= T1,  B = sum of those P(n)
   threshold = (C2 B) div (256 Nb), limited to 2^48 - 1
   threshold = 2^48 - 1 when Nb = 0

The search settings have the defaults below.

=================  ================  ============  =======================
Setting            Default           Encoding      Where
=================  ================  ============  =======================
C1                 2.0               0x0200        CFG_C1
C2                 1.75              0x01C0        CFG_C2
Leakage margin     6                 table ``L``   Section 4.3, fixed
K                  0.15625           0x2800        CFG_SEARCH bits 31:16
=================  ================  ============  =======================

With these defaults a 16 x 12 occasion must give a false entry in at most
0.1 % of occasions, shown at 95 % confidence, with noise alone and with one
user at any SNR from -14 to +10 dB per bin, both for the default roots and
for roots 1 and 132. A false entry is any entry other than the transmitted
preamble index with a TA within one step. ``model/thresholds.py`` draws the
occasions and applies the search at a grid of settings, and its ``--check``
option tests the defaults at 3,000 occasions per point
(``runs/thresholds.md``). On the code of 1d215a7 no point gave a false
entry, an upper limit of 0.0998 %. C1 of 3.0 or 4.0 took more sidelobe
samples into the floor and lowered some counts of settings that failed
anyway, but cleared no further setting, so C1 stays at 2.0. C2 = 1.75 costs
1.3 dB of detection against 1.5 (99 % of single users at -20.1 dB per bin
against -21.3 dB). C2 = 1.625 was also free of false entries in 600
occasions per point, but 1.5 was not, so 1.75 keeps one step of 1/8 from
the first setting that failed. Other sizes need the larger C2 that noise
alone calls for, which the host sets.

4.2 Windows
-----------

The root gives ``W = floor(139 / NCS)`` windows, or one window when
NCS = 0. Root ordinal ``r`` (the position of the root in CFG_ROOT0 to
CFG_ROOT7) searches windows ``v`` from 0 to ``min(W, 64 - r W) - 1``, so at
most 64 preambles are searched per occasion. NCS = 0 or NCS above 17 gives
fewer than 64 preambles with 8 roots.

Window ``v`` has origin ``cv = (139 - v NCS) mod 139`` on the 139 grid, and
covers profile samples from ``start = floor(192 cv / 139)`` up to but not
including ``floor(192 (cv + NCS) / 139)``. With NCS = 0 the one window has
origin 0 and covers all 192 samples. The peak of a window is its largest
sample, the lowest ``n`` on a tie. A peak is a candidate when it is above
the threshold.

4.3 Leakage Test
----------------

A strong peak leaks into neighbouring windows through the sidelobes of the
zero-padded transform, up to -9.5 dB one sample away. A candidate ``(v, n,
p)`` is therefore dropped when another candidate ``(w, m, q)`` of the same
root is stronger (``q > p``, or ``q = p`` and ``w < v``) and
``p * 65536 <= q * L(d)``, with ``d`` the circular distance between ``n``
and ``m``. ``L`` is a 97-entry table, ``L(0) = L(1) = 65535`` and, for
``d`` from 2 to 96, ``L(d) = min(65535, ceil(65536 * 6 * e(d - 0.5)))``
with the worst-case sidelobe ``e(x) = 1 / (139 sin(pi x / 192))^2``. The
envelope is taken against the true peak, while the test divides by the
strongest sample, which can lie up to 2.0 dB below it (the straddle loss of
Section 2). A leaked sidelobe that just passes the threshold also carries
the floor, which puts its sample up to ``C2 / (C2 - 1)`` above the leaked
power, 2.33 at C2 = 1.75. The factor 6 covers both (3.66) with 2.1 dB for
noise on the sidelobe. With a factor of 2 the neighbouring window was
still reported for 29 of 192 single-user occasions whose window origin
falls between samples (model test ``test_single_strong_user_reports_only_its_own_preamble``),
and with 3.2 the default roots gave false entries in up to 2.9 % of 16 x 12
occasions at C2 = 1.5 (at +1 dB per bin). At C2 = 1.75 and the default K,
the margin of 3.2 still left up to 12 in 3,000 occasions at -4 dB, and 6
left none (``runs/thresholds.md``). The cost is that a weaker preamble of
the same root is dropped when it lies below ``6 e(d - 0.5)`` of a stronger
one, -12.4 dB at 5 samples and -23.6 dB at 17 samples (-15.1 and -26.3 dB
with 3.2).

4.4 Entries
-----------

Every candidate that survives gives one entry. Its preamble index is
``r W + v``, its delay is ``n`` and its power is ``P(n)``. The timing
advance is::

   TA = max(0, ((278 n - 384 cv) * 2^(mu_UL - mu_PRACH + 1) + 417) div 834)

where ``mu`` is 0 for 15 kHz, 1 for 30 kHz and 2 for 60 kHz. The uplink
numerology may be at most one below the PRACH numerology.

4.5 Cross-Root Rule
-------------------

A preamble on root ``u1`` also raises the profile of every other root
``u2``. Its bins multiplied by the conjugate sequence of ``u2`` have unit
magnitude and the phase ``2 pi 70 q k^2 / 139`` plus a linear term, with
``q = (v1 - v2) mod 139`` formed from the two inverses. The 139-point
transform of such a sequence is flat at ``sqrt(139)`` per unit-amplitude
bin, which is a property of Zadoff-Chu sequences, so on the 139 grid the
cross-correlation power is 1/139 of the own-root peak of ``139^2``
(-21.4 dB). The zero-padded 192-point transform samples the continuous
response between the points of that grid, where it ripples up to 4.53
times the flat level.

4.5.1 Ripple Bound
~~~~~~~~~~~~~~~~~~

The bound ``rho`` is the largest ratio of the power of a cross-root sample
to the power of the own-root peak sample at the same delay. A cyclic shift
and a delay both add a linear phase to the products, so the ratio depends
only on ``q`` and on the total delay. ``model/prach_model/ripple.py``
evaluates it in double precision for all 138 values of ``q``, which covers
every ordered pair of roots from 1 to 138, at 512 delays per profile
sample. The results are given below.

==================================  ========  ========  ====================================
Case                                rho       dB        Worst case
==================================  ========  ========  ====================================
Every pair of roots                 0.0512    -12.9     q = 21 or 118, delay half a sample
                                                        off the grid
Default roots                       0.0353    -14.5     Roots 4 and 136, or 3 and 135, delay
                                                        half a sample off the grid
Every pair, own peak on a sample    0.0316    -15.0     Delay on the grid
==================================  ========  ========  ====================================

The worst case falls where the own peak takes the full straddle loss of
2.0 dB (Section 2.2). The fixed-point path of Section 3 gives the same
ratio within 0.1% for a noise-free preamble of 8,000 counts rms.

4.5.2 Summation and Noise
~~~~~~~~~~~~~~~~~~~~~~~~~

The ripple is the same function of delay in every vector and is scaled
only by the gain of the user in that vector, so without noise the sum over
the ``V = S R`` vectors keeps the ratio at or below ``rho``. With noise,
let ``s`` be the own-root peak sample power and ``w`` the noise power of a
profile sample, both per vector, and ``x = s / w``. The own entry is then
about ``V (s + w)`` and the worst cross-root sample about ``V (rho s + w)``,
whose standard deviation is ``sqrt(V (2 rho s w + w^2))``. A cross-root
entry therefore stands at about

::

   (rho x + 1) / (x + 1)

of the own entry. The ratio tends to ``rho`` for a strong user and rises
towards 1 as ``x`` falls, but a weak user gives no cross-root candidate.
On average the user adds 1/139 of its on-grid peak to every sample of
another root. ``rho`` is taken where the own peak straddles two samples
and keeps only ``g = 0.637`` of the on-grid peak (2.0 dB, Section 2.2), so
in terms of ``s`` the added level is ``s / (139 g)``. That root's threshold
is then about ``C2 V (w + s / (139 g))``, and in the mean a cross-root
candidate appears only for ``x`` above

::

   x0 = (C2 - 1) / (rho - C2 / (139 g))

At ``x0`` the ratio takes its largest value ``r0``. With C2 = 1.75 this
is ``r0 = 0.089`` at ``x0 = 23.9`` for the worst pair and ``r0 = 0.055`` at
``x0 = 48.3`` for the default roots (0.112 and 0.070 at C2 = 1.5). No
cross-root candidate is expected in the mean when C2 is at least
``139 g rho``, which is 4.53 for every pair and 3.13 for the default
roots. The floor of Section 4.1 averages only the
samples up to T1 and lies below the mean of the profile, so in practice
candidates appear at a somewhat lower ``x`` with a somewhat higher ratio.
At ``x0`` and V = 192 the noise spreads the cross-root sample by about 7%
(one standard deviation), and much more at small V, where C2 is higher.

The bound holds for one user. The ripples of several users on the same
other root add in amplitude, so two users of equal strength can raise a
cross-root sample to about ``4 rho`` of their entries, 0.141 for the
default roots and 0.205 over every pair. Section 4.5.5 gives the effect on
the rule.

4.5.3 Rule
~~~~~~~~~~

Let ``M(s)`` be the largest power among the entries of root ordinal ``s``
(0 when the root has none). An entry of root ``r`` with power ``P`` is
removed when

::

   P * 65536 < K * Pmax(r)

``K`` is the cross-root ratio, an unsigned 0.16 fraction in CFG_SEARCH
bits 31:16. ``P`` is the 48-bit profile value ``P(n)`` of the entry
(Section 4.4), not the float format sent in the report. ``Pmax(r)`` is the
largest ``M(s)`` over the roots ``s`` other than ``r`` whose maximum
counts, and 0 when there is none. ``M(s)`` counts when it would stay
itself, which is when ``M(s) * 65536 >= K * M(t)`` for every root ``t``
other than ``s``. Without that condition the strongest ghost of a strong
user would set ``Pmax`` for the user's own root and remove a weaker user
there, which the noise-free 16 x 12 case of model test
``test_ghosts_do_not_remove_a_user_on_the_strong_root`` shows (a user 26
dB below the strong one, 49 ghost entries on the other roots).

Both sides are exact integers below 2^64, so no rounding is involved, and
an entry with ``P * 65536`` equal to ``K * Pmax(r)`` is kept. K = 0
disables the rule and gives exactly the entries of Sections 4.3 and 4.4.
Because K is below 65536, an entry at least as strong as every entry of
the other roots is never removed, so the strongest entry of the occasion
is always reported. The K of the occasion's own configuration copy (bus
bits 203:188, Section 7.3) applies, so a commit between the open of an
occasion and its last root does not change the rule for it.

Let ``M1`` be the largest ``M(s)``, of root ``s1``, and ``M2`` the largest
``M(s)`` of the other roots. ``M1`` always counts, so ``Pmax(r) = M1`` for
every root but ``s1``. For ``s1`` every other root is held against the
same ``K M1``, so ``Pmax(s1)`` is ``M2`` when ``M2 * 65536 >= K M1`` and 0
otherwise. The report builder uses this form, which gives the same
entries with two products.

K is ``rho`` times a margin that covers ``r0 / rho`` and the noise. The
default of 0x2800 (0.156, -8.1 dB) is 3.05 times ``rho`` of every pair and
lies above ``r0`` of the worst pair at C2 = 1.5 and 1.75. It was chosen
with C2 and the leakage margin from the sweep of ``runs/thresholds.md``.
At C2 = 1.75 the previous default of 0x2000 left false entries for roots
1 and 132 (2 of 3,000 occasions at -8 dB per bin), and 0x2800 left none at
any point. ``flow/release.sh`` runs ``model/thresholds.py
--check``, which fails unless every point of the target of Section 4.1
holds with the defaults of the model.

The rule also removes a real preamble that lies far enough below a
preamble on another root. Each entry lies 0 to 2.0 dB below its true peak,
so without noise and ripple a preamble is always kept when it is less than
``-10 log10(K / 65536) - 2.0`` dB (6.1 dB at the default) below the
strongest preamble of the other roots, and always removed when it is more
than ``-10 log10(K / 65536) + 2.0`` dB (10.1 dB) below. The ripple of the
stronger preamble adds to the weaker peak or cancels part of it and widens
this band. A preamble on the root of the strongest entry is held only
against other roots whose strongest entry stays, so ghosts never remove
it.

4.5.4 Order of Operations
~~~~~~~~~~~~~~~~~~~~~~~~~

The rule needs every root of the occasion, so the report builder applies
it once the last root is in, and each search unit passes the 48-bit power
with every entry. The steps are listed below.

=====  ======================================================================
Step   Operation
=====  ======================================================================
1      Floor, threshold, window peaks and candidates of each root (4.1, 4.2)
2      Leakage test within each root, whose survivors are the entries (4.3, 4.4)
3      ``M(s)`` of every root from the entries of step 2, the roots whose
       maximum counts and ``Pmax(r)`` of every root
4      Removal by the cross-root rule, for all roots against the values of step 3
5      Entry cap: of the remaining entries, in increasing preamble index,
       the first 128 are kept
6      Report: the entry count is the number of entries after step 5
=====  ======================================================================

The strongest candidate of a root always survives the leakage test, so
``M(s)`` also equals the largest candidate peak of root ``s``. Removed
entries are not sent and are not counted in the entry count. The
remaining entries keep their preamble index ``r W + v``, delay, TA and
power, and the thresholds of the report are unchanged. The cap cannot be
reached while the search gives one peak per window, because at most 64
preambles are searched, and with two peaks per window the search gives at
most 128 entries, which the builder holds.

The report builder tracks ``M1``, ``M2`` and the entries of ``s1`` while
the records arrive. After the last root it forms ``K M1`` and ``K M2`` by
shift and add in 16 cycles, then reads every entry (two words, two cycles)
and lists those that stay, up to 128. The pass therefore takes ``2 N + 22``
cycles for ``N`` entries, 278 cycles for 128. Its entry reads give way to
the entry fetch of a report in progress, which took up to 364 cycles for
128 entries in the report testbench of commit 5d71103. That testbench
read the pass inside the builder, and the testbench that observes only
ports does not measure it. The trigger of Section 11.6 and the
entry count use the result of the pass, and the report fetches the listed
entries only.

4.5.5 Limitations
~~~~~~~~~~~~~~~~~

The rule does not cover the cases below.

* Ghosts of several users add (Section 4.5.2). In the noise-free 1 x 12
  case of model test ``test_two_users_on_two_roots_leave_a_ghost_above_k``
  (C2 3.875, default roots, preambles 11 and 60 at 8,000 counts rms and a
  relative phase of 2.618 rad), preamble 54 of root 136 stands at 0.151 of
  the strongest entry, which K = 0x2000 keeps and the default removes. Two
  users can reach ``4 rho``, which is 0.141 for the default roots, below
  the default K, but 0.205 over every pair. Two users of equal strength at
  +10 dB per bin, drawn at random in model test
  ``test_two_equal_users_rarely_leave_a_ghost``, left no such entry in 400
  occasions at S = 1 and none in 400 at S = 2 (R = 12). K was not raised to
  0.205, because it would remove weaker users a further 1.2 dB closer to
  the strong one.
* The false-entry target of Section 4.1 was run at 16 x 12, NCS = 13,
  15 kHz, one input level and one user in white noise, for the default
  roots and for roots 1 and 132 only. Other root sets lie between the two
  in their ripple bound but were not run, and neither fading, frequency
  offset nor two users were part of the target.
* A strong user on a configured root that has no window searched
  (Section 4.2) gives that root no entry, so its ghosts on the searched
  roots are never removed.
* The report carries neither K nor the number of removed entries.

5. Occasions
============

5.1 Opening and Completion
--------------------------

The store keeps one filling occasion at a time, the number of the last
closed occasion, and a flag that is set after link loss. A link header
whose occasion number ``X`` equals the number of the filling occasion is
written to that occasion unless it is a replay, which owns only the replay
words. Otherwise the outcomes are as below, tested in order.

=====================================================  ==========================================
Case                                                   Outcome
=====================================================  ==========================================
X equals the last closed number, flag clear            Frame discarded, late frame counted
X older than the last closed number, flag clear        Frame discarded, late frame counted
A replayed occasion is filling                         X dropped at once (reason 7), flag cleared
A filling occasion exists                              Filling occasion dropped (reason 2), X opens
No filling occasion                                    X opens, flag cleared
=====================================================  ==========================================

``X`` is older than ``L`` when ``(L - X) mod 65536`` is from 1 to 32767.
While the flag is set no number counts as closed, so a front end that
restarts after link loss is accepted at its next occasion whatever its
number, including the number of the occasion that was lost. An occasion
that opens while the flag is set becomes the last closed number at once,
and so does an occasion dropped with reason 7. The occasions that follow
a restart therefore count as newer even when their frames begin before
the first one has closed, and no whole occasion after the restart is
discarded as late (store testbench case ``restart below the lost
number``, which the store of commit f7c9ae1 fails). A core reset clears
the last closed number and sets the flag. Frames of a closed occasion are discarded without a header
check.

An occasion opens only on a frame that ends with a good CRC (END_OK), so a
corrupted header can never open, drop or close an occasion. An opening
occasion copies the committed configuration into its buffer and takes the
next 8-bit tag, which is 0 after reset. Every opened occasion leaves
exactly one outcome, a drop or a hand-over to processing.

The first frame is checked against the committed configuration in the
same way as later frames are checked against the copy. A first frame that
disagrees still opens its occasion, which is then dropped at once with
reason 4. When ``X`` opens and both store buffers are held by earlier
occasions, ``X`` is dropped at once with reason 5 and becomes the last
closed number. The header check comes first, so an occasion that disagrees
and finds no free buffer is dropped with reason 4.

A header agrees with the occasion's copy when format, spacing, S and R are
equal, ``p < R``, ``s < S``, S is at most 16, R is at most 12 and the
frame arrived on lane ``s mod 8``.

An occasion is complete when each of its ``S R`` vectors has ended with a
good CRC. It is then closed and waits for processing. A vector received
twice with a good CRC is ignored after the first, and the first copy is
the one processed. An END_OK frame that did not carry exactly 139 bins
after its header is treated as END_BAD.

The bins of a frame are written as they arrive into the buffer that the
frame will use. This is the filling occasion's buffer when the header's
number equals it, and otherwise the spare buffer, a free buffer that stays
chosen until an occasion opens in it. A frame of the filling occasion is
written when its header agrees with the occasion's copy. Any other frame
is written into the spare when its indices are in range (``p < R``,
``s < S``, S at most 16, R at most 12, lane ``s mod 8``) and it is not
late, whatever the committed set, because
its open is decided against the committed set at its END. A commit that
the core takes between the HDR1 and the END of an occasion's first frame
therefore applies to that occasion (store testbench cases ``commit in the
opening frame`` and ``commit in four opening frames``, top-level case
``commit_first_frame``). When no buffer is free the writes go
nowhere and the open becomes an overrun. An END_OK frame of the filling
occasion whose bins could not be written drops it with reason 5. The
valid bits of a buffer are clear whenever no occasion fills it.

Frames of one S never write one vector from two lanes, but frames of two
headers can, since each frame's vector index uses its own S. A vector of
a buffer therefore has one writer at a time. A frame that agrees with the
filling occasion's copy, or with the committed set when it is not a frame
of the filling occasion, takes its vector from any frame writing it into
the same buffer, and that frame's writes stop. Any other frame that finds
its vector being written is not written at all. A frame that was stopped
or not written leaves its occasion without its bins, so its END_OK drops
the occasion with reason 5 unless the header disagrees (reason 4). With
one header on the link this rule never acts (store testbench cases ``one
writer, agreeing frame first``, ``one writer, other frame first`` and
``one writer across a commit``).

The spare is a buffer that is free when the HDR1 is decided. The spare
register follows an open one cycle late, so in the cycle after an open the
store takes the other buffer, when it is free, as the spare, and no HDR1
is decided in that cycle in any case (Section 7.7). A frame of a newer
occasion whose HDR1 fell in that cycle would be written into the buffer
just opened, and its occasion would lose every frame that began after
that HDR1 with reason 5. The store testbench case ``spare buffer after an
open`` gives that sequence, which the store of commit f7c9ae1 fails, and
the testbench checks on every cycle that the spare is not a buffer in use.

5.2 Drops
---------

A filling occasion is dropped and closed, with one drop report, on the
first of: a frame with a bad CRC or code error (reason 6), a header whose
format, spacing, S or R differs from the occasion's copy or whose indices
are out of range (reason 4), link clock loss or a loss of alignment that
cuts one of its frames (reason 3), a newer occasion (reason 2), and one
slot (500 us at 30 kHz, 1 ms at 15 kHz) after it opened (reason 1).

An END_BAD frame drops the filling occasion only when it carries the
filling occasion's number. Any other END_BAD frame is discarded, and
every END_BAD frame is counted in CNT_CRC_ERRORS. The timeout uses the
spacing of the occasion's copy and is measured on ``time_us`` with a
wrap-safe 16-bit difference.

The store registers ``link_lost`` on entry. From the cycle after it rises
until the cycle after it falls, the store accepts no link word, drops the
filling occasion with reason 3 unless it is a replay, cuts every open link
frame and sets the flag of Section 5.1. A word taken in the cycle in which
``link_lost`` rises is discarded in stage 1. A LOSS word cuts the open
frame of its lane and drops the filling occasion with reason 3 when that
frame belonged to it. A lane that loses alignment between frames loses no
data of the occasion, and if the lane then misses a later frame the
occasion times out with reason 1. A LOSS word never sets the flag.

The drop queue holds 64 events. An occasion opens only while the queue has
room for its own outcome and, when it replaces or joins a filling occasion,
for that occasion's drop as well. Otherwise the frame is discarded and
counted in CNT_OVERRUNS and no tag is taken, so the tag sequence has no
gap. A replay starts only while the queue has room for its outcome.

A core reset drops the filling, complete and processing occasions and
every queued drop event without a report. Tags and the next report tag
restart at 0, and the host sees the gap in occasion numbers.

5.3 Store Counters
------------------

The store counts the events below in the core domain.

=============  =============================================================
Counter        Event
=============  =============================================================
cnt_late       END_OK frame of the last closed or an older occasion
cnt_crc        END_BAD frame, or END_OK frame without 139 bins
cnt_overrun    Reason 5 drop, or frame discarded for a full drop queue
cnt_header     Reason 4 drop
=============  =============================================================

6. Reports
==========

Each occasion gives exactly one report, a detection report when it is
processed and a drop report otherwise, and reports leave in occasion
order. The report builder keeps the next tag to report (0 after reset) and
emits either the drop event at the head of the drop queue when it carries
that tag, or the detection report of that tag once all of its roots are
in. A drop report of a newer occasion therefore waits until the older
occasion in processing has built its report.

A detection report gives the number of configured roots as roots
searched, and a threshold for each of them, including a root whose
ordinal leaves it no window (root 7 at NCS = 13). A number of roots above
8 is taken as 8. A drop report carries the format code, spacing, S and R
of the occasion's copy (of the committed configuration for an overrun),
zero roots searched, zero entries and zero thresholds.

Byte 6 of the header carries the capture flags of Section 11.6. Bit 0
(captured) is set when the occasion was recorded and its trigger fired on
the report as sent, and bit 1 marks a replayed occasion, in a detection
report and in a drop report. A report of an occasion that sent Open starts
only once its Status has arrived.

Each report is passed to the MAC as a record of two deadline bytes, most
significant first, followed by the payload from the message type on. The
deadline is one slot after the occasion's last bin, or after the drop,
that is ``time_us`` of that event plus 500 at 30 kHz or plus 1000 at
15 kHz, modulo 65536. Payload bytes 4 and 5 are written as 0 and the MAC
fills in the discarded count, and the MAC pads the frame.

The record is stored whole in a 2048-byte buffer in the eth_tx domain
before it is sent. The MAC decides when the record reaches the head of
the buffer and no frame is being sent. It discards the record when the
PHY link is down or when ``time_us - deadline``, taken as a signed 16-bit
value, is above 0. A discarded record is read out at one byte per cycle. A
record that a core reset cuts short is dropped by the MAC and is not
counted as discarded. CNT_OCCASIONS and CNT_DROPS count the reports that
the core builds, so a report that the MAC discards is counted there and in
CNT_DISCARDED.

Occasions of the worst-case size (16 x 12 with 8 roots) must start at
least one slot apart. Sent back to back at the full link rate, one arrives
every 291 us while processing takes 377.6 us at grade 8 and 405.4 us at
grade 7 (Section 2.3), so each occasion adds to the backlog and the
reports soon start more than a slot after their last bin, which the MAC
discards.

7. Internal Interfaces
======================

7.1 Conventions
---------------

Every module has ``clk`` and an active-high ``rst`` that is asserted
asynchronously and released synchronously to ``clk``. Streams use
``valid`` and ``ready`` and transfer on a cycle where both are high. A
stream without ``ready`` must be accepted on every cycle. Field positions
of shared buses are defined in ``rtl/include/prach_defs.vh``.

7.2 Link FIFO Word
------------------

Lane frames cross from the link domain to the core in 40-bit words, given
below.

========  ====================================================================
Bits      Field
========  ====================================================================
39:37     Type: 0 HDR0, 1 HDR1, 2 BIN, 3 END_OK, 4 END_BAD, 5 LOSS
36:34     Lane
33:32     0
31:0      HDR0: header bytes 0 to 3; HDR1: header bytes 4 to 7; BIN: I in 31:16, Q in 15:0; else 0
========  ====================================================================

A frame is HDR0, HDR1, 139 BIN words and one END word. END_BAD ends a frame
that failed its CRC, held a code error, or was cut. LOSS reports that the
lane lost alignment and cuts any open frame on that lane.

The data field of HDR0, HDR1 and BIN words holds four consecutive frame
bytes, the first in bits 31:24, so HDR0 carries the sequence number in
bits 31:16. Every frame opened by a start character gives exactly one
END_OK, END_BAD or LOSS word, even when it ends before its header words
are complete.

When a lane FIFO of the merge is full, the incoming word and the rest of
its frame are dropped, and the frame is closed with END_BAD once there is
room. A LOSS word is never dropped. It waits for room and replaces a
pending END_BAD. A frame whose HDR0 was dropped gives no word, so the
store ignores HDR1, BIN and END words on a lane with no open frame, which
also covers the first words after a flush of the link FIFO.

7.3 Committed Configuration
---------------------------

The committed configuration is a 204-bit bus, given below.

========  ==================================
Bits      Field
========  ==================================
4:0       S
8:5       R
12:9      Format code
13        PRACH spacing, 1 = 30 kHz
15:14     Uplink numerology
23:16     NCS
27:24     Number of roots
43:28     C1
59:44     C2
123:60    Root ``u`` of ordinal i at 60 + 8 i
187:124   Inverse ``v`` of ordinal i at 124 + 8 i
203:188   Cross-root ratio K
========  ==================================

7.4 Module Ports
----------------

The main modules and their ports are listed below. Widths follow the
formats of Section 3.

=================  ======  ====================================================================
Module             Clock   Ports besides clk and rst
=================  ======  ====================================================================
lane_rx            link    din[3:0] (din[0] earliest); delay_load, delay_move, delay_direction; aligned; code_error, align_loss pulses; word_valid, word[39:0] (lane field 0)
link_merge         link    8 lane words in; out_valid, out_ready, out_data[39:0]
cdc_fifo           both    wr_clk, wr_rst, wr_valid, wr_ready, wr_data; rd_clk, rd_rst, rd_valid, rd_ready, rd_data
occasion_store     core    link word stream in; link_lost; cfg[203:0], cfg_valid; time_us[15:0]; group read ports; occasion ready, release; drop events
dispatcher         core    occasion ready, take and release with its cfg copy and occ_replay; slice_start[E-1:0], slice_buffer[E-1:0], slice_inverse[8E-1:0], slice_bank[E-1:0], slice_jobs[5E-1:0]; slice_ready[E-1:0], slice_done[2E-1:0]; red_start, red_bank, red_active[E-1:0], red_root[2:0], red_tag[7:0], red_busy; ps_start[1:0], ps_root[2:0], ps_cfg, ps_busy[1:0]; occ_begin and its fields, begin_replay included
engine_slice       core    start, buffer, inverse[7:0], bank, jobs[4:0]; ready, done[1:0] (bit b for bank b); store read rd_addr[11:0], rd_buf, rd_data[31:0]; acc_rd_bank, acc_rd_addr[7:0], acc_rd_data[47:0]
corr_lane          core    job_start, buffer, job_count[4:0], root_inverse[7:0]; store read rd_addr[11:0], rd_buf, rd_data[31:0]; out_valid, out_ready, out_re[17:0], out_im[17:0], out_last; done (the slice's ready)
idft_engine        core    in_valid, in_ready, in_re[17:0], in_im[17:0], in_last; out_valid, out_index[7:0], out_re[17:0], out_im[17:0], out_last
profile_acc        core    start, bank, job_count[4:0]; engine output stream; done[1:0] (bit b for bank b); rd_bank, rd_addr[7:0], rd_data[47:0] (2-cycle latency)
reducer            core    red_start, red_bank, red_active[E-1:0], red_busy; acc_rd_bank, acc_rd_addr[7:0], acc_rd_data[48E-1:0]; out_valid, out_index[7:0], out_data[47:0], out_last
peak_search        core    root stream in; root ordinal, cfg copy; res_valid, res_ready, res_last, res_data[111:0] (entry: power[47:0] in 111:64, entry bytes 0 to 3 in 63:32, float power in 31:0; last record: float threshold in 31:0)
report_builder     core    occasion begin with cfg copy and replay mark; two result streams; drop events with replay mark; capture ports of Section 11.6; frame stream to eth
=================  ======  ====================================================================

The engine takes exactly 139 products per job, with ``in_last`` on the
139th and on no other, and a job of another length is not supported. It
emits the 192 samples of each job on 192 consecutive cycles in one fixed
order, each with its index ``n``. Sample ``4 i + q`` of the stream, for
block ``i = 16 a + 4 b + c`` from 0 to 47 and ``q`` from 0 to 3, carries
``n = a + 3 b + 12 c + 48 q``, so the stream starts with the indices 0,
48, 96, 144, 12 and 60. Jobs leave at least 208 cycles apart. Because the order is the same for
every job, one accumulator address recurs no less than 192 cycles apart,
and the accumulator's read-modify-write pipeline needs no forwarding.

7.5 Engine Slice
----------------

A slice holds at most two roots at a time, one whose samples are still
arriving in its accumulator bank and one whose products are entering the
engine. This lets the engine run the jobs of consecutive roots back to
back. The two status outputs are given below.

==========  ================================================  ================================================================
Status      Falls                                             Rises
==========  ================================================  ================================================================
ready       After a start with ``jobs`` not 0                 In the cycle after the last product of the root enters the engine
done[b]     After a start in bank ``b`` with ``jobs`` not 0   6 cycles after the last sample of that root leaves the engine
==========  ================================================  ================================================================

A slice registers ``start`` on the clock edge where it is high, so both
outputs still show the old state in the cycle of ``start``. ``start`` may
be given only while ``ready`` and ``done[bank]`` are both high. A start
with ``jobs`` = 0 leaves ``ready`` and both ``done`` bits unchanged, so a
root of the other bank that is still draining keeps its ``done`` bit low
until its last sample is written. A start in one bank never changes the
``done`` bit of the other bank or the samples still due to it.

The lane reads ``rd_addr`` from 0 up to ``139 jobs - 1`` in one linear
count, because slot ``s`` bin ``k`` lies at ``139 s + k``. The 12-bit
address limits ``jobs`` to 29, above the 28 needed at E = 7. The lane
takes the buffer at ``start``. The slice registers ``inverse`` before the
ZC generator uses it, because one dispatcher register drives every slice
and the generator does carry arithmetic on it in the cycle of ``start``.
``inverse`` must therefore hold the root's value in the cycle before
``start`` and in the cycle of ``start``, and every slice counts a change
between the two as a violation that the testbenches check. At a change of occasion
the first root of the next occasion therefore reads its own buffer with
its own inverse while the last root of the previous occasion is still in
the engine.

7.5.1 Accumulator
~~~~~~~~~~~~~~~~~

The accumulator keeps a record of bank and job count for each root it
holds, taken at ``start``. Engine samples belong to the oldest root that
still expects samples. The sample after the last sample (``out_last``) of
that root's last job is the first sample of the next root's first job,
and from that sample on the accumulator writes into the next root's bank.
The first job of each root overwrites its bank and later jobs add to it.

Each sample carries its bank and its first-job flag through the read, add
and write stages, and the bank read for the old value follows the
sample's own bank. No stage therefore depends on which root is entering.
Jobs leave the engine at least 208 cycles apart whatever their roots, so
the last sample of one root leaves at least 17 cycles before the first
sample of the next. A sample that leaves the engine in cycle ``t`` is
written into its bank at the end of cycle ``t + 5``, so the pipeline holds
samples of one root at a time even at a root boundary, and the bank of a
root is done from cycle ``t + 6`` after its last sample. The old value is
read at the operand stage, two cycles before the add. Engine samples
that arrive while no root expects them are dropped.

Each bank has one read port. It belongs to the accumulator while
``done[b]`` is low and to the reducer while ``done[b]`` is high. The
reducer reads bank ``b`` only after the root in it is complete on every
slice, and the dispatcher starts the next root in bank ``b`` only after
that read has ended (Section 7.8), so the two never meet. A slice with no
jobs for a root leaves that root's bank untouched, and the reducer leaves
the slice out.

7.5.2 Reset
~~~~~~~~~~~

A core reset in the overlap abandons both roots. The lane, the engine and
the accumulator return to their reset state with ``ready`` and both
``done`` bits high. The engine clears its product queues, its period
schedule and its output drain, so no sample of either root is written
into a bank after the reset. The banks keep their contents, which the
first job of the next root in each bank overwrites.

7.5.3 Cycle Rules
~~~~~~~~~~~~~~~~~

The slice testbench (``tb/unit/slice_tb.v``) asserts the rules below on
every root it starts. Cycle 0 is the cycle in which ``start`` is high. The
rules on ``start`` itself and on the reducer's reads involve the
dispatcher and are asserted in its testbench (Section 7.8.4).

==================================================================  ===============================
Rule                                                                Value
==================================================================  ===============================
``ready`` low after a start with ``jobs`` not 0                     from cycle 1 to the last product
First product of a root offered to the engine                       cycle 9
``ready`` after the last product of a root enters the engine        1 cycle
``done[b]`` low after a start in bank ``b`` with ``jobs`` not 0     from cycle 1 to the rise below
``done[b]`` after the last sample of its root leaves the engine     6 cycles
Start with ``jobs`` = 0                                             ``ready`` and ``done`` unchanged
``done[b]`` of a root started on an idle slice                      high from cycle ``208 J + 574``
Job output starts, each next root started 2 cycles after ``ready``  208 cycles apart
First sample of root r + 1 after that of root r's last job          208 cycles or more
Writes into bank ``b`` from the first to the last of its root       that root's samples only
Writes into bank ``b`` while ``done[b]`` is high                    none
Two writes to one address of either bank                            192 cycles apart or more
Bank writes during a core reset and before the next ``start``       none
==================================================================  ===============================

The three rules on ``208 J + 574`` and on the job output depend on the
engine's schedule and are asserted only with the real engine. The address
rule holds across a root boundary because every job emits its samples in
the same order, so it compares each write with the last write to the same
address in either bank, and the accumulator carries the same comparison
as a simulation check.

7.6 Reducer
-----------

The reducer reads address ``n`` of every slice in cycle ``n + 1`` after
``red_start`` and emits sample ``n`` with ``out_valid`` exactly ``8 + n``
cycles after ``red_start``, for E from 5 to 8. ``red_busy`` is high from
the cycle after ``red_start`` up to and including the cycle of
``out_last``, and ``red_start`` may be given only while ``red_busy`` is
low.

The reducer reads the bank of one root at a time, given by ``red_bank``,
and only after that root is complete on every slice, which is when
``done[red_bank]`` is high on every slice after the root's start. Slices
outside ``red_active`` are read as zero, so a slice that had no jobs for
the root adds nothing, whatever its bank holds. The bank stays closed to
the next root until ``red_busy`` has fallen (Section 7.8), so a read never
meets a write. Roots are reduced in the order in which they started, so
the last root of one occasion is reduced before the first root of the
next, each with its own ``red_active``.

The reducer keeps ``acc_rd_bank`` and ``acc_rd_addr`` after a read, so
its address rests on a bank that the next root but one may then take.
The bank's port belongs to the accumulator from that start on (Section
7.5.1), and the rule that the reducer reads only done banks therefore
applies while ``red_busy`` is high.

7.7 Store Layout and Timing
---------------------------

Group ``e`` holds both buffers in one memory. Buffer ``b`` starts at word
``b D`` with ``D = 512 ceil(139 ceil(192 / E) / 512)``, which is 4,096 at
E = 7 and 3,584 at E = 8, and vector ``j`` bin ``k`` lies at
``D b + 139 (j div E) + k``. Rounding each buffer to whole blocks and no
further keeps a group at 16 EBR for E = 7 and 14 EBR for E = 8 (Section
2.7).

The store accepts one link word on every cycle while its registered copy
of ``link_lost`` is low, and a replay word on every cycle that brings no
link word.
A word that decides a frame (HDR1, END_OK, END_BAD or LOSS) is never taken
in the cycle after another such word, so that each decision is made on
compares that already see the one before. A frame has two such words in
142, so even with every lane in step this costs at most 1.4% of the
cycles, and at 100 MHz the store still takes 98.6 Mword/s of frames
against the 96 Mword/s of the link. Events that come from no word (a
timeout, link loss, the close owed by an open that failed) wait for one
cycle while the next deciding word is in stage 3, and are then decided
with it.

Read data appears exactly two cycles after ``rd_addr`` and ``rd_buf``. At
E = 7 it comes
from a register. At E = 8 it is the OR of the registered outputs of the
regions, because a region that is not addressed reads zero, so the slice
must register it directly, as ``corr_lane`` does. A complete occasion is
shown on ``occ_valid`` from the second cycle after its last frame is
decided, and the oldest complete occasion is shown first.

The write path has the stages below. Each group holds its write register
in its own module, ``store_group``, so that the register can be placed
beside the group's blocks and is never merged with that of another
group.

=====  =======================================  ===========================================
Cycle  Stage                                    Registers
=====  =======================================  ===========================================
0      Stage 4, frame and occasion decisions    lane write enable and target (at HDR1)
1      Stage 5, bin address from the lane base  group select, buffer, address, data
2      Group write register                     write enable, block word, data
3      Block write                              memory
=====  =======================================  ===========================================

The last bin written into an occasion that completes in cycle 0 reaches
its block at the end of cycle 2, which is the first cycle of
``occ_valid``, so no write lands in a buffer once the dispatcher has
taken it. The store testbench asserts this on every group write.

7.8 Dispatcher
--------------

The dispatcher takes complete occasions from the store, splits their
vectors over the slices, starts their roots on the slices, and starts the
reducer and a search unit on each root once it is complete. It holds up
to two occasions in two configuration slots. For each accumulator bank it
keeps a record of the root in that bank, with its slot, root ordinal,
occasion tag and active slices, so a root is reduced, searched and tagged
with its own occasion's settings whatever the sequencer has moved on to.
The search unit of a root is the number of its bank. Its actions are
given below.

==========================  ======================================================  ==============================================
Action                      Condition                                               Output
==========================  ======================================================  ==============================================
Take an occasion            Sequencer idle, occasion offered since the previous     ``occ_take`` and ``occ_begin`` in the next cycle
                            cycle, a configuration slot free
Split the vectors           Occasion taken                                          ``q = floor(S R / E)`` cycles, one subtraction per cycle
Start a root                Split done, every slice ``ready``, the root's bank      ``slice_start`` on every slice in the second
                            free                                                    cycle after the last condition is met
Complete a root             ``done`` of the root's bank high on every slice         Root queued for the reducer in start order
                                                                                    from the second cycle
Start reducer and search    Oldest complete root, reducer idle, the root's          ``red_start`` and ``ps_start`` in the third
                            search unit idle                                        cycle after the root's last ``done`` or the
                                                                                    second after the reducer or the unit is idle,
                                                                                    whichever is later
Free a bank                 ``red_busy`` low after the start of its root's          Bank may take the next root from the next
                            reduction                                               cycle
Release the store buffer    Every slice ``ready`` after the start of the            ``occ_release`` in the second cycle, sequencer
                            occasion's last root                                    idle from that cycle
Free a configuration slot   Reducer started on the occasion's last root, or the     Slot may take the next occasion from the next
                            release of an occasion with 0 roots                     cycle, or from the release cycle for 0 roots
==========================  ======================================================  ==============================================

``slice_done`` holds one bit per bank of each slice, bit ``2 e + b`` for
bank ``b`` of slice ``e``. The slices drive ``slice_ready`` and
``slice_done`` from across the device, so the dispatcher registers both on
entry, and the cycle counts above include that register. It also registers
the fields of the offered occasion on every cycle and takes an occasion
from those registers, which relies on the store holding an offered
occasion unchanged until it is taken. A bank is free when it holds no root
in progress, no complete root waiting for the reducer and no root being
read. The bank and the search unit alternate on every root started, across
occasions, starting from 0 after reset. Two consecutive roots therefore
always use different banks, also when the second is the first root of the
next occasion, and at most two roots are in the slices at once.

7.8.1 Roots of One Occasion
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The next root of an occasion starts as soon as every slice has taken the
last product of the current one and its bank is free. Its first product is
then offered 12 cycles after the last product of the current root on the
slice that finished last, while the current root drains into the other
bank. The next root's bank is the one used two roots earlier, which is
freed 204 cycles after that root completes when the reducer and its search
unit are idle. Those are 3 cycles to ``red_start``, 200 to the fall of
``red_busy`` and 1 to the free bank state. At full rate the root two
earlier completes ``208 J + 906`` cycles after its start and the next root
starts ``416 J`` cycles after it, so the bank is free ``208 J - 1,112``
cycles before it is needed, 2 cycles ahead of the start. A search unit
takes every second root, one every ``416 J`` cycles, which is more than
the 3,000 cycles of a search. Roots therefore never wait for J of 8 and
above. Smaller occasions can wait for a bank or a search unit, which
lengthens their processing but not the worst case of Section 2.4. In an 8
x 1 occasion on 4 roots at E = 7 with searches of 3,000 cycles, for
example, every slice is ready for root 2 in cycle 576 after the start of
root 0, but bank 0 is freed only in cycle 1,193, so root 2 starts in cycle
1,195. The offer rule of 12 cycles therefore holds only when the bank is
free by the time the last slice is ready.

The store buffer is released when every slice is ready after the start of
the occasion's last root, because the lanes have then read every bin.
``ready`` rises ``208 J - 2`` cycles after the start of the last root and
the release follows 2 cycles later, so at full rate the buffer is free
again 906 cycles before the last root is complete. Releases follow the
take order. A configuration slot is held from the take until the cycle
after the reducer has started on the occasion's last root, when ``ps_cfg``
has been captured by the search unit. The slot use of the bank records is
registered, which costs that cycle and keeps the take decision short.

7.8.2 Change of Occasion
~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer is idle from the cycle of the release. A waiting occasion
is chosen in that cycle when a slot is free, so ``occ_take`` comes one
cycle after ``occ_release``. After the split, its
first root starts under the rule above with its own buffer, inverse and
job counts, while the last root of the previous occasion drains into the
other bank. The first product of the new root is then offered
``15 + q`` cycles after the last product of the previous root, which is
at most 42 (Section 2.3). These are 1 cycle to ``ready``, 2 to the
release, 1 to the take, ``q + 2`` to the start and 9 to the first
product. The previous occasion's last root completes, is reduced and is
searched with the record of its bank, so the new
occasion's job counts and active slices never reach it. Two slots are
enough, because a third occasion can be taken only after the last root of
the oldest has reached the reducer.

An occasion with 0 roots is taken and released at once while the
sequencer is idle and reaches no slice, reducer or search unit. Its
release comes one cycle after its split, ``q + 1`` cycles after
``occ_take``, and frees its slot in that cycle, because it has no last
root for the reducer to start. Occasions with no roots therefore never
keep a later occasion out. Such an occasion advances neither the bank nor
the search unit, and it leaves a root of the previous occasion that is
still draining or waiting for the reducer as it is. Its report follows that of the previous occasion in tag order
(Section 6). In an occasion with one root that root is both the first and
the last, so the buffer is released once every slice is ready after its
start.

When ``S R`` is below E, slices ``e`` with ``e >= S R`` get ``jobs`` = 0
and are left out of ``red_active`` for every root of the occasion. They
still receive every start and its bank, which leaves their ``ready`` and
both ``done`` bits unchanged (Section 7.5), so they never hold back a
root start or a completion. Such a slice can still be draining the
previous occasion's last root into the other bank, and that root
completes on it as usual.

7.8.3 Reset and Guards
~~~~~~~~~~~~~~~~~~~~~~

A core reset clears the dispatcher with the rest of the core domain. The
slots and the bank records are emptied, and the bank and the search unit
restart at 0, so the first root after the reset is
accumulated in bank 0 and searched by unit 0. Roots that were draining or
entering at the reset are abandoned on every slice (Section 7.5.2) and
their occasions give no report (Section 5.2).

``slice_buffer``, ``slice_bank`` and ``slice_inverse`` have one field per
slice, all driven from one dispatcher register each, so every slice sees
the same value.
``slice_buffer``, ``slice_bank`` and ``slice_jobs`` are valid with
``slice_start`` and held until the next start. ``slice_inverse`` follows
the root that is to start next, one cycle after it is chosen, so it holds
the started root's value from the cycle before ``slice_start`` and changes
in the cycle after it. The first start after a take comes two cycles after
it at the earliest, one cycle after the inverse of root 0 appears. ``red_bank``,
``red_active``, ``red_root`` and ``red_tag`` are valid with ``red_start``,
and ``red_tag`` is the tag of the root's own occasion from its bank
record. Of these only ``red_bank`` is held after ``red_start``, so the
reducer and ``capture_core`` take the others in that cycle. The begin
fields are valid only with ``occ_begin``, and ``begin_replay`` carries the
store's ``occ_replay`` of the occasion taken. ``ps_root``
and ``ps_cfg`` are valid with ``ps_start``, and each search unit must
capture ``ps_cfg``, because the two units may work on roots of different
occasions. The dispatcher ignores ``slice_ready`` and the ``slice_done``
bits of the started bank for three cycles after ``slice_start``, and
``red_busy`` and ``ps_busy`` for three cycles after ``red_start`` and
``ps_start``, so these signals must reflect a start from its third cycle
on. The guard on the two slice signals counts GUARD + 1 = 4 cycles on
their registered copies, which covers the same three cycles of the
signals themselves. The stub slices of the dispatcher testbench show a
start in its first, second or third cycle, with one lag drawn for every
root and taken by every slice.

7.8.4 Cycle Rules
~~~~~~~~~~~~~~~~~

The dispatcher testbench (``tb/unit/dispatch_tb.v``) asserts the rules
below with the reducer and stub search units, once with stub slices on a
random list of occasions and once with engine slices on directed cases.
The two offer rules need engine slices and are measured on the slice that
was ready last. A bank is freed in the cycle ``red_busy`` falls after its
root's reduction started, and a unit is idle once its busy signal is low.

============================================================================  ==============================================
Rule                                                                          Value
============================================================================  ==============================================
``slice_start`` after the last of every slice ``ready`` and the bank freed    2 cycles
First ``slice_start`` of an occasion after its ``occ_take``                   ``q + 2`` cycles or more
First product of root r + 1 after the last product of root r                  12 cycles, same occasion, bank freed by then
The same at a change of occasion                                              ``15 + q`` cycles, occasion waiting, slot and
                                                                              bank free, 42 at most
``red_start`` after the last ``done`` of a root, reducer and unit idle        3 cycles, or 2 after the later of reducer and
                                                                              unit idle
``occ_release`` after every slice ``ready`` following the last root           2 cycles
``occ_release`` of an occasion with 0 roots after its ``occ_take``            ``q + 1`` cycles
``occ_take`` after ``occ_release``, occasion waiting, a slot free             1 cycle
Start while a slice is not ``ready`` or its ``done[bank]`` is low             never
Start of a root in a bank that is not free                                    never
Two consecutive roots in the same bank                                        never
Reducer address on a bank while ``red_busy`` is high and its ``done`` low     never
Roots reduced out of start order                                              never
``red_tag`` other than the tag of the root's own occasion                     never
Releases out of take order                                                    never
Occasion taken while both slots are held                                      never
Start, reduction or search of an occasion with 0 roots                        never
============================================================================  ==============================================

7.9 Control Ports
-----------------

``ctrl_top`` passes the capture settings to the core and the capture
commands to the sram domain, and takes the capture status back. Every
crossing sits inside ``ctrl_top``, so the capture unit sees plain
registers of its own clock. The ports are listed below.

==================  =====  =====  ======  ==============================================================
Port                Dir    Width  Clock   Function
==================  =====  =====  ======  ==============================================================
capture_mode        out    3      core    CFG_CAPTURE bits 2:0
capture_enable      out    1      core    CFG_CAPTURE bit 8
capture_continuous  out    1      core    CFG_CAPTURE bit 9
capture_arg         out    16     core    CFG_CAPTURE_ARG bits 15:0
capture_arm         out    1      core    Changes once for every arm command
capture_armed       in     1      core    Single-shot trigger armed, shown as CAPTURE_STATUS bit 8
cmd_valid           out    1      sram    One-cycle pulse per command
cmd                 out    3      sram    Command, 1 to 4
cmd_slot            out    5      sram    CAPTURE_CMD bits 12:8
cmd_offset          out    15     sram    READOUT_OFFSET at the command write
cmd_count           out    16     sram    READOUT_COUNT at the command write
sram_status         in     32     sram    CAPTURE_STATUS fields, bit 8 ignored
slots_kept          in     32     sram    SLOTS_KEPT
mdio_link_up        out    1      ctrl    Polled link state, or 1 while polling is disabled, to eth_top
eth_ctrl_rst        out    1      ctrl    ctrl-side reset of the eth crossings, held through the power-up flash read
==================  =====  =====  ======  ==============================================================

The four capture settings are registers that change together, within
about 1 us of the register write. They read 0 from a core reset until the
first transfer after it, a few ctrl cycles later. ``capture_arm`` is 0
after a core reset and changes once for every arm command that reaches
the core after the reset, so the core takes an arm on each change. An arm
written during a core reset is lost. ``capture_armed`` is a level from
the core.

Commands 1 to 4 are passed to the sram domain, the arm included, so that
the capture unit completes every command with a result and advances the
command count. Writes of command 0, 5, 6 or 7 are ignored. ``cmd``,
``cmd_slot``, ``cmd_offset`` and ``cmd_count`` are valid with
``cmd_valid`` and held until the next pulse. One command waits in ctrl
while the handshake is busy or the sram domain is in reset, and a later
command replaces it, which the host sees in the command count.

``sram_status`` and ``slots_kept`` are sampled together as one word by a
continuous handshake and appear in CAPTURE_STATUS and SLOTS_KEPT within a
few cycles. Both read 0 while the sram domain is in reset, apart from
CAPTURE_STATUS bit 8, which always comes from ``capture_armed``.

The MDIO master changes ``mdio`` after the falling edge of ``mdc`` and
takes read data through a two-flop synchronizer at the rising edge, which
samples the pin 40 ns before that edge and 60 ns after the latest time
(300 ns) at which a PHY may change it. The flash master runs SPI
mode 0 at 12.5 MHz. It drives the clock through ``USRMCLK`` with
``USRMCLKTS`` tied low, so the clock pin is driven low between reads and
is low at every select edge. The sector read takes 736 clock cycles
(58.9 us) and the register load 95 ctrl cycles, so register requests are
executed from about 61 us after the reset. The stored CRC is read least
significant byte first, as the link frame CRC is sent.

8. Clocks
=========

The clocks are listed below. The ctrl clock and both PLLs take the 50 MHz
board oscillator on ball A6.

=============  ==========================  ==================================================
Clock          Frequency                   Source
=============  ==========================  ==================================================
ctrl           50 MHz                      osc_50m directly
core           125 MHz, grade 8            Core PLL, 625 MHz VCO, divided by 2, 5 and 5
core           100 MHz, grade 7            Core PLL, 600 MHz VCO, divided by 1, 2 and 6
sram           100 MHz                     io PLL CLKOP, 500 MHz VCO divided by 5
eth_tx         125 MHz                     io PLL CLKOS, VCO divided by 4
eth_txc        125 MHz, 90 degrees         io PLL CLKOS2, one VCO period after CLKOS
link_eclk      240 MHz                     Forwarded link clock on PCLKT6_0 through ECLKSYNCB
link_sclk      120 MHz                     link_eclk through CLKDIVF, divided by 2
eth_rx         125 MHz                     PHY RXC on PCLKT1_0
=============  ==========================  ==================================================

The core PLL dividers are CLKI_DIV, CLKFB_DIV and CLKOP_DIV in that order.
Both PLLs feed back from CLKOP. The 90-degree TXC is one 2 ns VCO step of
CLKOS2 (CPHASE 3 against 2) and leaves the device through an output DDR
register, so the PHY must add no transmit delay. The SRAM clock leaves
through an ODDRX1F clocked by sram. The eth_rx data are sampled with the
received clock, and the PHY must add its internal receive delay.

The link data are sampled in IDDRX2F on link_eclk and delivered to the
fabric on link_sclk, four bits per lane and cycle. The link_sclk domain
stops when the forwarded clock stops. The clock monitor of Section 9.2
detects this, and the crossings out of the link domain are cleared
without that clock (Section 9.1).

9. Resets
=========

9.1 Domain Resets
-----------------

Every domain has its own reset, asserted asynchronously and released
synchronously to its own clock through ``cdc_reset_sync``. The sources
are listed below. Soft resets are the CONTROL bits 12:8 of the interface
guide, each a pulse of 16 ctrl cycles.

=========  ==========================================  ============================================================
Domain     Asserted by                                 Cleared
=========  ==========================================  ============================================================
ctrl       Power-on counter, soft bit 12               Registers and counters of Section 9.3
link       link_lost, soft bit 8                       Lane training, decode and merge, link counters
core       Core PLL unlock, soft bit 9                 Store, tags and last closed number, dispatcher, slices,
                                                       reducer, search units, report builder, core counters
eth_rx     io PLL unlock, soft bit 10, ctrl power-on   Receive slots, Ethernet link state
eth_tx     io PLL unlock, soft bit 10, ctrl power-on   Report and reply buffers, CNT_DISCARDED, frame on the wire
sram       io PLL unlock, soft bit 11                  SRAM interface, pins idle
=========  ==========================================  ============================================================

The core reset leaves its synchronizer in E + 1 copies of the last stage,
one for each engine slice (``slice_rst``) and one for the other core units
(``core_rst``). Every core unit then takes a registered copy of one of
these in a ``cdc_reset_stage`` of its own, named after the unit, so that
each reset net stays beside the unit it clears. Every copy is one stage
behind the synchronizer and nothing else loads ``core_rst`` or
``slice_rst``, so the whole core domain leaves reset on the same edge, one
core cycle after the synchronizer's last stage. Both stages are set
asynchronously, so the assertion stays asynchronous. The copies are given
below with the region of ``flow/floorplan.py`` that holds them. A copy
outside a region is placed by the placer with its own loads. A slice copy
held in its slice region stalled the placer's refinement, because the
slice logic around it is not held (``doc/floorplan.rst``, Section 6).

==============================  =====================================================  ============
Copy                            Unit                                                   Region
==============================  =====================================================  ============
``core.slice[e].reset_copy``    Engine slice e, from ``slice_rst[e]``                  none
``core.store_reset``            Occasion store and its drop queue                      none
``core.dispatch_reset``         Dispatcher                                             none
``core.reduce_reset``           Reducer                                                none
``core.search[u].reset_copy``   Peak search unit u                                     none
``core.build_reset``            Report builder                                         none
``core.capture_reset``          ``capture_core``                                       none
``link_core_reset``             Core side of the link FIFO, link merge, link stage     link
``capture_core_reset``          Core side of the capture message and reply FIFOs,      none
                                reply stage
``eth_core_reset``              Core side of the report FIFO in ``eth_top``            none
``ctrl_core_reset``             Core side of the ctrl crossings: committed set, time,  none
                                link loss, capture settings and the core counters
==============================  =====================================================  ============

The store groups take no reset, because their write enable follows the
store's cleared select. ``tools/check_reset_copies.py`` reads the
synthesized netlist and fails when a copy is missing, merged, fed by
anything but its synchronizer output or chained behind another copy, or
when any other cell loads a synchronizer output. The four-state run
(``tb/top/run_xcheck.sh``) fails when the copies differ on any core edge,
when they do not follow a drop of the core PLL lock before the next clock
edge, or when a core control signal is unknown from the second core edge
after a release.

No port accepts a transfer while the logic behind it is in reset. The
write side of a ``cdc_fifo`` is not ready and the source of a
``cdc_handshake`` is not ready until the other side has left reset, the
store accepts no link word while its copy of ``link_lost`` is high
(Section 5.2), and the MAC
neither accepts nor sends frames until its MAC addresses have arrived.

A reset of either side of a ``cdc_fifo`` or ``cdc_handshake`` clears both
sides. The OR of the two resets is asserted asynchronously on both sides,
so a side whose clock has stopped is cleared too, and each side releases
it in its own clock. A reset therefore never leaves a stale word or a
phantom transfer. A handshake destination returns to its initial value,
and a transfer in flight at the reset is lost, so a source that must not
lose its value offers it again. The ctrl domain offers the committed set
to the core continuously, and a core reset clears ``cfg_valid`` until the
set has arrived again a few ctrl cycles after the reset ends. A
``cdc_gray`` destination is cleared with its source, and a reset of the
destination alone picks up the source count again within three cycles.

A core reset empties the link FIFO, its stage and the report FIFO on
both sides and also resets the link merge, so no cut frame reaches the store after it and
the MAC drops a record that was cut short. An eth reset flushes the
report, request and reply FIFOs, empties the report buffer, the reply
buffer and both receive slots, clears CNT_DISCARDED and cuts a frame on
the wire. ``time_us`` in the core
and eth_tx domains reads 0 for about three cycles after a reset of that
domain.

A core soft reset discards the filling occasion and every occasion that
waits for or is in processing, without reports, and restarts the tags and
the core counters at 0. Frames that continue across the reset are ignored
up to the next frame start. Soft resets of the eth, sram and ctrl domains
leave the occasion flow and its reports unchanged.

9.2 Link Loss
-------------

The link domain toggles a heartbeat every 8 link_sclk cycles, outside the
link reset, and the toggle crosses into ctrl through a two-flop
synchronizer. The link clock is declared lost after 50 ctrl cycles (1 us)
without a change, and present again after 64 consecutive changes each
within 1 us of the one before. ``link_lost`` is high from power-up until
the clock is first present. CNT_LINK_LOSSES counts transitions from
present to lost.

While ``link_lost`` is high the link domain is held in reset and the store
drops the filling occasion (Section 5.2). When the clock returns, the
lanes train again and the next occasion whose first frame arrives on
aligned lanes is processed. No host action is needed. A lane that loses
alignment alone retrains alone and disturbs no other lane.

9.3 ctrl Reset
--------------

The ctrl domain has a power-on reset and the soft reset of CONTROL bit 12,
with the scopes below.

===============================================  ================  ===============
Logic                                            Power-on reset    Soft reset
===============================================  ================  ===============
RW registers 0x0010 to 0x0070                    yes               yes
CNT_LINK_LOSSES, CNT_REQUESTS                    yes               yes
Flash parameter read and register load           yes               yes
Power-up commit and MAC hand-over                yes               no
Request path, reply cache, last sequence         yes               no
Commit logic and committed set                   yes               no
Time base                                        yes               no
Link-loss detector and clock frequency monitor   yes               no
PHY reset timer                                  yes               no
MDIO master, polled link state, MDIO_STATUS      yes               no
FLASH_STATUS                                     yes               yes
Capture command in flight, arm toggle            yes               no
===============================================  ================  ===============

A ctrl soft reset therefore restores the register values and the two ctrl
counters and disturbs no other domain. The reply to the request that
writes a soft-reset bit is sent before any reset is applied, and the
reply cache survives a ctrl soft reset, so a retry of that request is
answered from the cache and never applies its resets again.

Both resets start a read of the flash parameter sector. After the
power-on reset the loaded values are committed once and ``eth_ctrl_rst``
is released, so the MAC receives its addresses only then and drops every
frame that arrives earlier. After a soft reset the registers are loaded
again without a commit, and a request that arrives during the read waits
in the receive slots until the read and the register load have finished.
The MAC addresses, the capture settings and the MDIO settings leave ctrl
through registers that are refreshed only while no read runs, so the
reset values that a soft reset restores never reach the MAC, the core or
the PHY before the sector has been read again. A poll that falls due
during the read waits for its end. The MDIO master keeps a host command
in progress and the polled link state through a soft reset.

The five monitored clocks count in free-running counters without a reset,
so neither a reset of their own domain nor a ctrl soft reset disturbs a
frequency reading. The first millisecond after a ctrl power-on reset is
not reported, and CLOCK_FREQ0 to CLOCK_FREQ4 read 0 until the second
millisecond ends.

10. Clock-Domain Crossings
==========================

Every signal that passes from one domain to another uses one of the
modules ``cdc_fifo`` (Gray-pointer FIFO), ``cdc_handshake`` (toggle request
and acknowledge), ``cdc_gray`` (Gray-coded count), ``cdc_sync`` (two-flop
level) or ``cdc_reset_sync``. Every crossing is listed below. The bound is
the largest routed delay allowed on the crossing paths, one period of the
faster clock, and it is checked on the routed design at release.

=========================  ========  ========  ==============================  =====  ==========
Signal                     From      To        Synchronizer                    Width  Bound
=========================  ========  ========  ==============================  =====  ==========
Link words                 link      core      cdc_fifo, 512 words             40     8.0 ns
Link heartbeat             link      ctrl      cdc_sync                        1      8.3 ns
Lane aligned               link      ctrl      cdc_sync                        8      8.3 ns
Link counters (2)          link      ctrl      cdc_gray                        32     8.3 ns
Committed set              ctrl      core      cdc_handshake, continuous       204    8.0 ns
Capture settings, arm      ctrl      core      cdc_handshake, continuous       22     8.0 ns
Trigger armed              core      ctrl      cdc_sync                        1      8.0 ns
Capture command            ctrl      sram      cdc_handshake                   39     10.0 ns
Capture status and slots   sram      ctrl      cdc_handshake, continuous       64     10.0 ns
Clock count                link      ctrl      cdc_gray, no source reset       18     8.3 ns
Clock count                core      ctrl      cdc_gray, no source reset       18     8.0 ns
Clock count                eth_tx    ctrl      cdc_gray, no source reset       18     8.0 ns
Clock count                eth_rx    ctrl      cdc_gray, no source reset       18     8.0 ns
Clock count                sram      ctrl      cdc_gray, no source reset       18     10.0 ns
time_us                    ctrl      core      cdc_gray                        16     8.0 ns
link_lost                  ctrl      core      cdc_sync, reset value 1         1      8.0 ns
Core counters (5)          core      ctrl      cdc_gray                        32     8.0 ns
Report records             core      eth_tx    cdc_fifo, 32 words              10     8.0 ns
Request bytes              eth_rx    ctrl      cdc_fifo, 16 words              10     8.0 ns
Reply bytes                ctrl      eth_tx    cdc_fifo, 16 words              11     8.0 ns
Board MAC                  ctrl      eth_rx    cdc_handshake, continuous       48     8.0 ns
Host and board MAC         ctrl      eth_tx    cdc_handshake, continuous       96     8.0 ns
time_us                    ctrl      eth_tx    cdc_gray                        16     8.0 ns
CNT_DISCARDED              eth_tx    ctrl      cdc_gray                        32     8.0 ns
Ethernet link up           eth_rx    eth_tx    cdc_sync                        1      8.0 ns
Ethernet link up           eth_rx    ctrl      cdc_sync                        1      8.0 ns
Polled link up             ctrl      eth_tx    cdc_sync, reset value 1         1      8.0 ns
Reply sent toggle          eth_tx    ctrl      cdc_sync                        1      8.0 ns
Capture messages           core      sram      cdc_fifo, 512 words             56     8.0 ns
Capture message count      sram      core      cdc_gray                        10     8.0 ns
Capture replies            sram      core      cdc_fifo, 32 words              44     8.0 ns
sram reset seen by core    sram      core      cdc_sync                        1      8.0 ns
Readout words              sram      eth_tx    cdc_fifo, 512 words             36     8.0 ns
Readout words written      sram      eth_tx    cdc_gray                        10     8.0 ns
Readout words read         eth_tx    sram      cdc_gray                        10     8.0 ns
Recording enable           core      sram      cdc_sync                        1      8.0 ns
PLL locked                 PLLs      ctrl      cdc_sync                        4      none
MDIO read data             pin       ctrl      cdc_sync                        1      none
Link reset                 ctrl      link      cdc_reset_sync                  1      none
Merge reset, core reset    core      link      cdc_reset_sync                  1      none
Core reset                 ctrl      core      cdc_reset_sync                  1      none
eth resets                 ctrl      eth_rx    cdc_reset_sync                  1      none
eth resets                 ctrl      eth_tx    cdc_reset_sync                  1      none
eth_ctrl_rst               ctrl      eth_rx    cdc_reset_sync                  1      none
eth_ctrl_rst               ctrl      eth_tx    cdc_reset_sync                  1      none
SRAM reset                 ctrl      sram      cdc_reset_sync                  1      none
=========================  ========  ========  ==============================  =====  ==========

The bounds are for grade 8. At grade 7 the core period is 10 ns, so the
link to core crossing is bounded by the 8.3 ns link period and the
crossings between core and ctrl or sram by 10 ns. Reset synchronizers and the PLL
lock inputs have no bound, because their inputs are asynchronous by design
and only the synchronous release is timed.

A Gray pointer must never be sampled across two steps, and a FIFO word
must be written before its pointer arrives, which one period of the
faster clock guarantees. The handshake data are held for two destination
cycles before they are taken.

The capture message and readout FIFOs are each paired with Gray-coded
word counts, because a ``cdc_fifo`` shows only ready and valid. The write
side of each counts its writes and takes the other side's count of reads,
which gives the free room, and the eth_tx side of the readout FIFO also
takes the count of writes, which gives the words present. The counts are
cleared by the same reset that flushes the FIFO. A count is seen a few
cycles late, so the room and the words present are never overstated.

The read side of every ``cdc_fifo`` fetches ahead of its consumer. The
memory is read at a registered address into ``rd_data_q``, the word passes
one more register and waits in an output queue of four registers, so
``rd_ready`` moves only fabric registers. A word reaches ``rd_valid`` three
read cycles later than a direct read would give. The write side is given
the words taken at the head, so every FIFO still holds exactly its stated
depth, and its full flag is a register that sees a read one cycle late.
The eth_tx count of the readout FIFO is delayed by two more cycles, which
covers the fetch, so a word it counts is already at the FIFO head. The
free count of the write side is a register that takes in the write of its
own cycle, so only the read count it uses is one cycle older.

``eth_ctrl_rst`` is the ctrl power-on reset held until the power-up flash
read has finished (Section 9.3).

10.1 Bounds in the Routed Design
--------------------------------

A crossing path starts at a register of the source clock and ends at the
first register of the destination clock. The paths of each kind are
listed below.

==============  ============================================  ============================================
Kind            Launch, source clock                          First register, destination clock
==============  ============================================  ============================================
cdc_fifo        Gray pointer register of each side            ``sync_meta_q`` of ``u_wr_gray``, ``u_rd_gray``
cdc_fifo        Distributed RAM, on its write clock           Read data register
cdc_handshake   Request and acknowledge toggles               ``sync_meta_q`` of ``u_request``, ``u_acknowledge``
cdc_handshake   ``src_hold``                                  ``dst_data``
cdc_gray        ``src_gray``                                  ``sync_meta_q`` of ``u_gray``
cdc_sync        Register that drives ``d``                    ``sync_meta_q``
==============  ============================================  ============================================

The delay of a path is the clock-to-output delay of its launch, the cell
and routing delay of every arc on the way and the setup time of the
destination register, with the routing delays that nextpnr reports for
the routed design and the Trellis cell figures of the speed grade. The
worst path of a crossing must stay below the bound of its row. Paths from
registers of the destination clock into the same register, such as the
read address into a FIFO's read data register, belong to that clock's own
constraint and are not part of the crossing. The launch of a FIFO,
handshake or Gray-count path must be a register of the library.

nextpnr does not time a distributed RAM from its write clock, so the RAM
output is taken as launched on the write clock with the slower edge of
the RAM's write-clock-to-output figure. A FIFO that keeps its words in
block RAM has no data path in the fabric. The word is written on the
write edge that also moves the Gray pointer and is read at the earliest
on the second read edge after the pointer has arrived, so the words need
no bound of their own. For such a FIFO the block RAMs must be written on
the source clock and read on the destination clock.

A crossing fails when any arc of its source paths has no routing delay or
no cell figure, or when no path from the source clock reaches its first
register. ``tools/check_cdc_delays.py`` applies these rules to each routed
seed of a release.

10.2 Proof of cdc_fifo
----------------------

``cdc_fifo`` is proved with SymbiYosys against the properties below,
which are stated on its ports. The words held are the writes accepted
less the reads accepted since the last reset of either side.

==================  ============================================================
Property            Statement
==================  ============================================================
No overflow         ``wr_ready`` is low whenever ``2^ADDR_BITS`` words are held
No underflow        ``rd_valid`` is low whenever no word is held
Order and data      The n-th word read equals the n-th word written
Resets              While either reset is high, ``wr_ready`` and ``rd_valid``
                    are low, and the FIFO is empty afterwards
==================  ============================================================

Each clock is a free input that marks the global steps ending with its
edge, so every clock ratio and every order of edges is covered, and each
reset may rise or fall in any step. In the proof each ``cdc_sync`` is
wrapped so that a bit of ``d`` that changed since the last destination
edge may reach the first flop either way, which is the most a path within
its bound can do.

The port properties are proved by induction over one global step together
with invariants of the FIFO state, which are proved with them. The
invariants tie each successor and Gray register to its pointer and the
scoreboard counts to the write and read pointers, order the fetch,
sampled and synchronized pointers in each domain, and hold every word of
the output queue and the tracked word equal to its memory entry. The proof
covers ``WIDTH`` 2 with ``ADDR_BITS`` 2, ``WIDTH`` 3 with ``ADDR_BITS`` 3
and ``WIDTH`` 3 with ``ADDR_BITS`` 4. The release runs add ``WIDTH`` 4
with ``ADDR_BITS`` 5, and prove the port properties alone by
property-directed reachability for ``WIDTH`` 2 with ``ADDR_BITS`` 2.
The proof does not show that a word is eventually read, and it does not
cover a synchronizer that stays metastable for more than one cycle.

11. Ownership Protocol
======================

11.1 Messages
-------------

The two store buffers and the SRAM capture slots pass between the store,
the dispatcher, the report builder and the capture unit. The slot table
is held by the capture unit in the sram domain, so a core reset leaves
kept slots in place. The core drives the capture unit through one ordered
FIFO and the capture unit answers through a second FIFO. The messages are
listed below.

==========  ==========  =====================================================
Message     Direction   Meaning
==========  ==========  =====================================================
Open        to sram     Occasion with tag ``t`` opened, record it if possible
Bin         to sram     One bin word written into a store buffer
Decide      to sram     Keep or free the slot of tag ``t``, sent with its report
Flush       to sram     Core reset, free every recording slot
Replay go   to sram     Start streaming the offered slot, with the offer number
Status      to core     Tag ``t`` is recorded or not
Flush done  to core     Every message sent before the flush has been answered
Offer       to core     A kept slot is ready to replay, with a one-bit number
Replay bin  to core     One vector of the replayed slot
==========  ==========  =====================================================

An occasion that opens with a free store buffer sends Open and then its
vectors. The capture unit records it when at least two slots are free and
answers with Status. The report builder emits the report of tag ``t`` only
after the Status of ``t`` has arrived, and sends Decide when the occasion
was recorded. Bit 0 of the report flags (captured) is set when the
occasion was recorded, none of its Bins, profiles or report words was
dropped (Section 11.6) and its trigger fired. Open, Bin and Decide travel
in one FIFO, so no vector can reach a slot after the slot was freed or
kept, and the capture unit writes a Bin only into the slot of the filling
occasion or into the pending slot of Section 11.6.

11.2 Rules
----------

The rules below complete Sections 5 and 6 for capture and replay.

1. After a core reset the core sends Flush. The capture unit frees every
   recording slot, abandons an offered or running replay and answers
   Flush done. From the reset itself until Flush done arrives, the core
   discards Status, Offer and Replay bin messages.
2. An occasion dropped at open (reason 5 or 7) takes a tag and gives one
   drop report, but sends no capture message and is never recorded.
3. A dropped occasion that was recorded gets its keep or free decision
   with its drop report, so the drop trigger can keep it. Such a slot can
   be read out but not replayed. Only a processed occasion can be
   replayed.
4. One replay is offered at a time, and a replay request is refused while
   another is offered or running. A replay starts at an occasion
   boundary, when no occasion is filling and a store buffer is free.
5. The replayed occasion takes a tag and gives one report with flag bit 1
   set. It is not recorded again, it leaves the last closed number and the
   link-loss flag unchanged, link loss does not drop it, and it times out
   like a live occasion.
6. A live occasion that opens while a replayed occasion is filling is
   dropped at once with reason 7 and becomes the last closed number.
7. An Offer that arrives while an earlier one is pending replaces it.
   Replay go carries the number of the offer it answers, and the capture
   unit starts streaming only when that number matches its current offer.
8. The host releases a kept slot by request, and a release of a slot under
   readout or replay is refused.
9. Capture never holds off link words. A Bin or profile that finds no
   room on its way to sram is dropped, the next Open after a dropped spare
   Bin is flagged mixed, and an occasion that lost a Bin or profile is
   not kept. Open, Decide, Report words, Flush and Replay go are never
   dropped.
10. A bad frame of the filling occasion drops it with reason 6 even when
    its vector was already received. A repeated good vector is not passed
    to the capture unit.
11. When both buffers hold complete occasions, the older tag is handed to
    the dispatcher first.

11.3 Model Check
----------------

``protocol/ownership.m`` models the messages of Section 11.1, and any
message that a state does not expect is an error. The sizes are the
smallest at which an overrun, a reason-2 drop behind a processing
occasion, a kept slot with a new recording, and a replay against live
traffic can all occur together. They are given below.

=============================  ======
Parameter                      Value
=============================  ======
Store buffers                  2
SRAM slots                     3
Vectors per occasion           2
Occasion numbers, modulo       3
Tags, modulo                   3
Drop event queue               2
FIFO to sram, entries          3
FIFO to core, entries          2
=============================  ======

The link sends any occasion number and vector with a good or bad CRC in
any order and can be lost at any time, and the timeout can fire at any
time while an occasion fills. The host can start and end a readout,
request a replay, release a kept slot and reset the core domain. The
checked properties are listed below.

==============================================  ==================================
Property                                        Checked by
==============================================  ==================================
One owner per buffer (filling or processing)    Invariants
Buffers and recording slots of distinct tags    Invariants
A slot in readout or replay is kept             Invariant
A kept or free slot is never written            Assertion on every slot write
Slot data belongs to the slot's occasion        Assertion on every slot write
Buffer data belongs to the processed occasion   Assertion at release
Exactly one report per opened occasion          Assertions at open and report
Reports in tag order                            Report builder assertion
No unexpected message                           Assertions on every message
No deadlock                                     Stuttering deadlock detection
Restarted link accepted after link loss         Assertion on the late-frame test
==============================================  ==================================

A replayed occasion takes its tag when it closes, as in Section 11.6.1,
so the live occasions dropped with reason 7 while it fills come before it
in tag order. Its buffer data is named at the close, and a live bin found
in it there is an error. The model keeps one tag free for a filling
replay, because the store's 256 tags never run out while the model has 3.

``protocol/run.sh`` compiles the model with rumur, builds the verifier
with ``cc -O2 -mcx16``, and fails on any error, on a missing summary and
on a run longer than 300 s (``MURPHI_LIMIT``). It uses every thread of
the machine unless ``MURPHI_THREADS`` is set. The final runs are given
below. The last one was made by ``protocol/run.sh`` on commit b0d710d with
``MURPHI_THREADS=3`` at a load average of about 22. A direct run of the
same model on 3 threads at a load average of about 35 took 331 s, so the
limit holds on 3 threads only on a machine that is not fully loaded.

=========================================  ===========  ============  ========  =======
Model                                      States       Rules fired   Time      Threads
=========================================  ===========  ============  ========  =======
Replay tag taken at open, commit 8f68344   12,760,928   107,891,228   250 s     all
Replay tag taken at close, commit b0d710d  12,885,548   109,084,640   288 s     3
=========================================  ===========  ============  ========  =======

Neither run found an error. The model leaves out the items below, to
finish within 300 s.

* The sram domain reset. The counterexamples CE3 and CE4 were found with
  it, but that run did not finish, so rule 7 is not covered by the final
  run.
* A second core reset while a flush is outstanding.
* Liveness. Only deadlock freedom is checked, because the liveness proof
  did not finish.
* Slot contents, which are covered by the ownership assertion on every
  slot write instead.
* The write of a first frame before its CRC is known, because frames are
  atomic in the model. The spare Bins and the pending slot therefore
  appear only in ``store_pipeline.m`` (Section 11.5).
* Drop reasons, the occasion numbers of kept slots and timers.
* The cycle-level pipelines of the store, the dispatcher and the report
  builder.

11.4 Counterexamples
--------------------

Each counterexample found by the model is closed by a rule and gives one
testbench case. The cases are listed below.

===========  =================================================================================
Case         Failing sequence and expected result
===========  =================================================================================
ce1_restart  Link lost in occasion 0 and the front end restarts at 0. One reason-3 drop report
             and one detection report for the new occasion 0, CNT_LATE_FRAMES unchanged
             (Section 5.1).
ce2_status   Core reset between the first frame of an occasion and its capture status, then a
             whole occasion with the immediate trigger. Its report says captured and its slot
             reads back the new bins (rule 1).
ce3_offer    sram reset with a replay offered, then a new occasion captured and replayed.
             Exactly one replayed report, equal to that of the new occasion (rule 7).
ce4_go       sram reset between the replay start and its first vector, then a reason-1 drop,
             then a new capture and replay. The replayed report equals the original and every
             vector arrives once (rule 7).
===========  =================================================================================

11.5 Store Pipeline Model
-------------------------

``protocol/store_pipeline.m`` models the occasion store one core clock edge
per rule. Stage 1 reads and writes the per-lane frame state, stage 3 takes
the number compares and the vector-done bits, stage 4 takes the open,
close and drop decision with the ``opened_last``, ``closed_last`` and
``done_cleared`` corrections, and stage 5 and the group write register
write the bins. Stages 0 and 2 read no shared state and are left out.
Stage 5 also sends the capture messages of Section 11.6, the Open with
its mixed flag and each Bin with its spare flag, to a model of the
capture unit's pending and recording slots, which takes them in order and
finds a free slot for every run. The hand-over to the dispatcher is
registered for one cycle, the dispatcher takes complete buffers oldest
first and releases them in tag order, and the report builder sends queued
drops in tag order. The sizes are given below.

=============================  ======
Parameter                      Value
=============================  ======
Lanes                          2
Vectors per occasion           2
Bins per frame                 1
Store buffers                  2
Occasion numbers, modulo       3
Drop queue                     2
Outstanding tags, at most      6
=============================  ======

In each cycle one lane sends one word (HDR0, HDR1, BIN, END_OK or
END_BAD, in frame order), or else one other input changes: link loss, the
slot timeout, a take or a release. The frames of the two lanes interleave
freely, and an HDR0 may carry any occasion number. As in the store
(Section 7.7), an HDR1 or END word is never sent in the cycle after
another. The checked properties are listed below.

================================================  =================================
Property                                          Checked by
================================================  =================================
Stage-4 decision equals the decision on the       Assertions on every HDR1 and END
registers of its own cycle (filling occasion,
last closed number, vector-done bit)
No RAM write into a buffer taken by the           Assertion on every RAM write
dispatcher
No bin of another occasion over a done vector     Assertion on every RAM write
Complete buffers handed over oldest first         Assertion at take
Exactly one outcome per opened occasion           Assertions at open and close
Outcomes in tag order                             Assertion at close
One owner per buffer                              Invariant
Done bits clear outside the filling buffer        Invariant
Vector count equal to the done bits               Invariant
Every bin of a complete occasion in its slot      Assertion at completion
No deadlock                                       Stuttering deadlock detection
================================================  =================================

``protocol/run.sh`` runs the model with the same limits as
``ownership.m``. The final run is given below.

=======================  ===============
Result                   Value
=======================  ===============
States                   3,281,021
Rules fired              32,078,280
Run time                 250 s on 3 threads
State size               204 bits
Errors                   none
=======================  ===============

The run was made by ``protocol/run.sh`` on commit b0d710d with
``MURPHI_THREADS=3`` at a load average of about 22. A direct run of the
same model on 3 threads at a load average of about 30 took 337 s, about
10,000 states per second, so on a fully loaded machine 3 threads are not
enough for the 300 s limit and the default of every thread is needed. The
model before the capture messages and the spacing rule explored
1,811,896 states in 30 s on 15 threads at a load average of about 14.

11.5.1 Reductions
~~~~~~~~~~~~~~~~~

The first version of the model did not finish within 300 s, so the state
was reduced as below. These steps keep every behaviour of the store.

* Occasion numbers are only compared with each other, so every number is
  rotated after each cycle until the filling number (or else the last
  closed number) is 0.
* Tags are held relative to the next report tag.
* The two lanes are symmetric and are declared as a scalarset.
* Every field that no later cycle reads is undefined. This includes the
  stage-3 compares that the coming stage-4 decision will not select, the
  corrections when no deciding word is in stage 3, and the timeout flags
  while no occasion fills.
* The dispatcher keeps one taken bit per buffer instead of a list,
  because it releases in tag order.
* Buffer contents are not stored. Every RAM write into a done vector of
  the filling or a complete buffer is checked against the owner's number
  instead. Note that this check does not see a vector that is marked done
  but never written.
* The pending slot keeps the number of the last spare bin of each vector.
  A number that no frame or word in flight carries any longer, and that
  is not the occasion whose Open is in stage 5, can never be the number
  of the occasion that records the slot, so it is forgotten. This also
  keeps a later occasion with the same number modulo 3 from matching it.
* Without an sram reset the store's first-spare state equals the capture
  unit's pending flag, and a recording slot exists only while its
  occasion fills, so it keeps one bit per vector, set while the vector
  holds a bin of that occasion.

11.5.2 Decisions
~~~~~~~~~~~~~~~~

The model follows Section 5.1 for late frames. While the flag is set no
number counts as closed, so a frame equal to the last closed number opens
after link loss.

The report builder sends the head drop as soon as it carries the next
report tag, and a processed occasion is reported at its release. A drop
therefore waits only behind a processing occasion, which is the case that
fills the drop queue.

11.5.3 Limits
~~~~~~~~~~~~~

The model leaves out the items below, to finish within 300 s.

* Header mismatches (reason 4). Every header agrees with the copy, so
  the one-writer rule for frames of two headers (Section 5.1) never acts
  and is checked by the store testbench only.
* LOSS words. Link loss is modelled, but a lane that loses alignment is
  not.
* END_BAD before the bin. A bad frame always carries its bin.
* An input other than the link word in the same cycle as a word.
* A dispatcher or report builder input in the same cycle as another.
* Configuration commits while an occasion fills.
* The vector-done read in stage 1 with set forwarding over the last three
  decisions. The model reads the done bits at the entry to stage 3 and
  corrects only for a clear in the previous cycle.
* Core reset, the sram reset, replay and the slot table of the capture
  unit, which ``ownership.m`` covers. The capture unit always finds a free
  slot, and an Open flagged mixed for a reason-4 drop at open is covered
  by the store testbench only, since every header agrees.
* Bins dropped for want of room on the way to sram (Section 11.6). Every
  Bin reaches the model of the capture unit. The mixed Open after a
  dropped spare Bin and the ``fill_lost`` pulse are checked by the store
  testbench only.

11.5.4 Counterexamples
~~~~~~~~~~~~~~~~~~~~~~

The final model found no error in the store rules. The model before the
spacing rule failed within 1,778 states when the ``opened_last``
correction was removed (case sp1). With the rule, no deciding word
follows an open in the next cycle, so that correction never acts and sp1
is no longer an input of the model. When the capture unit of the model
records a mixed Open like any other, the model fails within 43,604
states (case sp2). The cases are listed below with the testbench cases
that come from them.

===============  ==================================================================================
Case             Failing sequence and expected result
===============  ==================================================================================
sp1_open_ahead   Lane 1 sends HDR0 and HDR1 of occasion 0, lane 0 sends HDR0 of 0, lane 1 sends its
                 bin and END_OK, which opens 0, and the HDR1 of lane 0 enters stage 1 in the next
                 cycle. The HDR1 of lane 0 must be taken as a frame of the filling occasion, so its
                 vector is written into the buffer of 0 and 0 completes with one detection report.
sp2_split_frame  Lane 1 sends HDR0 and HDR1 of occasion 0, lane 0 sends a whole frame of occasion 1,
                 which opens 1 in the spare, and lane 1 then sends its bin and END_OK, which opens 0
                 in the same buffer and drops 1 with reason 2. Lane 0 sends the other vector of 0,
                 which completes it. The Open of 0 must be flagged mixed and not recorded, since its
                 slot would lack the bin of lane 1. Store testbench case ``frame across another
                 open``, which gives the same sequence with 139 bins per frame.
===============  ==================================================================================

11.6 Capture Messages and Ports
-------------------------------

The messages of Section 11.1 travel in two FIFOs. Core to sram is a
``cdc_fifo`` of 512 words of 56 bits, whose word is given below.

========  ====================================================================
Bits      Field
========  ====================================================================
55:52     Type: 0 Open, 1 Bin, 2 Profile, 3 Report word, 4 Decide, 5 Flush, 6 Replay go
51:44     Tag (Open, Profile, Report word, Decide) or vector ``j`` (Bin)
43:32     Bin: bit 43 spare, bit 42 first spare, ``k`` in 39:32; Open: bit 43 mixed; Profile: root
          in 43:40 and sample ``n`` in 39:32; Report word: word index
31:0      Open: slot header bits 29:0 (interface guide Section 5); Bin: bin word; Profile:
          float; Report word: 4 payload bytes; Decide: bit 0 keep, bit 1 processed, bits 11:8
          drop reason; Replay go: bit 0 offer number
========  ====================================================================

A Bin is sent for every BIN word of a link frame that the store writes
into either buffer. It is flagged spare (bit 43) unless it is written into
the buffer of a live occasion that is filling, and bit 42 is set on the
first spare Bin after each Open or Flush. Bins of the replay lane are
never sent. The capture unit writes a Bin that is not spare into the
recording slot of the filling occasion, and ignores it while that
occasion is not recorded. Profiles are sent for every root of a processed
occasion as the reducer emits them, and the report words and Decide
follow the report. Profile and Report words of a tag that the capture
unit is not recording are ignored.

Spare Bins are written into a pending slot. The first spare Bin of a run
(bit 42) takes the lowest free slot, and the slot then stays pending,
even when a lower slot is freed, until the next Open that is not flagged
mixed, or the next Flush. An Open records into the pending slot when at
least two slots are free, counting the pending slot, and into the lowest
free slot when no spare Bin came since the last Open. A mixed Open is
answered as not recorded and leaves the pending slot as it was. The table
below gives the cases in which the Open is not recorded.

====================================================  ===========================================
Condition at the Open                                 Reason
====================================================  ===========================================
Fewer than two free slots, or recording disabled      As for every Open (Section 11.1)
A spare Bin without bit 42 arrived with no pending    The run began before an sram reset, so its
slot                                                  first bins were lost
The first spare Bin of the run found no free slot     The run was dropped
The Open is flagged mixed (bit 43)                    The pending slot lacks part of the buffer
                                                      that the occasion opened in, or a spare Bin
                                                      was dropped (Section 11.6.1)
====================================================  ===========================================

A run whose first spare Bin finds no free slot cannot occur in practice,
because an Open records only with two free slots and so always leaves
one free. An sram reset clears
the pending slot, and the first spare Bin after it must carry bit 42. A
core reset sends Flush, which clears the pending slot, and the store's
first spare Bin after the reset carries bit 42.

The rule that capture relies on is that every bin of a complete occasion
whose Open is recorded lands in its slot at the same offset as in the
store buffer. The pending slot holds the words written into the spare
buffer since the last Open that was not mixed. An occasion opens in the buffer that its
first frame was written into, which was the spare when that frame began.
Unless the Open is mixed, every frame in that buffer began while it was
the spare, so each bin of a complete occasion is written either while its
buffer is the spare, which sends a spare Bin to the pending slot, or
after its Open into the buffer of the filling occasion, which sends a Bin
to the recording slot. Both land at the same offset as in the store
buffer, and in the same order, because an Open leaves in the pipeline
slot of its END word and every Bin in the slot of its write.

A bad frame, a frame of an occasion that never opens, a frame cut by a
replay start (which stops every link frame bound for the spare) and the
rest of a frame of another occasion written into the filling buffer
leave words in the pending or recording slot that the store buffer holds
as well. A vector arrives only on lane ``s mod 8``, so such a word at the
offset of vector ``j`` is always followed by the complete occasion's own
frame of ``j`` on that lane, which overwrites it in both. A frame of
another header can write vector ``j`` from another lane, but the
one-writer rule of Section 5.1 lets the occasion's own frame of ``j``
write only after that frame's last word, or else drops the occasion. A dropped
occasion's slot may keep such older words, which the slot layout leaves
undefined anyway (interface guide Section 5).

An Open is mixed in two cases. When a frame of occasion ``Y`` begins
while the spare is buffer ``b`` and occasion ``X`` opens in ``b`` before
that frame ends, the first bins of the frame went to the pending slot
that ``X`` recorded into and the rest go to the slot of ``X``. If ``Y``
then opens in ``b``, on that frame or on another, its slot would lack
them. When an occasion is dropped at its open with reason 4, it takes no
buffer, and the frames in the spare continue to fill it for the next
occasion. Recording either Open into the pending slot would leave that
slot without part of the buffer, so neither is recorded and the pending
slot continues. The store testbench cases ``frame across another open``,
``spare run across a replacing open`` and ``spare run across a mismatched
open`` give the three sequences and check the rule above on a model of
the slots, and the store of commit 3b0a111 fails all three.

Sram to core is a ``cdc_fifo`` of 32 words of 44 bits in distributed RAM,
whose word is given below.

========  ====================================================================
Bits      Field
========  ====================================================================
43:40     Type: 0 Status, 1 Flush done, 2 Offer, 3 Replay word
39:0      Status: tag in 7:0, recorded in bit 8; Offer: offer number in bit 0;
          Replay word: a link FIFO word of Section 7.2 with lane 0
========  ====================================================================

The sram side executes at most one message per cycle. Its searches over
the 32 slots (the lowest free slot, two free slots and the recording slot
of a tag) are registered, so it stands still for one cycle after every
message or command that changes the slot table. The tag compare against
the 32 slots is registered in a stage of its own ahead of the hit search.
An Open that takes a slot writes the slot's tag at the edge where the two
words behind it register their compares, so for those words the slot's
bit is compared with the Open's tag instead. Otherwise a word carrying
the slot's previous tag, which is 0 for every slot after reset, would
match two recording slots (capture testbench cases of an Open among the
profiles of a recording tag, top-level cases ``capture_open_profiles``
and ``capture_back_to_back``). An Open or Flush also waits while the
previous control reply is still held, and a host command
is checked over two cycles while the messages wait. A readout frame is
written into the readout FIFO once the FIFO has room for the frame and
one word more.

The core side of the capture path is ``capture_core``. It writes the
store's messages into the core to sram FIFO ahead of the reducer's
profiles and the report builder's words, which first enter a queue of 512
words of 56 bits in two block RAMs, in the order they are made. A queue
word is written only in a cycle with no store message. The thresholds on
the free words of the FIFO are given below.

==========================================  =========================================
Condition                                   Action
==========================================  =========================================
Fewer than 64 free words                    ``cap_hold``, the store drops its Bins
More than 16 free words                     Store messages, Flush and Replay go taken
More than 128 free words                    Queue words taken
Fewer than 289 free queue words             Profiles dropped
==========================================  =========================================

The queue stops well above the hold, so queue words never cost a Bin. The
store's bins come at no more than 94 Mword/s and the FIFO drains at
100 Mword/s, so ``cap_hold`` rises only while the sram side stands still
for host commands. Once ``cap_hold`` is set, at most 18 Bins of the
store's FIFO (16 and two not yet counted), the two words of its output
stage, the words in its pipeline and its Opens still arrive, about 22
words in all, so a store message never waits for room (the testbenches
flag one that does).

While the sram side is in reset, its FIFO takes nothing. ``capture_core``
then takes the store's messages and the queue's words and drops them, and
answers each Open as not recorded, because the reset frees every slot.
The store therefore never fills its FIFO with Opens, which it cannot drop,
and the report builder never waits.

Once a profile of tag ``t`` is dropped, every later profile of ``t`` is
dropped too, and ``t`` is reported lost to the report builder. The store
reports the tag of the filling occasion once when it drops one of its
Bins. The builder marks lost tags in a 256-entry table, cleared when the
tag's report is chosen. Both losses happen before the report of the tag
is chosen, the profile loss because the search of the last root follows
its profiles, and the Bin loss because the occasion closes after its last
Bin. A recorded report of a lost tag is built as usual, sends its Report
words and Decide, and has the captured flag clear, so its slot is freed.

A recorded detection report sends its Report words only when the queue
has room for all of them, ``12 + 2 n`` words and the Decide, with 4 words
to spare for the two words of that stage and the counts that arrive two
cycles late. Otherwise it sends the
Decide alone and has the captured flag clear. Profiles stop at 288 free
queue words, more than the 269 words of the largest report that the
builder holds (128 entries), so a report that passes this test never
waits for the queue. That leaves 224 words for profiles, more than one
root. At full size the report of an occasion, at most 141 words with one
peak per window, leaves the queue in 24 us at the 8-lane peak, before the
first root of the next occasion completes. ``capture_core`` splits
the returning words into Status to the report builder, Offer and replay
words to the store, and applies rule 1 of Section 11.2 after a core
reset. Readout words go from the sram domain to eth_tx through a
``cdc_fifo`` of 512 words of 36 bits in one block. Each frame is a
descriptor word (slot in 4:0, bit 5 last, count in 14:6 as ``n - 1``, offset
in 29:15) followed by its ``n`` data words, and eth_tx starts a readout
frame only when all of its words are in the FIFO.

The ports added for capture are listed below.

==============  ======  ===============================================================================
Module          Clock   Ports
==============  ======  ===============================================================================
occasion_store  core    cap_valid, cap_ready, cap_data[55:0] (Open, Bin, Flush); cap_hold in; fill_lost,
                        fill_lost_tag[7:0] out; rp_valid, rp_ready, rp_data[39:0] (replay words);
                        replay_offer in, replay_start out (pulse at the boundary that accepts the offer);
                        occ_replay with occ_tag, drop_replay with drop_tag
dispatcher      core    red_tag[7:0] with red_start, begin_replay with occ_begin
report_builder  core    status_valid, status_tag[7:0], status_recorded; lost_valid, lost_tag[7:0],
                        queue_room[9:0]; msg_valid, msg_ready,
                        msg_data[55:0] (Report word, Decide); capture_mode[2:0], capture_enable,
                        capture_continuous, capture_arg[15:0], capture_arm (toggle), trigger_armed
                        out; occ_replay with occ_begin, drop_replay with each drop event
capture_core    core    the three message inputs, fill_lost in, status, lost, queue_room and replay
                        outputs, the two FIFO ends
capture_sram    sram    FIFO ends, readout FIFO write side, SRAM pins, command and status handshakes
==============  ======  ===============================================================================

Each report of an occasion that sent Open waits for its Status, which
arrives within a few microseconds of the open, so the wait never delays a
report in practice. An occasion dropped at open (reasons 5 and 7) and a
replayed occasion send no Open and wait for nothing. The report builder
keeps the recorded bit of every tag in a 256-entry table and the tag of
the last Status. Statuses arrive in tag order, and fewer than 128 tags are
outstanding at any time (two store buffers and 64 queued drops), so tag
``t`` has its Status once the last Status is not behind ``t`` modulo 256.

The report builder sends the words below. A recorded detection report
gives one Report word for every 4 payload bytes, 12 + 2 n words for n
entries, followed by Decide. A recorded drop report gives Decide only,
because the slot of a dropped occasion holds no report (interface guide
Section 5). Nothing is sent for an occasion that was not recorded.

===========  ====================================================================
Word         Fields
===========  ====================================================================
Report word  55:52 = 3, 51:44 tag, 43:32 word index from 0, 31:0 payload bytes
             4 i to 4 i + 3, the first in 31:24, bytes 4 and 5 as 0
Decide       55:52 = 4, 51:44 tag, bit 0 keep (the captured flag), bit 1
             processed, 11:8 drop reason, 0 for a detection report
===========  ====================================================================

The builder holds one message word, which passes a register stage with
a skid entry and enters the queue in a cycle that brings no profile word. A report, which the builder sends at
one word per four cycles, therefore waits at most 192 cycles per root of
profiles that passes during it, which is less than a third of the time
the report takes to build. In the latency path of Section 2.4 the next
occasion's first root reaches the reducer at least 5,824 cycles after the
last root of the reported one, later than the report ends, so the figures
there include no wait.

A Decide enters the queue after every profile and Report word of its tag
and is written into the FIFO after every store message older than it, so
it reaches the capture unit after every Bin, profile and Report word of
its tag. An Open leaves from the store before any profile of its tag is
made. ``capture_core`` keeps the tags of up to eight Opens that await
their Status, and an Open waits while fewer than two of these entries are
free, a test that is registered. A word is taken only while the FIFO is
ready, and a word held in the write register at an sram reset is dropped
with the FIFO contents. The queue keeps its words through an sram reset,
and the capture unit ignores those of tags it does not record.

Replay words pass a register stage in ``capture_core`` on their way to
the store, so ``reply_ready`` does not wait on the store's ``rp_ready``.
An Offer is taken from the reply FIFO only while that stage is empty,
because the store stops reading the previous stream when it sees an
offer, and a word of that stream left in the stage would be read as the
first word of the next replay.

The trigger of interface guide Section 3.5 is evaluated in the cycle
after the builder chooses a report, on the report as sent, so modes 1 and
2 see the entries left after the cross-root rule and the cap. Its inputs
are registers of the core clock that ctrl_top updates together. A
recorded occasion is kept when ``capture_enable`` is set, the mode
matches, and either ``capture_continuous`` is set or the single-shot
trigger is armed. A change of ``capture_arm`` arms it, and an arm that
arrives before the evaluation applies to that report. The single-shot
trigger disarms when it keeps an occasion, and ``trigger_armed`` shows its
state. A recorded occasion whose report is built while
``capture_enable`` is clear is freed.


11.6.1 Store Side
~~~~~~~~~~~~~~~~~

The store sends its messages through a FIFO of 32 entries in distributed
RAM, read into a register stage that holds two more. After a core reset
the first message is Flush. Every live occasion that takes a tag sends
Open unless it is dropped at open with reason 5 or 7, so an occasion whose first frame disagrees with the committed
configuration sends Open and is then dropped with reason 4. The Open
carries the tag and the slot header of the occasion's copy with its
occasion number. A Bin carries ``j``, ``k``, the two flags of Section
11.6 and the bin word of a BIN word that is written into either buffer.
It leaves in the same pipeline slot as the write, and the Open leaves in
the slot of the END word that opened the occasion, so the two never meet
in one cycle. The spare flag is taken from the fill registers in that
slot, which hold the new occasion from the Open onwards.

In the cycle after an occasion opens in a buffer, every frame still
written into that buffer whose number is not the occasion's own is
marked mixed, and an HDR1 clears the mark of its lane. No deciding word
reaches stage 4 in that cycle (Section 7.7), so the next open already
sees the mark. An Open is flagged mixed when the occasion is dropped at
its open with reason 4, when a marked frame is still written into the
buffer that the occasion opens in, the opening frame included, or when a
spare Bin was dropped since the last Open that took a buffer. A mixed
Open leaves the first-spare state as it was, so the next spare Bin
carries bit 42 only when no spare Bin came since the last Open that was
not mixed.

``cap_hold`` is registered in ``capture_core`` and once more in the
store. The store drops a Bin while that copy is set or its own FIFO holds
16 messages or more, which leaves room for every word already in the
pipeline and for the Opens and Flush, which are never dropped.
``cap_ready`` may therefore fall at any time. A dropped spare Bin sets a
mark that flags every Open mixed until an Open that takes a buffer, the
buffer that the dropped Bin was written into. An Open dropped with reason
4 takes no buffer and leaves the mark. A dropped Bin of the filling
occasion pulses ``fill_lost`` with its tag, once per occasion. Only Bins
that are sent count for bit 42, so the first spare Bin sent after the
last Open that was not mixed carries it.

Replay words enter the store in the cycles that bring no link word, and
both kinds share the pipeline with a bit that marks a replay word. Replay
words have a frame state of their own (lane 8), are exempt from the lane
check of Section 5.1, never open an occasion and are not counted in
``cnt_late`` or ``cnt_crc``. Link loss cuts only the link lanes. The
replay port is read from ``replay_start`` until the END word of the frame
with ``p = R - 1`` and ``s = S - 1``, and at no other time. When an offer
arrives while no replayed occasion fills, the previous stream was
abandoned at the sram side and the store stops reading it. ``replay_offer``
must fall within a few cycles of ``replay_start``, and in any case before
the replayed occasion can close, at least 142 cycles later.

The store accepts an offer when no occasion fills, a buffer is free, the
drop queue has room for one outcome and no HDR1, END or LOSS word is in
stages 2 to 4. The replayed occasion then opens in the next cycle, which
is the cycle of the ``replay_start`` pulse, in the spare buffer with a
copy of the committed configuration. Its occasion number is taken from
its first HDR1 and is 0 until then. It takes its tag when it closes, so
the live occasions dropped with reason 7 while it fills come before it in
tag order, as the drop queue requires. Its timeout waits for one cycle
while a link frame ends in stage 4, so that it never needs the drop queue
in the same cycle as a reason-7 drop. A reason-7 drop carries the
committed configuration, like an overrun. ``occ_replay`` and
``drop_replay`` are set for the replayed occasion only.

A 16 x 12 slot replays as 27,264 words. With one full live occasion per
500 us slot on the link, 54.5 Mword/s on average, the store has about
70 Mword/s left for the replay at 125 MHz and 45 Mword/s at 100 MHz. At
grade 7 and 30 kHz such a replay takes about 600 us and times out with
reason 1. Without live traffic it takes 218 us at 125 MHz and 273 us at
100 MHz.
