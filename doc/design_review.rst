.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

=======================
PRACH Detector Review
=======================

1. Plan Review
==============

The plan was checked by working concrete cases through it and by
recomputing its rates, buffer depths, crossings, resources and pins. Every
fault below was shown by a failing case and fixed in the plan before
design work started. Status is ``open`` until the named test exists and
passes. The statuses are those of commit c9a3c86 and later.

The faults of the first pass are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 14 7

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - B4 at 30 kHz. A commit made while occasion n is processed changes
       the roots, NCS and thresholds for the rest of n, or, applied later,
       has n+1 checked against the old S and R and dropped.
     - High
     - The committed set is copied into the store buffer at the first
       frame of each occasion, and every unit reads the copy of its own
       occasion (specification 5.1).
     - Store testbench case with a commit while an occasion fills, top-
       level cases ``overrun``, ``commit_twice``, ``commit_processing``
       and ``commit_ratio``
     - passes
   * - R2
     - The capture trigger of n is decided with its report, about 412 us
       after its last bin. By then n+1 has overwritten 20,016 of the
       26,688 bin words of the same slot, and a replay mixes two
       occasions.
     - High
     - Every occasion opens its own SRAM slot. Keep or free is decided
       with the report, and recording needs two free slots, otherwise the
       report says the occasion was not captured.
     - Top-level cases ``capture_replay``, ``no_free_slot``,
       ``readout_live`` and ``replay_live``
     - passes
   * - R3
     - The last frame of n fails its CRC and the front end then pauses for
       10 ms, so n is never closed. Or one lane loses alignment, n is
       dropped, and the next of the other lanes' frames reopens n, which
       then gets a second report.
     - High
     - An occasion times out one slot after it opens, and the last closed
       number is kept so that late frames are discarded and counted
       (specification 5.1 and 5.2).
     - Top-level cases ``bad_crc``, ``stall`` and ``clock_stop_frame``,
       store testbench cases for bad CRC then silence, late frames and
       loss on the occasion's lane
     - passes
   * - R4
     - The link clock stops mid-frame. Clearing the link FIFO write
       pointer makes the core read stale words, keeping it leaves a cut
       frame, and a monitor divider inside the held reset never sees the
       clock return. A request that resets ctrl also clears the reply
       cache, so its retry resets ctrl again and no reply arrives.
     - High
     - The monitor divider is outside the link reset, a reset of either
       side of a crossing FIFO clears both sides, and the reply to a
       control-reset request is sent before the reset (specification 9).
     - Top-level cases ``link_loss``, ``clock_stop_frame``,
       ``reset_link``, ``reset_core``, ``reset_eth``, ``reset_sram``,
       ``reset_ctrl``, ``cdc_tests.sh``, ``eth_ctrl_tb`` retry after a
       ctrl reset
     - passes
   * - R5
     - NCS = 13, v = 1, zero delay. The preamble peaks at sample 174.04,
       not at +Cv, so upward windows report preamble 9 with TA 8, and
       rounded window starts give a wrong TA or window in 373 of 1,104
       cases at NCS = 15.
     - High
     - Window v starts at ``cv = (139 - v NCS) mod 139``, its start rounds
       down from ``192 cv / 139``, and TA is taken from the exact origin
       (specification 4.2 and 4.4).
     - Top-level case ``shift_sweep``, model tests ``test_detection``
     - passes
   * - R6
     - PRACH at 30 kHz with the first uplink at 15 kHz. A 1.0 us round
       trip is 6 profile samples and should give TA 2, not 4.
     - Medium
     - The uplink numerology is a configuration field and scales TA by
       ``2^(mu_UL - mu_PRACH)`` (specification 4.4).
     - Top-level case ``uplink_spacing``, model tests ``test_detection``
     - passes
   * - R7
     - A 2 s Ethernet renegotiation spans 4,000 occasions. The MAC buffers
       fill in about 8 ms, after which back-pressure turns every occasion
       into an overrun or reports are lost without a count.
     - Medium
     - The MAC never stalls the core. A report is discarded and counted
       while the PHY link is down or when it would start past its
       deadline, and every report carries the discarded count.
     - Top-level case ``link_down``, ``eth_ctrl_tb``, deadline limits in
       ``eth_limits_tb``
     - passes
   * - R8
     - Whole-job ping-pong buffers of 4 x 192 x 36 bits per engine in
       distributed RAM take 2,592 LUT4 sites each, and grade 7 then needs
       83,736 LUT4 against 83,640.
     - High
     - Products enter the engine banks through short per-bank write
       queues, and outputs drain through a short FIFO. The budget counts
       4,000 LUT4 per engine with its queues.
     - Out-of-context run of ``idft_engine`` (3,477 LUT4, 208 cycles per
       job) and ``idft_engine_tb``
     - passes
   * - R9
     - Speed-7 delays are about 16% longer than speed-8 delays, so the
       planned 110 MHz at grade 7 asks as much as 127.6 MHz at grade 8,
       more than the grade-8 build itself.
     - Medium
     - The grade-7 core clock is 100 MHz, worth 116 MHz at grade 8, with
       E = 8 (specification 2.3).
     - Grade-7 full-length latency run with E = 8 (421.7 us), grade-7
       place and route
     - partly covered, the latency run passes, grade 7 is not
       routed
   * - R10
     - NCS = 0 is a legal setting, and ``floor(139 / NCS)`` divides by
       zero.
     - Low
     - NCS = 0 gives one window per root over the whole profile
       (specification 4.2).
     - Top-level case ``ncs_zero``
     - passes

