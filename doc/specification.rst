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
125 MHz core clock, and the grade-7 build has E = 8 and 100 MHz.

An occasion holds S streams (1 to 16) by R repetitions (1 to 12) of 139
bins. Vector ``j = p * S + s`` is repetition ``p`` of stream ``s``. It is
stored in group ``j mod E`` and processed by engine slice ``j mod E``. One
job is one vector correlated with one root.

2. Sizing
=========

2.1 Workload
------------

The worst-case occasion is 16 streams by 12 repetitions with 8 roots. Its
work is given below.

===========================================  ===========
Quantity                                     Per occasion
===========================================  ===========
Vectors                                      192
Jobs, vectors x roots                        1,536
Complex products, jobs x 139                 213,504
192-point IDFTs                              1,536
Profile accumulations, jobs x 192            294,912
===========================================  ===========

2.2 Cycles Per Job and Core Clock
---------------------------------

An engine runs one butterfly per cycle, 64 radix-3 butterflies and three
stages of 48 radix-4 butterflies, 208 cycles per job. The budget is C = 224
cycles per job sustained. The busiest engine runs ``8 * ceil(192 / E)``
jobs, which is 224 jobs at E = 7 and 192 at E = 8. Processing takes
``224 * 224 / 125 MHz = 401 us`` at grade 8 and
``192 * 224 / 100 MHz = 430 us`` at grade 7.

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

The inverse ``v`` is computed in the ctrl domain at the commit.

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
vector never contributes a stale partial. Every addition is exact.

4. Peak Search
==============

4.1 Floor and Threshold
-----------------------

For one root profile ``P(n)`` the search computes, with integer division
rounding down::

   S  = sum of P(n) over n
   T1 = (C1 S) div (192 * 256)
   K  = number of n with P(n) <= T1,  B = sum of those P(n)
   threshold = (C2 B) div (256 K), limited to 2^48 - 1
   threshold = 2^48 - 1 when K = 0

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
``d`` from 2 to 96, ``L(d) = min(65535, ceil(65536 * 2 * e(d - 0.5)))``
with the worst-case sidelobe ``e(x) = 1 / (139 sin(pi x / 192))^2``. The
factor 2 is a 3 dB margin for noise on the leaked sidelobe.

4.4 Entries
-----------

Every candidate that survives gives one entry. Its preamble index is
``r W + v``, its delay is ``n`` and its power is ``P(n)``. The timing
advance is::

   TA = max(0, ((278 n - 384 cv) * 2^(mu_UL - mu_PRACH + 1) + 417) div 834)

where ``mu`` is 0 for 15 kHz, 1 for 30 kHz and 2 for 60 kHz. The uplink
numerology may be at most one below the PRACH numerology.

5. Occasions
============

5.1 Opening and Completion
--------------------------

The store keeps one filling occasion at a time, the number of the last
closed occasion, and a flag that is set after link loss. A header whose
occasion number ``X`` equals the filling occasion's number is written to
that occasion. Otherwise the outcomes are as below, tested in order.

=====================================================  ==========================================
Case                                                   Outcome
=====================================================  ==========================================
X equals the last closed number                        Frame discarded, late frame counted
X older than the last closed number, flag clear        Frame discarded, late frame counted
A filling occasion exists                              Filling occasion dropped (reason 2), X opens
No filling occasion                                    X opens, flag cleared
=====================================================  ==========================================

``X`` is older than ``L`` when ``(L - X) mod 65536`` is from 1 to 32767.
When ``X`` opens and both store buffers are held by earlier occasions,
``X`` is dropped at once with reason 5 and becomes the last closed number.
An opening occasion copies the committed configuration into its buffer.

An occasion is complete when each of its ``S R`` vectors has ended with a
good CRC. It is then closed and waits for processing. A vector received
twice with a good CRC is ignored after the first.

5.2 Drops
---------

A filling occasion is dropped and closed, with one drop report, on the
first of: a frame with a bad CRC or code error (reason 6), a header whose
format, spacing, S or R differs from the occasion's copy or whose indices
are out of range (reason 4), link clock loss or loss of alignment on a
lane (reason 3), a newer occasion (reason 2), and one slot (500 us at
30 kHz, 1 ms at 15 kHz) after its first frame (reason 1). After link clock
loss the flag of Section 5.1 is set, so a restarted front end that numbers
its occasions from any value is accepted at its next occasion.

6. Reports
==========

Each occasion gives exactly one report, a detection report when it is
processed and a drop report otherwise, and reports leave in occasion
order. A drop report of a newer occasion waits until the older occasion
in processing has built its report. The report carries a deadline of one
slot after the occasion's last bin, or after the drop, and the MAC
discards it rather than start it past the deadline.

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

7.3 Committed Configuration
---------------------------

The committed configuration is a 188-bit bus, given below.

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
occasion_store     core    link word stream in; link_lost; cfg[187:0], cfg_valid; time_us[15:0]; group read ports; occasion ready, release; drop events
dispatcher         core    occasion ready and its cfg copy; per-slice job_start, buffer, job_count, root_inverse, job_done; reducer and search start
corr_lane          core    job_start, buffer, job_count[4:0], root_inverse[7:0]; store read rd_addr[11:0], rd_data[31:0]; out_valid, out_ready, out_re[17:0], out_im[17:0], out_last; done
idft_engine        core    in_valid, in_ready, in_re[17:0], in_im[17:0], in_last; out_valid, out_index[7:0], out_re[17:0], out_im[17:0], out_last
profile_acc        core    start, bank, job_count[4:0]; engine output stream; done; rd_bank, rd_addr[7:0], rd_data[47:0] (2-cycle latency)
reducer            core    start, bank, slice_active[E-1:0]; slice read ports; out_valid, out_index[7:0], out_data[47:0], out_last
peak_search        core    root stream in; root ordinal, cfg copy; entry_valid, entry[63:0], root_done, threshold[31:0]
report_builder     core    entries and root_done; drop events; frame stream to eth
=================  ======  ====================================================================

The engine takes 139 products per job, ended by ``in_last``, and emits the
192 samples of each job in one fixed order, at most one per cycle, each
with its index ``n``. Because the order is the same for every job, one
accumulator address recurs no less than 192 cycles apart, and the
accumulator's read-modify-write pipeline needs no forwarding.
