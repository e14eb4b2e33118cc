# Model Figures: Detection and False Alarms

## 1. Setup

The figures come from `model/figures.py`. It draws occasions with the
generator, sums their root profiles with `vectorized.py` (which equals
`fixed.py` bit for bit) and runs the peak search of the specification on
them. The final run used the command below.

    python3 model/figures.py --workers 12 --seed 20240

It took 1,897 s of wall-clock time and 113 min of CPU on a machine shared
with other jobs (load average 10 to 50), which is about 10 minutes on 12 free
cores. The peak search used the leakage margin of 3.2 that the specification
now gives. Sections 2 and 3 do not depend on the margin, because the
strongest candidate of a root is never suppressed, and the detection figures
of Section 4 came out the same at margins 2 and 3.2. Every occasion has 8 roots (the register defaults), NCS = 13 unless
stated, 15 kHz spacing and uplink numerology 0. The occasion counts are
given below.

| Experiment                 | 16 x 12   | Smaller sizes                  |
|----------------------------|-----------|--------------------------------|
| Noise only                 | 10,000    | 20,000 each, 16 x 6 at 10,000  |
| One user, per SNR          | 1,000     | 4,000 at 2 x 1                 |
| One strong user, per SNR   | 1,000     | 4,000 at 2 x 1                 |

Noise is complex white Gaussian noise of 1,024 counts rms per bin,
independent over bins, streams and repetitions. The SNR is the preamble
power per bin in one stream over the noise power per bin. The user reaches
every stream with unit gain and its own random phase, held over the
repetitions (AWGN, no fading). Its preamble index is uniform over the 64
preambles, and its delay is uniform from 0 to NCS - 2 bins of the 139 grid.
A detection is an entry with the transmitted index and a TA within one step
of 128 d. A false alarm is an occasion with any entry when only noise is
sent, or with any entry other than the user's own when a user is present.

The target is that of 3GPP TS 38.104, NR Base Station (BS) radio
transmission and reception, Section 8.4 (PRACH performance requirements): a
false alarm probability of at most 0.1 % per occasion with noise only, and a
detection probability of at least 99 % at the SNR given there.

## 2. False Alarms With Noise Only

For every noise-only occasion the script finds the smallest C2 that leaves
it without entries. An occasion reports nothing exactly when no window peak
is above floor(C2 B / 256 K) on any root, so this one figure gives the whole
curve. It was checked against `fixed.search_root` at that C2 and one below on
40 occasions. The false-alarm rate per occasion at C1 = 2.0 and NCS = 13 is
given below.

| S x R   | C2 1.375 | C2 1.5   | C2 1.75  | C2 2.0   | C2 2.5   | C2 3.0   | C2 4.0   | C2 6.0   | C2 8.0   |
|---------|----------|----------|----------|----------|----------|----------|----------|----------|----------|
| 1 x 1   | 1.0000   | 1.0000   | 1.0000   | 1.0000   | 1.0000   | 1.0000   | 1.0000   | 1.0000   | 0.9909   |
| 2 x 1   | 1.0000   | 1.0000   | 1.0000   | 1.0000   | 1.0000   | 1.0000   | 1.0000   | 0.4225   | 0.0246   |
| 4 x 1   | 1.0000   | 1.0000   | 1.0000   | 1.0000   | 1.0000   | 0.9888   | 0.2210   | 0.0004   | 0.0000   |
| 8 x 1   | 1.0000   | 1.0000   | 1.0000   | 1.0000   | 0.6621   | 0.0719   | 0.0001   | 0.0000   | 0.0000   |
| 4 x 4   | 1.0000   | 1.0000   | 0.9976   | 0.5091   | 0.0069   | 0.0001   | 0.0000   | 0.0000   | 0.0000   |
| 16 x 2  | 1.0000   | 0.9988   | 0.1878   | 0.0031   | 0.0000   | 0.0000   | 0.0000   | 0.0000   | 0.0000   |
| 16 x 4  | 0.9710   | 0.2079   | 0.0004   | 0.0000   | 0.0000   | 0.0000   | 0.0000   | 0.0000   | 0.0000   |
| 16 x 6  | 0.3779   | 0.0098   | 0.0000   | 0.0000   | 0.0000   | 0.0000   | 0.0000   | 0.0000   | 0.0000   |
| 16 x 12 | 0.0014   | 0.0000   | 0.0000   | 0.0000   | 0.0000   | 0.0000   | 0.0000   | 0.0000   | 0.0000   |