2. Second Review
================

A second pass over the fixed plan found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 14 7

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - S1
     - A strong preamble leaks through the sidelobes of the zero-padded
       IDFT into the neighbouring windows, and each leak above the
       threshold is reported as a further preamble.
     - High
     - A candidate is dropped when a stronger candidate of the same root
       is close enough to have leaked it, by the table of specification
       4.3.
     - Model tests
       ``test_single_strong_user_reports_only_its_own_preamble``, search
       testbench leakage cases
     - passes
   * - S2
     - After link loss the front end restarts and numbers its occasions
       from 0, which is older than the last closed number, so every
       occasion is discarded as late.
     - High
     - Link clock loss sets an ordering flag, and the next occasion is
       accepted whatever its number (specification 5.1 and 5.2).
     - Store testbench case ``ce1_restart``, top-level cases
       ``restart_zero`` and ``link_loss``
     - passes
   * - S3
     - In an occasion with fewer vectors than slices, the slices without
       a vector keep the partial profile of an earlier root, which the
       reducer adds in.
     - High
     - The reducer sums only the slices that hold at least one vector
       of the occasion (specification 3.5).
     - Top-level case ``idle_slices``, reducer and dispatcher testbenches
       with a 2 x 2 occasion
     - passes
   * - S4
     - A reset of one domain alone clears its own side of a crossing FIFO
       or toggle handshake, and the other side delivers a stale word or a
       phantom transfer.
     - High
     - A reset of either side clears both sides of every crossing FIFO
       and handshake (specification 9.1).
     - ``cdc_tests.sh`` and top-level cases ``reset_link`` to
       ``reset_ctrl``, ``reset_sram_capture`` (sram reset while an
       occasion is recorded, capture command in the first cycle after it)
       and ``reset_ctrl_mdio`` (ctrl reset, MDIO command right after it)
     - passes

3. Review of the Root Overlap
=============================

