# Cross-Root Rule: Figures and Default K

## 1. Setup

A strong preamble gave entries on roots it was not sent on in every
occasion at 16 x 12 and C2 = 1.5 (`runs/model-figures.md`, Section 5). The
specification now has the report builder remove an entry whose power is
below K times the strongest entry of the other roots (Section 4.5). The
figures below come from `model/cross_root.py`. It computes the ripple bound
with `model/prach_model/ripple.py`, draws occasions with the generator,
sums their profiles with `vectorized.py`, runs the search of Sections 4.1 to
4.3 once and applies the rule at every K of the tables. Two runs were made,
with the commands below.

    python3 model/cross_root.py --workers 6 --seed 20250                  # commit ccf6008, 2,729 s
    python3 model/cross_root.py --workers 6 --seed 20250 --setups 3,4     # commit 452bb8e, 1,069 s

The first run came before the `--setups` option and ran setups 0 to 2.
Each setup draws its own seeds in a fixed order, so `--setups 0,1,2` at
452bb8e gives the same occasions. This was compared for setup 2 at scale
0.005 and not for the others. The machine was shared, with a load average
of 16 to 22 on 15 cores.

The conditions are those of `runs/model-figures.md`: complex white noise
of 1,024 counts rms per bin, a user with unit gain and a random phase per
stream, a preamble index uniform over the configured preambles, a delay
uniform from 0 to NCS - 2 bins, NCS = 13, 15 kHz spacing and C1 = 2.0. A
detection is an entry with the transmitted index and a TA within one step.
A false alarm on other roots is an occasion with an entry on a root that no
user was sent on. The setups are listed below.

| Setup | S x R   | Roots                          | C2     | Occasions per point |
|-------|---------|--------------------------------|--------|---------------------|
| 0     | 16 x 12 | Default 8                      | 1.5    | 2,000               |
| 1     | 16 x 12 | 1 and 132 (q = 21, worst pair) | 1.5    | 2,000               |
| 2     | 2 x 1   | Default 8                      | 10.375 | 20,000              |
| 3     | 16 x 12 | 1 and 132                      | 1.75   | 2,000               |
| 4     | 16 x 12 | 1 and 132                      | 2.0    | 2,000               |

Two users are sent on different roots, the stronger at 0 dB per bin (10 dB
at 2 x 1) and the weaker 0, 6, 10 or 15 dB below it. A count of 0 in 2,000
occasions bounds the rate below 0.15 % at 95 % confidence, so it does not
show the 0.1 % target on its own.

## 2. Ripple Bound

The run printed the bound below, at 512 delays per profile sample.

    | q | worst ratio | dB | on the grid, dB |
    | 21 | 0.05116 | -12.91 | -17.84 |
    | 12 | 0.04733 | -13.25 | -15.17 |
    | 57 | 0.04418 | -13.55 | -16.11 |
    | 1 | 0.01941 | -17.12 | -19.13 |
    Every pair of roots 1 to 138: 0.05116 (-12.91 dB) at q = 21, offset 0.500
    Default roots: 0.03533 (-14.52 dB) at q = 128, offset 0.500
    Default roots from the generator's bins, pair by pair: 0.03533

The pair-by-pair value from the generator's bins equals the value reduced
to q, which confirms the reduction for the default roots.

## 3. One User

The false-alarm rates on other roots at 16 x 12 with the default roots
(setup 0) are given below. From -14 to -11 dB the rate was 0 at every K.

| SNR    | K 0      | K 0x1800 | K 0x1C00 | K 0x2000 | K 0x2400 | K 0x2800 |
|--------|----------|----------|----------|----------|----------|----------|
| -10 dB | 0.0005   | 0.0005   | 0.0005   | 0.0000   | 0.0000   | 0.0000   |
| -9 dB  | 0.0045   | 0.0035   | 0.0010   | 0.0000   | 0.0000   | 0.0000   |
| -8 dB  | 0.0260   | 0.0060   | 0.0015   | 0.0000   | 0.0000   | 0.0000   |
| -7 dB  | 0.1210   | 0.0035   | 0.0000   | 0.0000   | 0.0000   | 0.0000   |
| -6 dB  | 0.5215   | 0.0000   | 0.0000   | 0.0000   | 0.0000   | 0.0000   |
| -5 dB  | 0.9145   | 0.0000   | 0.0000   | 0.0000   | 0.0000   | 0.0000   |
| -4 dB  | 0.9985   | 0.0000   | 0.0000   | 0.0000   | 0.0000   | 0.0000   |
| -3 dB  | 1.0000   | 0.0000   | 0.0000   | 0.0000   | 0.0000   | 0.0000   |
| -2 dB  | 1.0000   | 0.0000   | 0.0000   | 0.0000   | 0.0000   | 0.0000   |
| 0 dB   | 1.0000   | 0.0000   | 0.0000   | 0.0000   | 0.0000   | 0.0000   |
| 10 dB  | 1.0000   | 0.0000   | 0.0000   | 0.0000   | 0.0000   | 0.0000   |

