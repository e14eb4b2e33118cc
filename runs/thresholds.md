# Threshold Defaults: False Entries and Detection

## 1. Sweep

`model/thresholds.py` draws 16 x 12 occasions with the generator, sums
their profiles with `vectorized.py` once per occasion and then applies the
search of Sections 4.1 to 4.5 of the specification at every setting of a
grid of C1, C2, leakage margin and K. The sweep used the command below.

    python3 model/thresholds.py --workers 7 --seed 20260 --count 600 --detection-count 400   # commit 9544019, 1,708 s

The grid holds C1 of 2.0, 3.0 and 4.0, C2 from 1.5 to 2.25, margins of 3.2
to 8 and K from 0x2000 to 0x4000. The occasions with a false entry, summed
over the points of each case (600 occasions per point, 2 noise points and
25 SNR points per root set), are given below for selected settings. C1
changed no count and no detection rate, so the table holds C1 = 2.0 only.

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

C2 = 1.75, margin 6 and K = 0x2800 are chosen, with C1 kept at 2.0.