The overlap of consecutive roots on a slice (specification 2.3, 2.4 and
7.5 to 7.8) was reviewed before its RTL was written, by working the full
rate at both grades, an occasion change in the overlap, a commit, a link
loss and a core reset in the overlap, and occasions with 0 and 1 root
through the text and through a probe of the engine and lane RTL. The
processing and latency figures were recomputed and agree. The faults are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 14 7

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - O1
     - Two occasions with 0 roots take both configuration slots, which
       are freed only when the reducer starts an occasion's last root, so
       no occasion is taken again.
     - Medium
     - A 0-root occasion frees its slot in its release cycle.
     - Dispatcher testbench, three 0-root occasions then a 16 x 12 x 8
       occasion
     - passes
   * - O2
     - The full-size run measures processing from take to release, which
       comes about 908 cycles before the last root completes, so it reads
       short.
     - Low
     - Processing is measured to the last root's completion on every
       slice.
     - ``run_full.sh``, 47,193 cycles from ``occ_take`` at grade 8
     - passes
   * - O3
     - A start with 0 jobs in one bank while the slice drains the other
       is said to leave both done bits high.
     - Low
     - Such a start leaves both done bits unchanged.
     - Slice testbench run 7, 0-job start during a drain
     - passes
   * - O4
     - The cycle in which a bank's done bit rises is given as 5 and as 6
       cycles after the last sample.
     - Low
     - One statement, 5 cycles, as the RTL does.
     - Slice testbench asserts the cycle
     - passes
   * - O5
     - The 12-cycle restart of the next root is stated without its
       condition that the bank is free, and the take cycle of a new
       occasion is given two ways.
     - Low
     - The rule names the free bank, and the take is one cycle after the
       release.
     - Dispatcher testbench, 8 x 1 with 4 roots (576, 1,193 and 1,195
       cycles)
     - passes
   * - O6
     - The rule that the reducer never addresses a bank whose done bit
       is low fires in normal operation, because the reducer holds its
       last address.
     - Low
     - The rule applies while the reducer is busy.
     - Dispatcher testbench, reads of done banks while ``red_busy``
     - passes
   * - O7
     - At an occasion change the last root of occasion A is reduced after
       B is taken, so its profiles could carry B's tag to capture.
     - Low
     - The bank record keeps the tag of its root.
     - Dispatcher testbench, ``red_tag`` on every root across occasion
       changes; top-level ``capture_replay``
     - passes
   * - O8
     - Section 2.4 carried the old search figure and Section 6 the old
       processing time.
     - Low
     - Figures taken from the measured search and the overlap.
     - Full-size latency runs (``runs/latency.md``)
     - passes

4. Review of the Cross-Root Rule
================================

The cross-root rule (specification 4.5) was reviewed before its RTL was
written, with two users on one root and on two roots at 0, 6, 10 and
15 dB, a strong user whose own entry meets the leakage test or the cap,
K = 0, equal powers and the entry cap, using the bit-exact model. The
ripple bound, the default ratio and the near-far band were recomputed and
agree. The faults are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 14 7

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - X1
     - A strong user at +10 dB leaves 49 entries on other roots, the
       largest of which sets the reference of the user's own root and
       removes a real user 25 dB below it that has no entry elsewhere.
     - Medium
     - A root's maximum counts towards the reference only when it
       passes the rule against the other roots' maxima.
     - Model tests ``test_ghosts_do_not_remove_a_user_on_the_strong_root``
       and ``test_ghosts_with_noise_keep_the_weaker_user``, top-level case
       ``xroot_ghosts``
     - passes
   * - X2
     - Two users add their ripple on a third root, which then reaches
       0.151 of the strongest entry against the ratio 0.125.
     - Medium
     - The multi-user bound is stated with its rate.
     - Model tests ``test_two_users_on_two_roots_leave_a_ghost_above_k``
       and ``test_two_equal_users_rarely_leave_a_ghost``
     - passes, the
       limitation is stated in specification 4.5.5
   * - X3
     - The port tables kept the 188-bit configuration and the float-only
       entry, so it was not stated which ratio applies after a commit.
     - Medium
     - The occasion's copy carries the ratio, and the search passes the
       48-bit power.
     - Top-level case ``commit_ratio``
     - passes
   * - X4
     - At the worst root pair with C2 = 1.5 the default ratio leaves
       5.1 % false entries at -9 dB.
     - Medium
     - Defaults of C2 1.75, leakage margin 6 and K 0x2800 chosen from a
       sweep, so that false entries stay at or below 0.1 % for the default
       roots and for roots 1 and 132.
     - ``model/thresholds.py --check`` in the release target, 3,000
       occasions per point
     - passes, code of
       1d215a7
   * - X5
     - The noise derivation used the grid peak where the straddled peak
       applies.
     - Low
     - Limits corrected to C2 of 4.53 and 3.13.
     - Text
     - fixed
   * - X6
     - The symbol K named both a sample count and the ratio.
     - Low
     - One of them renamed.
     - Text
     - fixed
   * - X7
     - The entry memory for 128 entries with their 48-bit powers exceeds
       one block, and the pass that finds the references is missing from
       the latency table.
     - Low
     - Memory sized and the pass added to Section 2.4.
     - Report testbench with 128 entries (282 cycles measured)
     - passes

