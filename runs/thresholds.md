# Threshold Defaults: False Entries and Detection

## 1. Setup

The defaults of C1, C2, the leakage margin and K were chosen from the
figures of `model/thresholds.py`. It draws 16 x 12 occasions with the
generator, sums their root profiles once per occasion with `vectorized.py`
(bit-exact with `fixed.py` and the RTL) and then applies the search of
Sections 4.1 to 4.5 of the specification at every setting of a grid, so
one draw serves all settings. Roots without a searched window (root 135 at
NCS = 13) are not summed, because they can give no entry. Model test
`test_tally_equals_fixed_search` compares the tallies with the fixed-point
search at 36 settings on 2 x 1 occasions.

The conditions are those of `runs/model-figures.md`: complex white noise of
1,024 counts rms per bin, one user with unit gain and a random phase per
stream, a preamble index uniform over the searched preambles, a delay
uniform from 0 to NCS - 2 bins, NCS = 13, 15 kHz spacing and uplink
numerology 0. A detection is an entry with the transmitted index and a TA
within one step. A false entry is any other entry, own root included, and
the transmitted index with a TA off by more than one step counts as one.
The cases are listed below.

| Case         | Roots                          | Points                            |
|--------------|--------------------------------|-----------------------------------|
| Noise alone  | Default 8, and 1 and 132       | 1 each                            |
| One user     | Default 8                      | -14 to +10 dB per bin, 1 dB steps |
| One user     | 1 and 132 (q = 21, worst pair) | -14 to +10 dB per bin, 1 dB steps |
| Detection    | Default 8                      | -25 to -15 dB per bin             |

The target is a false entry in at most 0.1 % of occasions at every point
of the first three rows. A point meets it when the one-sided 95 %
Clopper-Pearson upper limit of its rate is at or below 0.1 %, which for no
false entry needs 2,995 occasions (2,996 by the approximation
-ln(0.05) / 0.001) and for one
needs 4,742. The limit holds per point, not jointly over the 52 points.

## 2. Sweep

The sweep used the command below, at 600 occasions per target point and
400 per detection point, on a machine with a load average of 24 to 29 on
15 cores.

    python3 model/thresholds.py --workers 7 --seed 20260 --count 600 --detection-count 400   # commit 9544019, 1,708 s

The grid holds C1 of 2.0, 3.0 and 4.0, C2 from 1.5 to 2.25 in steps of
1/8 (and 2.25), margins of 3.2, 4, 5, 6 and 8 and K of 0x2000, 0x2800,
0x3000, 0x3400 and 0x4000. The occasions with a false entry, summed over
the points of each case, are given below for selected settings at
C1 = 2.0.

| C2    | Margin | K      | Noise | Default roots | Roots 1 and 132 | 99 % detection |
|-------|--------|--------|-------|---------------|-----------------|----------------|
| 1.500 | 3.2    | 0x2000 | 0     | 66            | 133             | -21.4 dB       |
| 1.500 | 8      | 0x3400 | 0     | 0             | 0               | -21.4 dB       |
| 1.625 | 5      | 0x2800 | 0     | 0             | 0               | -20.6 dB       |
| 1.625 | 6      | 0x2800 | 0     | 0             | 0               | -20.6 dB       |
| 1.750 | 3.2    | 0x2000 | 0     | 8             | 6               | -20.0 dB       |
| 1.750 | 5      | 0x2000 | 0     | 0             | 2               | -20.0 dB       |
| 1.750 | 4      | 0x2800 | 0     | 0             | 2               | -20.0 dB       |
| 1.750 | 5      | 0x2800 | 0     | 0             | 0               | -20.0 dB       |
| 1.750 | 6      | 0x2000 | 0     | 0             | 2               | -20.0 dB       |
| 1.750 | 6      | 0x2800 | 0     | 0             | 0               | -20.0 dB       |
| 1.875 | 4      | 0x2000 | 0     | 0             | 0               | -19.2 dB       |
| 2.000 | 3.2    | 0x2000 | 0     | 0             | 0               | -19.0 dB       |