NCS = 0 searches all 192 samples of all 8 roots and needs slightly more. At
16 x 12 it gives 0.0018 at C2 = 1.375 and none in 10,000 at 1.5.

## 3. C2 Against S x R

The C2 at which the rate falls to 0.1 % is given below for three values of
C1, taking the larger of NCS = 13 and NCS = 0. The recommended value adds one
step of 1/16, because a first run with the same seed but other occasions put
the NCS = 13 point of 16 x 12 at 1.375, against 1.438 here.

| S x R         | C1 = 1.5       | C1 = 2.0       | C1 = 3.0       | Recommended C2 (C1 = 2.0) |
|---------------|----------------|----------------|----------------|---------------------------|
| 1             | 25.188         | 20.938         | 17.250         | 21.000 (0x1500)           |
| 2 to 3        | 12.000         | 10.312         | 9.188          | 10.375 (0x0A60)           |
| 4 to 7        | 6.500          | 5.875          | 5.625          | 5.938 (0x05F0)            |
| 8 to 15       | 4.062          | 3.812          | 3.750          | 3.875 (0x03E0)            |
| 16 to 31      | 2.750          | 2.688          | 2.688          | 2.750 (0x02C0)            |
| 32 to 63      | 2.125          | 2.125          | 2.125          | 2.188 (0x0230)            |
| 64 to 95      | 1.750          | 1.750          | 1.750          | 1.812 (0x01D0)            |
| 96 to 191     | 1.625          | 1.625          | 1.625          | 1.688 (0x01B0)            |
| 192           | 1.438          | 1.438          | 1.438          | 1.500 (0x0180)            |

Each row was measured at its lowest S x R (1, 2, 4, 8, 16, 32, 64, 96 and
192), so the value is on the safe side for the rest of the row.

## 4. Detection

The SNR at which 99 % of single users are detected, interpolated between the
1 dB steps, is given below.

| S x R   | C1, C2             | SNR for 99 % | False alarms in the same runs |
|---------|--------------------|--------------|-------------------------------|
| 16 x 12 | 2.0, 1.438         | -22.0 dB     | 0 in 13,000                   |
| 16 x 12 | 2.0, 1.500         | -21.4 dB     | 0 in 13,000                   |
| 16 x 12 | 2.0, 1.750         | -20.0 dB     | 0 in 13,000                   |
| 16 x 12 | 2.0, 2.000         | -18.7 dB     | 0 in 13,000                   |
| 16 x 12 | 1.5 or 3.0, 1.438  | -22.0 dB     | 0 in 13,000                   |
| 2 x 1   | 2.0, 10.188        | -8.4 dB      | 26 in 52,000                  |
| 2 x 1   | 1.5, 11.812        | -8.4 dB      | 29 in 52,000                  |
| 2 x 1   | 3.0, 9.000         | -8.4 dB      | 24 in 52,000                  |
| 2 x 1   | 2.0, 12.000        | -8.0 dB      | 1 in 52,000                   |
| 2 x 1   | 2.0, 1.500         | -12.4 dB     | every occasion                |

C1 moves the detection point by less than 0.1 dB at equal false-alarm rate.
With noise only, every sample of a 16 x 12 profile lies below T1 even at
C1 = 1.5, so C1 has no effect there. The lines of the 16 x 12 run around the 99 % point read:

    | SNR dB | occasions | 1.50, 1.438 | 2.00, 1.438 | 3.00, 1.438 | 2.00, 1.500 | 2.00, 1.750 | 2.00, 2.000 |
    | -23 | 1000 | 0.9080 | 0.9080 | 0.9080 | 0.7790 | 0.1290 | 0.0010 |
    | -22 | 1000 | 0.9940 | 0.9940 | 0.9940 | 0.9750 | 0.5130 | 0.0420 |
    | -21 | 1000 | 1.0000 | 1.0000 | 1.0000 | 1.0000 | 0.8710 | 0.4070 |

## 5. One Strong User