5. Capture Path Findings
========================

The faults below were found in the capture path and its tests after the
RTL was written. Each was shown by a failing case or a planted fault
before its fix, and the protocol models were extended to the same
sequences.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 14 7

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - C1
     - A frame of Y begins in the spare, X opens there, and the frame
       then opens Y in the same buffer. The first bins of the frame are
       in the slot of X, so the slot of a complete Y lacks them.
     - Medium
     - A frame that the occasion just opened in its buffer does not own
       is marked mixed, and an Open with such a frame in its buffer is
       flagged mixed (bit 43), answered as not recorded and leaves the
       pending slot (specification 11.6 and 11.6.1).
     - Store testbench cases ``frame across another open`` and ``spare
       run across a replacing open`` on its slot model, capture testbench
       mixed Open case, ``store_pipeline.m`` slot assertion
     - passes
   * - C2
     - An occasion dropped at its open with reason 4 takes no buffer but
       its Open takes the pending slot and restarts the spare run, so
       the next occasion in that buffer lacks the bins sent before it.
     - Medium
     - The Open of a reason-4 drop at open is flagged mixed as well.
     - Store testbench case ``spare run across a mismatched open``
     - passes
   * - C3
     - The capture testbench passes with the one-cycle stall after a
       slot table change removed, although the first spare Bin right
       after a recorded Open then takes the slot just recorded.
     - Low
     - Capture testbench case with a spare run right behind a recorded
       Open.
     - ``capture_mutants.py no_table_stall``, missed before and caught
       after
     - passes
   * - C4
     - No test asserts that an offered occasion stays unchanged until it
       is taken, which the dispatcher relies on.
     - Low
     - The store testbench compares every field of an offered occasion
       on each cycle until the take.
     - Store testbench, seen to fail with ``occ_time`` taken from the
       hand-over register
     - passes
   * - C5
     - Neither protocol model covered the spare Bins of the capture path
       or the store's spacing rule for frame-deciding words, so the split
       frame of C1 could not be found by a model.
     - Low
     - ``store_pipeline.m`` sends the Open and Bin messages from stage 5
       to a model of the pending and recording slots and sends no HDR1 or
       END word in the cycle after another. Without the mixed flag it
       fails within 43,604 states (case sp2 of specification 11.5.4).
     - ``protocol/run.sh`` on b0d710d, 3,281,021 states in 250 s on 3
       threads, no error
     - passes
   * - C6
     - ``ownership.m`` gave a replayed occasion its tag at the start,
       while the store gives it at the close, after the reason-7 drops
       of its fill.
     - Low
     - The model takes the replay tag at the close and keeps one tag
       free while the replay fills.
     - ``protocol/run.sh`` on b0d710d, 12,885,548 states in 288 s on 3
       threads, no error
     - passes

6. Closure and Interface Findings
=================================

