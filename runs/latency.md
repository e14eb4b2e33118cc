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

## 5. Worst-Case Runs on 252bec3

The runs of Sections 1 to 3 did not reach the worst case of the budget
(Section 4). `worst_latency` in `tools/top_checks/top_cases.py` now
writes one case per spacing that puts every condition of the budget that
the design can reach into one occasion, and `tb/top/run_full.sh` runs it
at both grades as before. Each run holds three occasions.

| Occasion | Size    | Content |
|----------|---------|---------|
| 1299     | 16 x 1  | Recorded and kept in SRAM slot 0, then recording off |
| 1300     | 16 x 12 | Eight roots, NCS = 17, one user at +10 dB per bin in each of the 64 windows, C2 = 1.5 |
| 1301     | 16 x 12 | The bins of 1300 one slot later, with a 256-word readout of slot 0 timed to its report |

NCS = 17 gives every root 8 windows, which is the most that root ordinal
7 can search (specification Section 4.2), so every root has 8
candidates, the occasion 64, and the last root the longest search that a
last root of eight can have. The case writer checks that the model's
report holds exactly the preambles 0 to 63, which is every user after
the leakage test and the cross-root rule, and the testbench compares
every profile sample, report, reply and readout word with the model.

The readout request of 1301 is timed by the testbench command
`request_before_report`. Occasion 1300 gives the time from the start of
its last root on slice 0 to its report being complete in the MAC's report
buffer (`report_valid` of `eth_mac_tx`), and a readout after 1299 gives
the time from a readout request to its frame on the pins. The request is
then sent so that the frame starts 300 ns before the report of 1301 is
ready. A readout frame of 256 words is the largest frame the board sends,
1,318 bytes and 1,330 with the gap. The grade-8 log at 30 kHz shows it.

    request 10: root start to report ready 65.528 us, request to readout frame 4.852 us, lead 300 ns
    search 23: root 7 on unit 1, 8 windows, 8 entries, 731 cycles
    readout 1 of slot 0, 256 words, ends at 2401244 ns
    report 2 at 2406052 ns: type 01 sequence 1301 reason 0 entries 64
    occasion 2: report ready at 2391.006 us, readout frame of 256 words on the wire from 2390.700 us to 2401.244 us, report starts 0.120 us after the frame ends
    latency: occasion 2, last root 7 searched in 731 cycles, 8 windows, 8 entries
    latency: occasion 2, report ready 0.306 us after a 256-word readout frame started, 10.238 us before it ended
    latency: occasion 2, last link character to report end 404.6 us, processing 47196 cycles (377.6 us)
    latency: worst 404.6 us against 500 us, met

`tools/top_checks/latency_check.py` fails a run unless, besides the limit
of one slot on every occasion, the reports of 1300 and 1301 carry 64
entries, each of their roots searched 8 windows and gave 8 entries, and
the report of 1301 became ready while a 256-word readout frame was on the
wire, within 1 us of its start. `tests/cases/latency/run_cases.py` (CI
check `latency_cases`) feeds it a good log and 13 damaged ones, and each
damaged one fails. On a real run, a lead of 5,000 ns in place of 300 ns
fails the check with the latency met:

    latency: occasion 2: report ready 5.002 us after the readout frame started, at most 1.0 wanted
    latency: worst 399.9 us against 500 us, worst case not reached

The four runs were made on commit 252bec3 with `JOBS=1 sh
tb/top/run_full.sh`, in 13 min of wall time with both builds, and all
four passed. The latency of 1301, behind the readout frame, is given
below with that of 1300, which had no frame ahead of its report.

| Run              | 1301, behind readout | 1300, no frame ahead | Limit  | Processing, cycles | Processing | Last root search |
|------------------|----------------------|----------------------|--------|--------------------|------------|------------------|
| Grade 8, 30 kHz  | 404.6 us             | 394.3 us             | 500 us | 47,196             | 377.6 us   | 731 cycles       |
| Grade 8, 15 kHz  | 404.6 us             | 394.3 us             | 1 ms   | 47,196             | 377.6 us   | 731 cycles       |
| Grade 7, 30 kHz  | 435.3 us             | 425.0 us             | 500 us | 40,537             | 405.4 us   | 731 cycles       |
| Grade 7, 15 kHz  | 435.3 us             | 425.0 us             | 1 ms   | 40,537             | 405.4 us   | 731 cycles       |

The report became ready 0.298 to 0.314 us after the readout frame started
and waited 10.23 to 10.25 us for its end, and the report frame of 64
entries is 586 bytes. The processing equals that of f45d045 in every run.
Occasion 1299 gave 58.2 us at grade 8 and 62.1 us at grade 7.

The comparison with the runs of f45d045 is given below.

| Figure                          | f45d045, grade 8 | 252bec3, grade 8 | f45d045, grade 7 | 252bec3, grade 7 |
|---------------------------------|------------------|------------------|------------------|------------------|
| Windows of the last root        | 0                | 8                | 0                | 8                |
| Entries per report              | 64               | 64               | 64               | 64               |
| Frame ahead of the report       | none             | 256-word readout | none             | 256-word readout |
| Latency, worst occasion         | 393.0 us         | 404.6 us         | 423.4 us         | 435.3 us         |
| Beyond the processing           | 15.4 us          | 27.0 us          | 18.0 us          | 29.9 us          |
| Budget beyond the processing    | 56.4 us          | 56.4 us          | 64.9 us          | 64.9 us          |

The longer last-root search adds 1.3 us and 1.6 us (1300 against
f45d045), and the readout frame a further 10.3 us. The margin against
500 us is 95.4 us at grade 8 and 64.7 us at grade 7.

Three items of the budget are not reached because the design cannot
reach them. The search gives one peak per window, so a report carries at
most 64 entries rather than the 128 of the budget (known issue 5 of the
README). The largest frame on the wire is 1,330 bytes rather than 1,538.
The last of eight roots searches at most 8 windows, 731 cycles here
against the 3,000 of the budget. A longer search on the last root needs
fewer roots, and each root left out at full size removes 5,824 cycles at
grade 8 and 4,992 at grade 7 of processing, more than the longest search
of 2,479 cycles. Occasions faster than one per slot, hold timing and the
routed design were not part of these runs, and only Verilator was used.