The first full run showed that a strong preamble gives entries on roots it
was not sent on. The cross-correlation of two roots has a flat magnitude on
the 139 grid, but the zero-padded 192-point transform interpolates it into a
fixed ripple whose peaks reach about 4 times the floor (noise free, default
roots, 84 root pairs and delays). The ripple is the same in every stream and
repetition, so summing them does not average it out, and with 192 vectors the
noise floor is smooth enough for C2 = 1.5 to let it through. A smaller share
comes from sidelobes in the preamble's own root, where the leakage test has
to cover the straddle loss of up to 2.0 dB on the peak and the noise on the
sidelobe.

The false-alarm rates at 16 x 12 with one user are given below.

| User SNR | C2 1.5  | C2 1.75 | C2 2.0  |
|----------|---------|---------|---------|
| -15 dB   | 0.0000  | 0.0000  | 0.0000  |
| -10 dB   | 0.0030  | 0.0000  | 0.0000  |
| -5 dB    | 0.9190  | 0.0100  | 0.0000  |
| 0 dB     | 1.0000  | 1.0000  | 0.7660  |

The user was detected in every occasion at C2 up to 3.0. At 2 x 1 the C2
that noise alone needs (10.4) is above the ripple.

The specification now removes the cross-root share in the report builder
(Section 4.5), which so far only the model implements. Its figures, the near-far loss it costs with two users
and the choice of the default K = 0.125 are in `runs/cross-root.md`. With
that default, one user at 16 x 12 and C2 = 1.5 gave no entry on another root
in 2,000 occasions at any SNR from -14 to +10 dB.

The own-root share depends on the leakage margin. The run before this one
used the margin of 2 that the specification then gave, with the same seed
and occasions, and the runs compare as follows (false alarms in the user's
own root).

| Case                         | Margin 2 | Margin 3.2 | Margin 4 |
|------------------------------|----------|------------|----------|
| 16 x 12, 0 dB, C2 1.5        | 0.0860   | 0.0100     | 0.0090   |
| 16 x 12, 0 dB, C2 1.75       | 0.0210   | 0.0000     | 0.0000   |
| 16 x 12, 0 dB, C2 2.5        | 0.0100   | 0.0000     | 0.0000   |
| 2 x 1, 10 dB, C2 6.0         | 0.0220   | 0.0060     | 0.0032   |
| 2 x 1, 10 dB, C2 10.0        | 0.0032   | 0.0000     | 0.0000   |

With the margin of 3.2, 1 % of the occasions still give an own-root entry
at 16 x 12 with C2 = 1.5 and a user at 0 dB, and none do from C2 = 1.75 up.
A margin of 4 gains little more.

## 6. Settings

The figures set the values below.

| Setting                          | Value                                    | Reason                                                                        |
|----------------------------------|------------------------------------------|-------------------------------------------------------------------------------|
| C1 default                       | 2.0 (0x0200), kept                       | C1 from 1.5 to 3.0 changes detection by under 0.1 dB                          |
| C2 default                       | 1.5 (0x0180), kept                       | The 0.1 % point of 16 x 12 is 1.438, plus one step of margin                  |
| C2 for other S x R               | Section 3, set by the host               | C2 = 1.5 gives a false alarm in nearly every occasion at 32 vectors and below |
| Cross-root ratio K               | 0.125 (0x2000)                           | Removes the cross-root share of one user at 16 x 12 (`runs/cross-root.md`)    |
| Leakage margin                   | 3.2, as specified                        | Clears the own-root share at 16 x 12 from C2 = 1.75 up                        |

The cross-root rule leaves the own-root share, which reaches 1.5 % of the
occasions at C2 = 1.5 for a user at -5 dB (`runs/cross-root.md`). C2 = 1.75
cleared it at 0 dB in the runs above, at a cost of 1.4 dB, but the own-root
share at C2 = 1.75 from -10 to -2 dB was measured only for roots 1 and 132
(at most 0.25 %), not for the default roots, so no C2 for strong users is
recommended yet. The defaults were later set to C2 = 1.75, leakage margin 6
and K = 0x2800 from the sweep of `runs/thresholds.md`.

## 7. Not Checked

The SNR figures in the tables of 3GPP TS 38.104 were not compared, because
the model has no fading channel, frequency offset or delay spread, and its
SNR is taken per demapped bin. The standard's time-error tolerance was not
used either, and one TA step stands in for it. Only one input level (1,024
counts rms) was run, so the rounding noise of the data path at low input
levels is not covered. Two users were run only for the cross-root rule
(`runs/cross-root.md`). E = 8 gives the same profiles as E = 7, because the
sums are exact, and was not run separately.