The faults below were found in the routed runs, the interface budgets and
the flow while the grade-8 paths were closed. Each was shown by a report,
a failing case or a planted fault before its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 14 7

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - T1
     - With the SRAM clock forwarded in phase, the address can change at
       the SRAM 0.40 ns before the edge that must still take the previous
       one, so write hold fails by 0.899 ns at grade 8.
     - High
     - The clock leaves inverted (D0 = 0, D1 = 1 in
       ``capture_pins.v``), and read data are registered 15 ns after the
       SRAM edge (interface timing budget, Section 6).
     - SRAM model with the budget's delays and windows: in phase, corner
       2 flagged 4,740 window violations in ``reset_sram``; inverted, the
       CI cases pass at corner 0 and ``run_sram_corners.sh`` at corners 1
       and 2
     - passes
   * - T2
     - The core reset of every unit outside the slices came from one
       copy, which reached the reply FIFO's read side over 4.6 ns of route
       and failed the core clock.
     - Medium
     - One registered copy per core unit, all released on one edge
       (specification 9.1).
     - ``tools/check_reset_copies.py`` in ``synth_pack``, the four-state
       run's copy checks, run 16 of ``runs/pnr-grade8.md`` with no failing
       path from a copy
     - passes
   * - T3
     - The capture message FIFO's write decision was taken on the store's
       distributed RAM output through nine levels, and the readout FIFO's
       block RAM output reached ``eth_readout`` through eleven.
     - Medium
     - A register stage after every RAM output, a registered FIFO write,
       and ``cdc_fifo`` fetching ahead into an output queue.
     - ``runs/ooc-capture.md``, ``runs/ooc-eth.md``, run 16 with eth_tx
       met and no capture path failing, ``cdc_fifo`` proof
     - passes
   * - T4
     - A single reset copy flop held in its slice region stalled the
       placer's refinement on one seed, as the block RAMs without a region
       did in run 9.
     - Medium
     - Only the link's copy is held, in the link region with the rest of
       the link logic.
     - Release run on de39326, four seeds placed and routed with the
       floorplan of 818c126 (``runs/release-1.0.md``)
     - passes
   * - T5
     - ABC's ``&mfs`` aborted on the flattened top after the capture and
       reset changes, which Yosys reports only as a warning.
     - Medium
     - ``flow/synth.sh`` fails on any ABC abort and maps again without
       ``&mfs``, and fails if that aborts too.
     - Run 16 mapped through the fallback, ``synth_pack`` in CI
     - passes
   * - T6
     - The crossing check read endpoint arrivals, so the core path into
       the reply FIFO's read register hid the crossing.
     - Medium
     - Each crossing is timed from registers of its source clock only,
       with per-arc delays (specification 10.1).
     - ``cdc_delay_cases``; the core-path case cannot be built since
       ``cdc_fifo`` fetches ahead and is listed as a known failure
     - passes, one case listed
   * - T7
     - The dispatcher loaded every slice's job count with the start
       decision, a load enable routed 2.5 ns across the die (run 16).
     - Medium
     - The counts are loaded on every cycle, because the slices take them
       only with ``slice_start``.
     - Dispatcher testbench at E = 7 and 8 on 0a15b00, run 17 of
       ``runs/pnr-grade8.md`` with no failing job-count endpoint
     - passes

7. Review of the Capture Path Without Hold-Off
==============================================

The store used to hold link words off while the core to sram FIFO had
fewer than 256 free words. The profile bursts of small occasions kept it
there long enough to overflow the link FIFO. The capture path that
replaced the hold-off (specification Sections 2.6, 11.2 and 11.6) was
reviewed by working cases through its RTL and rules, and the faults below
were shown before their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 14 7

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - K1
     - A 6 x 1 occasion on eight roots, then an 8 x 2 occasion on one
       root 13 us later on all lanes at once. The profiles of the first
       held the FIFO below 256 free words, the link FIFO overflowed, the
       lanes cut 8 frames (CNT_CRC_ERRORS 8) and the second occasion was
       dropped with reason 6. The same happened at grade 7 and with
       recording enabled.
     - High
     - Capture never holds link words. Bins go first, profiles and
       builder words wait in a 512-word queue, a message that finds no
       room is dropped, and the occasion that lost it is not kept.
     - Top-level cases ``link_under_profiles``,
       ``link_under_profiles_capture``, ``link_under_profiles_grade7``
       and ``link_back_to_back``, which fail on 9a48f4b
     - passes
   * - K2
     - Spare Bins of an occasion are dropped, an occasion with a
       mismatched header then opens mixed with reason 4 and cleared the
       drop mark, and the first occasion opens unmixed and is recorded
       into a pending slot that lacks the dropped bins.
     - High
     - The mark is cleared only by an Open that takes a buffer.
     - Store testbench cases ``held spare run across a mismatched open``
       and ``held spare run, mismatch after a commit``, which fail with
       the mark cleared by every Open
     - passes
   * - K3
     - The profile reserve of 160 queue words covered a report of 64
       entries, but the builder holds 128. A 128-entry report chosen
       while profiles arrived at the 8-lane peak waited 1,289 cycles for
       the queue.
     - Medium
     - Profiles stop at 288 free queue words, above the 269 words of a
       128-entry report.
     - Capture testbench case of a 128-entry report beside profile
       bursts at the link peak, which fails with the reserve at 160
     - passes
   * - K4
     - While the sram side is in reset, ``capture_core`` took nothing,
       Bins stopped at 16 messages, and forty occasions with mismatched
       headers filled the store's 32-entry FIFO with Opens, which are
       never dropped, until it overflowed.
     - Low
     - During an sram reset ``capture_core`` takes and drops the store's
       messages and the queue's words and answers each Open as not
       recorded.
     - Capture testbench case of a long sram reset with 40 Opens, spare
       Bins, profiles and a report, which fails with the store's messages
       not taken during the reset
     - passes
   * - K6
     - With the fix of K4, while the sram side was still in reset and no
       Open waited, ``capture_core`` answered a not-recorded Status on
       every cycle from stale entries of its Open table, so Statuses left
       tag order and one recorded tag was answered again.
     - Medium
     - Nothing is answered while no Open waits.
     - Capture testbench checks of one Status per Open in Open order,
       which fail on e3d71b5's parent
     - passes
   * - K5
     - An sram reset that empties the FIFO of every spare Bin of an
       occasion's first frame, while its Open is still in the store,
       leaves no spare Bin after the reset, so the Open records into a
       fresh slot that lacks that frame. The window is about one lane word
       (10 core cycles). This predates the change.
     - Low
     - None yet. Setting the capture unit's lost-run flag at an sram
       reset would close it.
     - Reasoned from the RTL only
     - open