The entries left at smaller K lie from -10 to -7 dB, where a cross-root
sample is just above the threshold and the floor term of Section 4.5.2 of
the specification lifts its ratio to the own entry well above `rho`. At the
worst pair the band is wider and higher, and K alone does
not clear it at C2 = 1.5. The rates on other roots for roots 1 and 132
(setups 1, 3 and 4) are given below at selected SNRs, at K = 0x2000 unless
stated.

| SNR    | C2 1.5, K 0 | C2 1.5 | C2 1.75 | C2 2.0 |
|--------|-------------|--------|---------|--------|
| -13 dB | 0.0005      | 0.0005 | 0.0000  | 0.0000 |
| -11 dB | 0.0040      | 0.0040 | 0.0000  | 0.0000 |
| -10 dB | 0.0190      | 0.0185 | 0.0000  | 0.0000 |
| -9 dB  | 0.1335      | 0.0570 | 0.0000  | 0.0000 |
| -8 dB  | 0.3880      | 0.0100 | 0.0010  | 0.0000 |
| -7 dB  | 0.6145      | 0.0000 | 0.0000  | 0.0000 |
| -5 dB  | 0.8470      | 0.0000 | 0.0000  | 0.0000 |
| 0 dB   | 1.0000      | 0.0000 | 0.0000  | 0.0000 |

At C2 = 1.5 even K = 0x3400 left 0.0005 from -13 to -11 dB. Every user was
detected at every SNR and K in setups 0, 1, 3 and 4, and in setup 2 from -5
to 20 dB. At 2 x 1 the rate on other roots was at most 0.0002 and the same
at every K up to 0x2800, so those entries come from the noise. This matches
Section 4.5.2, which expects no cross-root candidate once C2 is at least
139 `rho`.

The rule leaves the false alarms in the user's own root, which the leakage
test covers. They reached 0.0150 at -5 dB with the default roots and
C2 = 1.5. For roots 1 and 132 they reached 0.0190 at C2 = 1.5, 0.0025 at
C2 = 1.75 and 0.0005 at C2 = 2.0.

## 4. Two Users

The detection rates of the weaker user are given below, setup 0 (16 x 12,
default roots) first. The stronger user was detected in every occasion of
every setup.

| Gap   | K 0      | K 0x1800 | K 0x1C00 | K 0x2000 | K 0x2400 | K 0x2800 |
|-------|----------|----------|----------|----------|----------|----------|
| 0 dB  | 1.0000   | 1.0000   | 1.0000   | 1.0000   | 1.0000   | 1.0000   |
| 6 dB  | 1.0000   | 1.0000   | 1.0000   | 1.0000   | 1.0000   | 1.0000   |
| 10 dB | 1.0000   | 0.8660   | 0.6165   | 0.3295   | 0.1600   | 0.0600   |
| 15 dB | 0.9995   | 0.0000   | 0.0000   | 0.0000   | 0.0000   | 0.0000   |

Roots 1 and 132 gave the same rates at 0 and 6 dB, except 0.9995 at 6 dB
with K = 0x2800 and C2 = 1.5, and 0.328 to 0.334 at 10 dB with K = 0x2000
at all three C2 values. Without the rule they found 0.93 to 0.95 of the
weaker users at 15 dB. Setup 2 (2 x 1, the
stronger at 10 dB) gave the rates below.

| Gap   | K 0      | K 0x1800 | K 0x1C00 | K 0x2000 | K 0x2400 | K 0x2800 |
|-------|----------|----------|----------|----------|----------|----------|
| 0 dB  | 1.0000   | 1.0000   | 1.0000   | 1.0000   | 1.0000   | 1.0000   |
| 6 dB  | 1.0000   | 1.0000   | 0.9999   | 0.9986   | 0.9944   | 0.9820   |
| 10 dB | 0.7518   | 0.6509   | 0.4803   | 0.3165   | 0.1885   | 0.1015   |
| 15 dB | 0.0139   | 0.0050   | 0.0021   | 0.0004   | 0.0001   | 0.0000   |