At the previous defaults (first row) the default roots gave false entries
from -11 to +9 dB per bin, most of them from -6 to -3 dB and from 0 to
+2 dB, at most 14 of 600 at +2 dB. `runs/cross-root.md` found no entry on
another root for these roots at K = 0x2000, so they lie on the user's own
root. Roots 1 and 132 gave the most from -12 to -8 dB, 29 of 600 at -9 dB,
where that record found entries on the other root. The margin was the
lever for the first group: at C2 = 1.5 and K = 0x2000, a margin of 6 left
the default roots 1 entry at -11 dB. K was the lever for the second: at
C2 = 1.75 and margin 6, K = 0x2000 left 2 entries at -8 dB for roots 1 and
132 and K = 0x2800 none. C1 of 3.0 or 4.0 took more sidelobe samples into
the floor and lowered some counts of settings that failed anyway, but
cleared no further setting.

C2 = 1.75, margin 6 and K = 0x2800 were chosen, with C1 kept at 2.0. Every
neighbour of this setting in the grid was also clean except K = 0x2000.
C2 = 1.625 was clean as well, but 1.5 at the same margin and K = 0x3000 was
not (1 entry each at -12, -11 and +2 dB for roots 1 and 132), so 1.75 keeps
one step from a failing setting. C2 = 1.5 was clean only at margin 8 with
K of 0x3400 or more, next to settings with 1 or 2 entries, and K = 0x3400
starts to remove users on other roots 4.9 dB below the strongest.

## 3. Detection Cost

The detection rates of a separate run at 2,000 occasions per detection
point, default roots, are given below. It draws afresh with its own seed
and 1 occasion per target point, which it needs only to run.

    python3 model/thresholds.py --workers 7 --seed 20262 --count 1 --detection-count 2000   # commit 093c339, 712 s

| SNR per bin | C2 1.5, margin 3.2, K 0x2000 | C2 1.75, margin 6, K 0x2800 | C2 1.625 | C2 2.0 |
|-------------|------------------------------|-----------------------------|----------|--------|
| -24 dB      | 0.4265                       | 0.0080                      | 0.1025   | 0.0000 |
| -23 dB      | 0.7890                       | 0.1255                      | 0.4310   | 0.0010 |
| -22 dB      | 0.9705                       | 0.5355                      | 0.8210   | 0.0415 |
| -21 dB      | 0.9995                       | 0.8695                      | 0.9795   | 0.3910 |
| -20 dB      | 1.0000                       | 0.9965                      | 1.0000   | 0.8090 |
| -19 dB      | 1.0000                       | 1.0000                      | 1.0000   | 0.9875 |

The 99 % point, interpolated between the 1 dB steps, moves from -21.3 dB
to -20.1 dB, a cost of 1.3 dB (1.4 dB in the sweep at 400 occasions per
point). C2 = 1.625 would have cost 0.8 dB and 2.0 2.5 dB. The cost follows
from C2 alone, because the margin and K changed no detection at any
setting of either grid. The earlier run of `runs/model-figures.md` gave
-21.4 dB for C2 = 1.5 at 1,000 occasions per point.

The margin and K also cost weaker users that the single-user target does
not see. A weaker preamble of the same root is dropped below 6 e(d - 0.5)
of a stronger one (Section 4.3 of the specification), and one on another
root is always kept up to 6.1 dB and always removed from 10.1 dB below the
strongest entry of the other roots, against 7.0 and 11.0 dB at K = 0x2000.
In `runs/cross-root.md` the weaker of two users 6 dB apart at 16 x 12 was
detected in every occasion at K = 0x2800, and at 2 x 1 in 98.2 % of them.

## 4. Release Check

`model/thresholds.py --check` draws the three target cases at 3,000
occasions per point, applies the defaults of the model and fails when a
point is missing, its upper limit exceeds 0.1 % or fewer than 99 % of its
users are detected. The previous defaults ride along in its grid, so the
same draw gives both. `flow/release.sh` runs it as below.

    python3 model/thresholds.py --check --workers 6 --output build/model/thresholds_check.json   # code of 1d215a7, 4,865 s