8. Findings After the Sign-off of e3d71b5
=========================================

The faults below were shown on the signed-off RTL of e3d71b5 by cases
run through its ports. Row L3 was found by reasoning while the fix of L2
was written, and L4 is a closure miss of that sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 14 7

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - L1
     - Recording enabled from power-up. Occasion 100 (S = 2, R = 1, tag
       0) closes, and occasion 101 opens about 9 us later while the
       profiles of 100 go to the SRAM. The Open of 101 writes slot 1's
       tag, but the profile word of tag 0 right behind it was compared
       with slot 1's old tag, also 0, so it matched slots 0 and 1 and
       was written into slot 1. Slot 0 was kept without that word. A
       Decide in that place would decide both slots.
     - High
     - The tag compare is registered in a stage of its own, and the
       allocated slot's bit of the two compares behind the Open is taken
       against the Open's tag.
     - Capture testbench cases of an Open among the profiles of a
       recording tag (old tag 0 from reset, of a freed slot and of a
       released slot), top-level cases ``capture_open_profiles`` (gaps
       of 8 and 9 us at grade 8, 9 and 11 us at grade 7) and
       ``capture_back_to_back``, all of which fail on e3d71b5
     - passes
   * - L2
     - Occasion 300 reported, then the staged set S = 1, R = 2 is
       committed 1 us after the HDR1 of occasion 301's first frame, whose
       header has S = 1, R = 2. The store decided at HDR1 against the old
       set not to write the frame, then opened 301 at its END against the
       new set, found the header agreeing and the bins missing, and
       dropped 301 with reason 5.
     - High
     - A frame that can open an occasion is written whatever the
       committed set, and its open is decided at its END (specification
       Section 5.1).
     - Store testbench cases ``commit in the opening frame`` and
       ``commit in four opening frames`` and top-level cases
       ``commit_first_frame`` and ``commit_first_frame_grade7``, which
       fail on e3d71b5, and the store cases' ``old set`` variants
     - passes
   * - L3
     - With the fix of L2, frames of two headers can write one vector of
       a buffer from two lanes at once, since the vector index uses each
       frame's own S. A frame of another header over a vector of an
       agreeing frame would leave mixed bins in an occasion that then
       completes.
     - Medium
     - One writer per vector. A frame that agrees with the filling copy
       or the committed set takes the vector and stops the other writer,
       and any other frame is not written (specification Section 5.1).
     - Store testbench cases ``one writer, agreeing frame first``,
       ``one writer, other frame first`` and ``one writer across a
       commit`` (the last fails on e3d71b5, the first two on copies of
       the fixed store with one half of the rule removed)
     - passes
   * - L4
     - In the sign-off of e3d71b5 the sram clock reached 79.2 MHz on the
       committed seed, on the path from stage A of ``capture_sram``
       through the 32 tag compares and the hit search, 7 levels with nets
       of up to 3.2 ns.
     - Medium
     - The tag compare is registered (as for L1), so the hit search starts
       from registers.
     - Sign-off of 0e09bef (``runs/signoff-0e09bef.md``), sram clock
       118.6, 132.4, 120.3 and 127.8 MHz on seeds 1 to 4
     - met
