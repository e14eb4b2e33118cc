# Netlist Smoke Run in Verilator

## 1. Setup

The smoke case of `tb/top/prach_top_tb.sv` (three register requests, one
occasion and its report, plan from `tools/top_checks/top_cases.py smoke`)
was run on the grade-8 netlist of commit 5d71103 by
`tb/top/run_netlist.sh`. The script takes `build/synth8/prach_top.json`
from `make synth GRADE=8`, writes it back to Verilog with Yosys 0.69 and
builds it with Verilator 5.046 and four compile jobs. The machine is the
shared 15-core one, which carried a load of about 25 from other work
during these runs.

## 2. Results

The run on 5d71103 is summarized below.

| Item | Figure |
|---|---|
| Synthesis, `make synth GRADE=8` | 2 min 57 s |
| Netlist written from the JSON, Verilator and C++ build | 794 s (13 min 14 s) |
| Run | 351 s (5 min 51 s) |
| Simulated time | 1,138.6 us |
| Cases | smoke_netlist, 4 passed, 0 failed (three replies, one report) |

The lines of the run are these:

```
reply 0 at 160980 ns
reply 1 at 169052 ns
report 0 at 1112876 ns: type 01 sequence 1100 reason 0 entries 1
reply 2 at 1118612 ns
case smoke_netlist: PASS, 1 reports, 3 replies, 0 readouts, 0 profile samples, 1138.6 us simulated
build 794 s, run 351 s
4 passed, 0 failed
```

The script was run again at commit c235b89 of this branch on the same
netlist, after a comment change in `sim/ecp5/io_buffers.v` had made the
build stale. It passed again (4 passed) with 605 s of build and 299 s of
run, 15 min 3 s in all.

The same plan was run on the RTL in Verilator (`tb/top/build_tb.sh`, same
worktree) for comparison. Every event falls at the same time, so the
netlist matches the RTL cycle for cycle at the pins over this case. The
RTL run also checks the 384 profile samples, which the netlist does not
expose (5 passed).

| Event | RTL | Netlist |
|---|---|---|
| Reply 0 | 160,980 ns | 160,980 ns |
| Reply 1 | 169,052 ns | 169,052 ns |
| Lanes aligned | 1,076,368 ns | 1,076,368 ns |
| Report 0 | 1,112,876 ns | 1,112,876 ns |
| Reply 2 | 1,118,612 ns | 1,118,612 ns |

The table below compares the run with the last Icarus run of the test,
on the netlist of 9a5c0aa (README, known issue 11).

| Item | Icarus, 9a5c0aa | Verilator, 5d71103 |
|---|---|---|
| Build | 47 min | 13 min 14 s |
| Run | about 1 h 45 min | 5 min 51 s |
| Simulated time | 263.2 us | 1,138.6 us |
| Result | 4 passed | 4 passed |

Icarus aligns the lanes earlier than Verilator, on the RTL as on the
netlist, so its run ends sooner in simulated time. The reason was not
investigated. Verilator needs the full lane training of about 1.1 ms.

## 3. Cause and Fix

Verilator stopped on every `sram_dq` pad with
`Unsupported: tristate in top-level IO: 'T'`. The netlist keeps one
`TRELLIS_IO` cell per `BB` of the RTL, and the Yosys model of that cell
computes its enable with `T === 1'bz`. A comparison with z makes Verilator
treat T as a tristate net, which it cannot carry up to a pad. The project
now supplies `TRELLIS_IO` in `sim/ecp5/io_buffers.v`, where T is compared
with 1 only, and the run script copies the Yosys `common_sim.vh` into its
build folder without that module. `NO_INCLUDES` keeps out the library's
Diamond flip-flops and pad buffers, so the project's `IB`, `OB`, `OBZ` and
`BB` models no longer clash with them.

The first builds compiled the C++ at Verilator's default `-Os`, which
took most of the time. The C++ is now compiled at `-O1`, one file at a
time. The builds tried are listed below, with compile figures from the
make step alone.

| C++ options | Jobs | Compile wall time | Compile processor time | Run |
|---|---|---|---|---|
| `-Os`, four grouped files | 4 | 33.6 min | about 57 min | 302 s (214 s processor) |
| `-Os`, one file at a time | 2 | 37.9 min | about 56 min | not run |
| `-O0`, one file at a time | 2 | 4.7 min | 5.1 min | 1,051 s |
| `-O1`, one file at a time | 4 | 5.1 min | 13.3 min | 272 s |

The Verilator conversion itself takes about 5 minutes on one core before
the compile starts.

## 4. Failure Checks

A faulty netlist was made by `tools/plant_netlist_fault.py`, which inverted
the truth table of the LUT4 that feeds `eth.u_mac_tx.tx_data[0]` in a copy
of the JSON of 5d71103 (INIT 0011111100001100 to 1100000011110011).
`tb/top/check_netlist_fault.sh` ran the smoke test on it.

The faulty netlist failed, and the check passed. The build took 680 s
and the run 113 s, because the plan stops at its first time-out. The
lines of the run are these:

```
FAIL smoke_netlist at 160980 ns: bad preamble or SFD
FAIL smoke_netlist at 351196 ns: time-out waiting for reply 0
FAIL smoke_netlist at 351196 ns: 0 replies, 3 expected
FAIL smoke_netlist at 351196 ns: 0 reports, 1 expected
case smoke_netlist: FAIL, 0 reports, 0 replies, 0 readouts, 0 profile samples, 351.2 us simulated
0 passed, 1 failed
PASS the faulty netlist fails the smoke case
1 passed, 0 failed
```

A second fault was planted in the core with
`--flop "core.build.power[20]"`, which inverted the LUT4 that feeds that
bit of the report builder's entry power (INIT 1110101011000000 to
0001010100111111). The replies stayed correct and the report was caught
at its byte 75. The build took 662 s and the run 307 s.

```
FAIL smoke_netlist at 1112876 ns: report 0 differs at byte 75 (82 bytes, 82 expected), got type 01 sequence 1100 reason 0, byte 89 expected 8d
case smoke_netlist: FAIL, 1 reports, 3 replies, 0 readouts, 0 profile samples, 1138.6 us simulated
0 passed, 1 failed
PASS the faulty netlist fails the smoke case
1 passed, 0 failed
```

The script also fails, with `0 passed, 1 failed` as its last line, when
the synthesis folder holds no `prach_top.json`, when the JSON is cut short
(Yosys cannot read it), when a cell model is missing (`sim/ecp5/dp16kd.v`
moved away, Verilator reports `Cannot find file containing module:
'DP16KD'`) and when the run passes `NETLIST_TIMEOUT` (20 s tried). Each of
these was run once on 5d71103.

## 5. Not Checked

With the pad model added to `sim/ecp5/io_buffers.v`, the 41 top-level CI
cases on the RTL (`tb/top/run_ci.sh`, 41 passed), `link_primitives_tb`
(34 passed), `flow/lint.sh` and the lint shell check were run again in
the same worktree. `flow/release.sh` was not run with the new script.

The smoke case does not reach the SRAM capture path, so the `TRELLIS_IO`
pads are driven only by their unit checks in
`tb/unit/link_primitives_tb.v`. The profile samples are not compared on
the netlist. The Icarus run was not repeated with the new pad model, and
grade 7 was not run.
