# Root-Boundary Allowances of the Engine Slice

## 1. Setup

The allowances of specification Section 2.3 (67, 136 and 342 cycles) came
from a bench of commit 8f68344 that is not in the repository, and were
not simulated again after commit 14953b9 registered the engine's queue
push, which was expected to take one cycle off each of them.
`tb/unit/boundary_tb.v` now measures them on `engine_slice` with the real
lane, IDFT engine and accumulator. It starts a root of J jobs on an idle
slice in bank 0 and, a given number of cycles after `ready` rises, a root
of J jobs in bank 1. The gap is counted from the cycle in which the engine
takes the last product of the first root to the first cycle in which the
lane offers a product of the second. The period is kept when the first
job of the second root leaves the engine 208 cycles after the last job of
the first, and the testbench also asserts that the jobs within each root
leave 208 cycles apart and that a late start costs exactly one period
(416 cycles at the boundary). It sweeps the gap over a range and fails
unless the largest gap that keeps the period equals the figure it is
given, every gap below it keeps the period and every gap above it loses
one.

`tb/unit/boundary_run.sh` runs J = 1, 2, 8, 24 and 28, three side by
side under Icarus. The fast form, the CI check `boundary_tb`, runs the
gap below, at and above each figure in 25 s to 55 s. The full form runs
every gap from 12 cycles, the gap of the dispatcher, to 8 cycles beyond
each figure.

## 2. Results

The full sweep was run on commit 252bec3 with `JOBS=3 sh
tb/unit/boundary_run.sh full`, in 35 min of wall time, and all five
runs passed. Its results are given below.

| J  | Gaps run  | Period kept | One period lost | Largest gap kept | 8f68344 |
|----|-----------|-------------|-----------------|------------------|---------|
| 1  | 12 to 75  | 56          | 8               | 67               | 67      |
| 2  | 12 to 144 | 125         | 8               | 136              | 136     |
| 8  | 12 to 349 | 330         | 8               | 341              | 342     |
| 24 | 12 to 349 | 330         | 8               | 341              | 342     |
| 28 | 12 to 349 | 330         | 8               | 341              | 342     |

A start in the cycle after `ready` gives a gap of 10 cycles at every J,
so the dispatcher's start 2 cycles after `ready` gives the 12 cycles of
specification Section 2.3. The log of J = 8 ends as follows.

    J = 8: a start in the cycle after ready gives a gap of 10 cycles
    J = 8: gaps 12 to 349, 330 kept the period, 8 lost one, largest kept 341
    1021 passed, 0 failed

The registered queue push took one cycle off the allowance where the
lane runs two jobs ahead, at J = 8 and above, and left J = 1 and 2 as they
were. The dispatcher's largest gap, 42 cycles at a change of occasion,
stays below all of them.

## 3. Seen to Fail

With the figures of the script changed to 68 at J = 1, 135 at J = 2, 342
at J = 8 (the figure of 8f68344) and 340 at J = 24, each of the four fails
in the fast form, for example:

    J = 8: gaps 341 to 343, 1 kept the period, 2 lost one, largest kept 341
    FAIL largest gap that keeps the period differs from LIMIT
    J = 8: measured 341, expected 342

A figure one too low fails as well, because then no gap of the sweep
loses the period. A script that could not build the testbench, as in a
first version that split its source list over two lines, failed every J
with no summary line.

## 4. Not Covered

Only a first root started on an idle slice was run. Roots that follow
other roots back to back, as in an occasion, were not swept, and the top
level covers them only at the dispatcher's gaps of 12 and 15 + q cycles.
Reset in mid-sweep and the behavioural engine were not run.
