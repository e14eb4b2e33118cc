# Full-Size Latency Runs

## 1. Setup

Each run plays two 16 x 12 occasions on eight roots through the pins of
`prach_top` in the Verilator testbench, one slot apart, and checks every
profile and both reports bit for bit against the model. The case is the
setting with the most entries: NCS = 2 gives root 0 its 64 windows, a
user in each of them at 10 dB SNR and C2 = 1.5 gives 64 entries per
report, and roots 1 to 7 search no window. The cases are written by
`worst_latency` in `tools/top_checks/top_cases.py` (`latency_30khz` and
`latency_15khz`) and run at both grades with

    sh tb/top/run_full.sh

which builds `build/toptb/obj8` and `build/toptb/obj7` with
`tb/top/build_tb.sh ... -GGRADE=8` and `-GGRADE=7`, runs the four
combinations side by side and fails when a run fails or a latency exceeds
one slot (`tools/top_checks/latency_check.py`). The runs below were made
on commit f45d045, in 2 min 50 s of wall time for the builds and the four
runs together. Section 3 compares them with the runs of commit 4d75861.

The latency runs from the end of the last character of the occasion's
last frame on the link pins to the last byte of its report frame on the
RGMII pins. The processing runs from `occ_take` to the cycle in which the
occasion's last root is complete on every slice, and the formula of
specification Section 2.3 counts 2 cycles more, from `occ_valid`.

## 2. Results

Both occasions of every run gave the same figures.

| Run              | Latency   | Limit  | Processing, cycles | Processing | Root starts |
|------------------|-----------|--------|--------------------|------------|-------------|
| Grade 8, 30 kHz  | 393.0 us  | 500 us | 47,196             | 377.6 us   | 46.59 us    |
| Grade 8, 15 kHz  | 393.0 us  | 1 ms   | 47,196             | 377.6 us   | 46.59 us    |
| Grade 7, 30 kHz  | 423.4 us  | 500 us | 40,537             | 405.4 us   | 49.92 us    |
| Grade 7, 15 kHz  | 423.4 us  | 1 ms   | 40,537             | 405.4 us   | 49.92 us    |

The grade-8 log of the 30 kHz run ends as follows.

    occasion 0: last bin to report start 388.0 us
    occasion 1: last bin to report start 388.0 us
    case latency_30khz_grade8: PASS, 2 reports, 3 replies, 0 readouts, 3072 profile samples, 2290.6 us simulated
    latency: occasion 0, last link character to report end 393.0 us, processing 47196 cycles (377.6 us)
    latency: occasion 1, last link character to report end 393.0 us, processing 47196 cycles (377.6 us)
    latency: worst 393.0 us against 500 us, met

The processing is one cycle above `4 + q + 208 * 8 J + 574` at both
grades (47,198 and 40,539 from `occ_valid`), because the dispatcher sees
the slices' `done` through a register. On commit 4d75861 the slice
latency was 572 cycles and the runs gave 391.6 us and 421.7 us, 47,193
and 40,534 cycles from `occ_take`. Roots start `208 J` cycles
apart (5,824 and 4,992), and slice 0 takes a job every 1.664 us at grade
8, so the engine runs without a gap across every root boundary.

## 3. Before and After

The previous full-size run (`full_size`, NCS = 13, three users) was made
on commit 8f68344 with the roots run one after another.

| Figure                          | 8f68344, grade 8 | 4d75861, grade 8 | 8f68344, grade 7 | 4d75861, grade 7 |
|---------------------------------|------------------|------------------|------------------|------------------|
| Root starts                     | 51.18 us         | 46.59 us         | 55.66 us         | 49.92 us         |
| Processing                      | 409.7 us         | 377.5 us         | 445.5 us         | 405.3 us         |
| Latency                         | 415.3 us         | 391.6 us         | 452.4 us         | 421.7 us         |

The 8f68344 processing ran from `occ_take` to `occ_release`, which then
came with the completion of the last root, and its latency from
`occ_valid` to the first byte of the report. That latency leaves out the
link transit and the report frame, which together took 4.8 us for the
64-entry report here and less for the short reports of `full_size`. The
cases differ, so only the processing and the root starts compare
directly. The processing falls by 32.2 us and 40.2 us because the
overlap removes the engine latency of 572 cycles and the 2-cycle restart
at seven root boundaries.

## 4. Not Covered

These runs do not reach the worst case of the budget in specification
Section 2.4. The last root has no window at NCS = 2, so its search is
short, while the budget allows 3,000 cycles. The reports carry 64 entries
against the 128 of the budget, and no other frame was on the wire when a
report started. Beyond the processing the runs took 14.1 us and 16.4 us,
against 56.4 us and 64.9 us in the budget. Occasions sent back to back,
faster than one per slot, were not run. Only Verilator was used, and
hold timing and the routed design are not part of these runs.
