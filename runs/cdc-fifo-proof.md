# Formal proof of cdc_fifo

## Result

`formal/run_cdc_fifo.py` proves the port properties of specification
Section 10.2 for `rtl/cdc/cdc_fifo.v` of commit 5d71103 (unchanged on this
branch) with `abc pdr`, and each planted fault breaks them. The figures
below are from the runs on commit 6756178, three jobs side by side on a
loaded machine.

| Job | Size | Result | Time |
|---|---|---|---|
| proof_w2_a2 | WIDTH 2, ADDR_BITS 2 | proved | 26.6 s |
| proof_w3_a3 | WIDTH 3, ADDR_BITS 3 | proved | 112 to 134 s |
| cover_w2_a2 | WIDTH 2, ADDR_BITS 2 | full FIFO, a tracked word read, a word read after a reset of each side alone | 2.5 to 3.0 s |
| fault_binary_crossing | WIDTH 2, ADDR_BITS 2 | fails (no underflow, or words held above the depth) | 3.5 to 4.0 s |
| fault_full_msb_only | WIDTH 2, ADDR_BITS 2 | fails (no overflow) | 2.5 to 3.5 s |
| fault_read_reset_alone | WIDTH 2, ADDR_BITS 2 | fails (valid low in reset) | 2.0 to 3.0 s |

A WIDTH 2, ADDR_BITS 3 proof of the same FIFO took 75.9 s. The CI run of
commit 4a10f4a with three jobs passed all 31 checks, `cdc_fifo_proof` in
121.4 s and `cdc_fifo_faults` in 4.9 s.

## Model

Each flop clocked by `wr_clk` or `rd_clk` is mapped by `formal/clock_ticks.v`
to a flop of the global clock that loads only in the steps where its clock
input is high, and an asynchronous reset clears its output in the step it
rises. The clocks, resets and inputs are free in every step. The first
model used SymbiYosys `multiclock on` instead, where every flop also keeps
its sampled clock and data, and the WIDTH 2, ADDR_BITS 2 proof took 474 s
against 22 s with the clock enables.

`formal/cdc_sync_arrival.v` replaces `cdc_sync` by the real module, renamed,
behind a model of the crossing path. A bit of `d` that changed after the
last destination edge reaches the first flop as either value at the next
edge. Without it the proof would hold for a FIFO whose pointer crosses in
any code, because the flops would sample every pointer whole.

A reset release that the first flop of a reset synchronizer misses by one
edge is the same as that edge coming just before the release, which the
free clocks include, because every other flop of that side is still held
in reset then.

The scoreboard counts the accepted writes and reads since the last reset of
either side and follows one freely chosen word from its write to its read,
so the data property covers every word.

## Binary pointers with binary compares

The binary_crossing fault sends the binary pointers into synchronizers whose
compares expect Gray code, so it fails as a logic error. A FIFO that sends
binary pointers and compares them as binary on both sides (both Gray
encodings removed and full taken as the top bit inverted) was proved in
23.0 s. A sampled pointer is then a mix of two neighbouring values for one
cycle, and since `cdc_fifo` compares pointers only for equality and each
side moves its pointer by at most one per cycle, the mix never lets a side
act on a word that is not there. The proof therefore does not show what the
Gray code adds, which is that every sampled pointer is one that the other
side really had.

## An output register stage

A copy of `cdc_fifo` with today's FIFO followed by `stream_stage` inside it,
the same ports and a reset synchronizer of its own, holds two words more
than the depth. At WIDTH 2, ADDR_BITS 2 it fails on the overflow property
alone, and with `EXTRA_WORDS` set to 2 in the run script it is proved in
146 s. At WIDTH 3, ADDR_BITS 3 and at WIDTH 2, ADDR_BITS 3, both with
`EXTRA_WORDS` 2, it was not decided within the 600 s limit, which the
check counts as a failure. A stage of that kind would therefore need the
larger proof moved out of CI with a longer limit, or a faster model.

## Not checked

The proof does not show that a word is eventually read, and it does not
cover a synchronizer whose first flop stays metastable for more than one
destination cycle. It
covers `cdc_fifo` only, not `cdc_handshake`, `cdc_gray` or
`stream_stage`, and only the sizes above.