The run printed commit 9b91066, the head when it ended, because the
commit was read at the end (fixed since). The model and the defaults it
ran were those of 1d215a7. It took 81 minutes on the shared machine, with
a load average of 23 to 29 on 15 cores, where each worker had about 38 %
of a core (11.4 min of CPU in its first 30 min). It used the seed of the
sweep, so the first 600 occasions of its noise point with the default roots
repeat those of the sweep, and every other point was drawn from other
random numbers. The run ended as below.

    user, roots 1 and 132, 10 dB: 0 false in 3000, bound 0.000998 against 0.0010, detected 3000: PASS
    C1 2.000, C2 1.750, margin 6, K 0x2800: 0 points failed, PASS

Every one of the 52 points gave no false entry in 3,000 occasions, an upper
limit of 0.0998 %, and every user from -14 to +10 dB was detected. The
occasions with a false entry at the previous and the new defaults, from
the same draw, are given below (3,000 per point).

| SNR per bin | Default roots, previous | Default roots, new | Roots 1 and 132, previous | Roots 1 and 132, new |
|-------------|-------------------------|--------------------|---------------------------|----------------------|
| Noise alone | 0                       | 0                  | 0                         | 0                    |
| -14 dB      | 0                       | 0                  | 0                         | 0                    |
| -13 dB      | 0                       | 0                  | 0                         | 0                    |
| -12 dB      | 0                       | 0                  | 2                         | 0                    |
| -11 dB      | 0                       | 0                  | 9                         | 0                    |
| -10 dB      | 4                       | 0                  | 63                        | 0                    |
| -9 dB       | 2                       | 0                  | 189                       | 0                    |
| -8 dB       | 4                       | 0                  | 30                        | 0                    |
| -7 dB       | 10                      | 0                  | 8                         | 0                    |
| -6 dB       | 35                      | 0                  | 37                        | 0                    |
| -5 dB       | 62                      | 0                  | 57                        | 0                    |
| -4 dB       | 35                      | 0                  | 34                        | 0                    |
| -3 dB       | 7                       | 0                  | 9                         | 0                    |
| -2 dB       | 6                       | 0                  | 10                        | 0                    |
| -1 dB       | 6                       | 0                  | 5                         | 0                    |
| 0 dB        | 28                      | 0                  | 26                        | 0                    |
| +1 dB       | 88                      | 0                  | 65                        | 0                    |
| +2 dB       | 42                      | 0                  | 64                        | 0                    |
| +3 dB       | 20                      | 0                  | 22                        | 0                    |
| +4 dB       | 16                      | 0                  | 14                        | 0                    |
| +5 dB       | 17                      | 0                  | 25                        | 0                    |
| +6 dB       | 3                       | 0                  | 3                         | 0                    |
| +7 dB       | 4                       | 0                  | 3                         | 0                    |
| +8 dB       | 1                       | 0                  | 5                         | 0                    |
| +9 dB       | 2                       | 0                  | 4                         | 0                    |
| +10 dB      | 1                       | 0                  | 0                         | 0                    |

The check was seen to fail on the same tallies with `--tallies` and a
setting given by option, which evaluates a stored run without a draw. Each
of the three changes was undone alone, with the results below.

| Setting                          | Points failed | Worst point                                   |
|----------------------------------|---------------|-----------------------------------------------|
| Previous defaults                | 43            | Roots 1 and 132 at -9 dB, 189 in 3,000        |
| C2 1.5, margin 6, K 0x2800       | 8             | Roots 1 and 132 at -10 dB, 23 in 3,000        |
| C2 1.75, margin 3.2, K 0x2800    | 13            | Both root sets at -4 dB, 12 in 3,000 each     |
| C2 1.75, margin 6, K 0x2000      | 1             | Roots 1 and 132 at -8 dB, 2 in 3,000          |

Model test `test_release_check_fails_planted_faults` also shows the check
failing on a planted false entry, a missing point, 2,994 occasions, a
missed user and another setting, and runs in CI.

## 5. Not Checked

Only the default roots and roots 1 and 132 were run, at 16 x 12, NCS = 13,
15 kHz and one input level, with one user in white noise. Other root sets,
sizes, fading, frequency offset and two users were not part of the target.
The upper limit is per point, so over 52 points one of them may exceed
0.1 % with a higher chance than 5 %. The detection points of Section 3
rest on 2,000 occasions each. The near-far loss that the margin of 6 adds for two users of the same root was
not measured.