The near-far loss at K = 0x2000 is therefore none at 6 dB at 16 x 12 and
0.14 % at 2 x 1. At 10 dB the rule removes two thirds of the weaker users
at 16 x 12, and 0.43 of 0.75 at 2 x 1. At 15 dB it removes nearly all of
them, where the detector without the rule found nearly all at 16 x 12 and
1.4 % at 2 x 1. This follows the band of 7.0 to 11.0 dB that Section 4.5.3
derives.

The false alarms with two users at 16 x 12 and the default roots are given
below.

| Gap   | K 0      | K 0x1800 | K 0x1C00 | K 0x2000 | K 0x2400 | K 0x2800 |
|-------|----------|----------|----------|----------|----------|----------|
| 0 dB  | 1.0000   | 0.0000   | 0.0000   | 0.0000   | 0.0000   | 0.0000   |
| 6 dB  | 1.0000   | 0.0005   | 0.0000   | 0.0000   | 0.0000   | 0.0000   |
| 10 dB | 1.0000   | 0.0165   | 0.0150   | 0.0125   | 0.0055   | 0.0020   |
| 15 dB | 1.0000   | 0.0105   | 0.0105   | 0.0105   | 0.0105   | 0.0105   |

The 0.0105 at 15 dB does not fall with K, and this run did not record the
root of these entries. It is twice the own-root rate of one user at 0 dB
(0.0050). At roots 1 and 132 with C2 = 2.0 the false alarms with two users
were at most 0.0010.

## 5. Default K

K = 0x2000 (0.125) was made the default, for the reasons below. It has
since been raised to 0x2800 together with C2 and the leakage margin
(Section 7).

* It is the smallest K of the grid that left no entry on another root in
  2,000 occasions at any SNR from -14 to +10 dB with the default roots at
  16 x 12 and C2 = 1.5. K = 0x1C00 left 0.0015 at -8 dB.
* It lies above `r0` = 0.122, the mean ratio of Section 4.5.2 for the
  worst pair at C2 = 1.5, and is 2.44 times the bound of every pair.
* It keeps every weaker user 6 dB below the stronger at 16 x 12, and
  99.86 % at 2 x 1. K = 0x2800 lost 0.05 % at 6 dB for roots 1 and 132 and
  1.8 % at 2 x 1.

The cost is the loss of most users 10 dB or more below a user on another
root of the same occasion. A root set whose pairs reach the bound of every
pair calls for C2 = 2.0 at 16 x 12, where roots 1 and 132 gave no entry on
another root in 2,000 occasions at any SNR. At C2 = 1.75 they gave 0.0010
at -8 dB. The C2 of other root sets was not measured.

## 6. Not Checked

Only the default roots and the pair 1 and 132 were run, at NCS = 13 and
15 kHz. Other root sets lie between the two in their bound but were not
run. SNR steps were 1 dB, and a count of 0 in 2,000 occasions does not show
a rate below 0.1 %. The model has no fading, frequency offset or delay
spread, and one input level was used. Two users were run only on different
roots, at one level of the stronger user per size. The root of the
remaining false alarms with two users was not recorded. The rule exists in
the model only. The RTL, the top-level testbench cases and the resource
and latency figures of the report builder do not include it yet.

## 7. Later Defaults

The sweep of `runs/thresholds.md` applied the search at a grid of C1, C2,
leakage margin and K to the same draws and counted every false entry, own
root included, from -14 to +10 dB. At the defaults used above (C2 = 1.5,
margin 3.2, K = 0x2000) the worst pair left a false entry in 29 of 600
occasions at -9 dB and the default roots in 14 of 600 at +2 dB. The defaults are now C2 = 1.75, margin 6 and
K = 0x2800, which left none at any point of that sweep. The near-far band of
Section 4 moves with K to 6.1 to 10.1 dB. At 16 x 12 the weaker user 6 dB
below was still detected in every occasion at K = 0x2800 in the runs above,
and at 2 x 1 in 98.2 % of them (99.86 % at 0x2000). The release check of
Section 5 (`--check`) was moved to `model/thresholds.py`, whose target
covers both root sets with the new defaults.
