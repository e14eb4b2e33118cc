# Formal proof of cdc_fifo

## Fetch-ahead FIFO, proof by induction

Commit 5c44b25 gave `cdc_fifo` a fetch pointer that runs up to four words
ahead of the read pointer, a four-word output queue behind the memory and
a registered full flag. PDR on the port properties alone then needs many
more frames and is slow against the CI limit of 600 s. A run of the
cfe631f script with the limit raised to 3,000 s, at load averages from
about 14 to 44, gave the figures below. Both were proved, so the port
properties hold at these sizes by a proof that uses no invariant.

| Job on cfe631f | Result | Time |
|---|---|---|
| proof_w2_a2, PDR, port properties | proved | 339 s |
| proof_w3_a3, PDR, port properties | proved | 1,573 s |

Commit 19fb718 proves the port properties together with invariants of the
FIFO state by k-induction with yices at depth 1, so every invariant holds
in the step after any step where all of them hold. The invariants sit in
`formal/cdc_fifo_formal.sv` under `INVARIANTS`. The harness reads the FIFO
through undriven `fifo_` wires, which the run script connects to the
flattened design with `connect -set` after `memory_map`. A name that the
FIFO no longer has stops yosys, so the job ends in ERROR. Every wire is
kept before `prep`, because otherwise a planted fault that leaves a
register unused removes a probed name. The invariant groups are listed
below.

| Group | Invariants |
|---|---|
| Pointer codes | successor registers equal the pointer plus one, and each Gray register is the code of its pointer (`wr_code`, `fetch_code`, `rd_code`) |
| Scoreboard | accepted writes and reads equal the write and read pointers (`wr_count`, `rd_count`) |
| Pointer order | fetch, synchronized, sampled and write pointer in order behind at most `2^ADDR_BITS` words in the read domain, and the same for the read pointer in the write domain, with room left whenever full is low (`read_order`, `write_order`, `room_left`) |
| Synchronizer models | the input seen one step earlier is the pointer or its predecessor, and while the latest step of the input is still open at the next edge it came from the predecessor, which the first flop holds at most (`wr_gray_past`, `rd_gray_past`, `wr_gray_late`, `rd_gray_late`, `wr_gray_open_step`, `rd_gray_open_step`) |
| Resets | no reset chain holds a lone 1 in its first flop, and while the read side is in reset the write pointer is 0 and `rd_alive` and its synchronizer are low (`reset_chains`, `rd_reset`, `rd_reset_unseen`) |
| Output queue | `held` equals the fetch pointer less the read pointer and the words in the read register, fetch register, head and spares, at most four, with the spare ring consistent and no spare word behind an empty head (`queue_count`, `queue_ring`, `queue_head`) |
| Data | every queued word and the tracked word equal their memory entries (`head_word`, `spare_0` to `spare_2`, `fetched_word`, `read_word`, `tracked_held`) |

The CI entry points of 55a1223 gave the figures below, three jobs side by
side at a load average of about 18. The cover job of each size reaches
`full_reached` (exactly `2^ADDR_BITS` words held), which together with the
proof of no overflow shows that the FIFO holds exactly its stated depth.
The release part (`formal/run_cdc_fifo.py release`, run by
`flow/release.sh`) is from bcaccba at a load average of 31 to 44.

| Job | Size | Result | Time |
|---|---|---|---|
| cover_w2_a2 | WIDTH 2, ADDR_BITS 2 | every cover reached, `full_reached` in step 9 | 3.5 s |
| cover_w3_a3 | WIDTH 3, ADDR_BITS 3 | every cover reached, `full_reached` in step 13 | 4.0 s |
| cover_w3_a4 | WIDTH 3, ADDR_BITS 4 | every cover reached, `full_reached` in step 21 | 4.5 s |
| proof_w2_a2 | WIDTH 2, ADDR_BITS 2 | proved | 6.0 s |
| proof_w3_a3 | WIDTH 3, ADDR_BITS 3 | proved | 18.0 s |
| proof_w3_a4 | WIDTH 3, ADDR_BITS 4 | proved | 43.0 s |
| ports_w2_a2 (release) | WIDTH 2, ADDR_BITS 2 | proved by PDR without invariants | 396.2 s |
| proof_w4_a5 (release) | WIDTH 4, ADDR_BITS 5 | proved | 310.6 s |

`cdc_fifo_proof` took 49.2 s and `cdc_fifo_faults` 9.4 s.

Each fault is now run twice, by PDR on the port properties alone and in a
bounded run of 30 steps with the invariants. The results on 55a1223 are
given below. The PDR run of binary_crossing failed at `underflow` on
db5691c, so the first property hit varies between runs.

| Fault | PDR, port properties | Bounded, with invariants |
|---|---|---|
| binary_crossing | fails at `bounded` (words held above the depth) | fails at `wr_gray_late` |
| full_msb_only | fails at `overflow` | fails at `overflow` |
| read_reset_alone | fails at `reset_read` | fails at `fetch_code` |

The read side of the current FIFO keeps no binary read pointer, only
`rd_bin_inc`. The binary_crossing fault of cfe631f replaced `rd_gray` by
`rd_bin`, which yosys took as an implicit one-bit wire with no driver, so
the read side of that fault sent no binary pointer at all. The fault now
sends `rd_bin_inc - 1'b1`, and the library is read with `-noautowire`,
under which the old replacement stops yosys with "Identifier `\rd_bin'
is implicitly declared".

The proof check was seen to fail on two bad inputs, on 19fb718. With
`fifo_held <= 4` changed to `fifo_held <= 3` in `queue_count`, all three
proofs ended UNKNOWN (induction failed). With an extra probe
`fifo_spare_full`, which the FIFO lacks, all three ended in ERROR
("Failed to parse set rhs expression `\dut.spare_full'").

## Earlier FIFO of 5d71103

`formal/run_cdc_fifo.py` proved the port properties of specification
Section 10.2 for `rtl/cdc/cdc_fifo.v` of commit 5d71103 with `abc pdr`,
and each planted fault broke them. The figures below are from the runs on commit 6756178, three jobs side by side on a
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

The invariants describe the present FIFO only, and a change of its
registers needs them revised, which the proof reports as UNKNOWN or
ERROR. The proof does not show that a word is eventually read, and it
does not cover a synchronizer whose first flop stays metastable for more
than one destination cycle. It covers `cdc_fifo` only, not
`cdc_handshake`, `cdc_gray` or `stream_stage`, and only the sizes above.
The `full_reached` cover runs at WIDTH 2, ADDR_BITS 2 only.
