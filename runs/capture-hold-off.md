# Link Frames Cut by the Capture Hold-Off

## 1. Failing Case

Grade 8, recording disabled. A 6 x 1 occasion (500) on eight roots arrives
on lanes 0 to 5, the configuration is then committed to 8 x 2 on one root,
and occasion 501 starts on all eight lanes at once 13 us after 500's last
frame, two frames per lane 8 idles apart. On commit 9a48f4b the top-level
case `link_under_profiles` gave:

    report 1 ... got type 02 sequence 501 reason 6
    reply 4 address 010c reads 00000008, expected 00000000

CNT_CRC_ERRORS rose by 8, one for the second frame of each lane, and 501
was dropped instead of reported. The grade-7 build failed the same way,
and so did four 16 x 4 occasions on eight roots at grade 7
(`link_back_to_back`), where 2103, sent 20 us after 2102, lost its frames
while 2102 was processed.

## 2. Cause

The store sent a Bin for every bin word and the reducer 192 profile words
per root, recorded or not, and `capture_core` merged them into the
512-word FIFO to sram with the profiles first. A small occasion completes
a root every 208 cycles, so its profiles come at 115 Mword/s while the
next occasion's bins come at 94 Mword/s, against 100 Mword/s at the SRAM.
The FIFO stayed near 256 free words, `cap_hold` cleared the store's
`link_room` again and again, and the 512-word link FIFO, 5.4 us of the
8-lane peak, filled. The 16-word lane FIFOs of `link_merge` then overflowed
and closed each frame with END_BAD.

## 3. Fix

Capture no longer holds link words (specification Sections 2.6, 11.2 rule
9 and 11.6). The store drops a Bin that finds the capture path short of
room, `capture_core` writes the store's messages first and keeps profiles,
Report words and Decide in a 512-word queue, and an occasion that loses a
Bin or profile is not kept. A design review of the change found four
faults, fixed before the sign-off (design review Section 7, rows K2 to
K4), and one older window that stays open (row K5).

## 4. Results

The cases below were run on the commit before the fix and on a1fee02.

| Case | 9a48f4b | a1fee02 |
|---|---|---|
| `link_under_profiles` (grade 8) | CNT_CRC_ERRORS 8, 501 dropped with reason 6 | pass |
| `link_under_profiles_capture` (grade 8, recording) | same, and slot 1 holds a dropped occasion | pass, 500 not kept, 501 kept and read back |
| `link_under_profiles_grade7` | CNT_CRC_ERRORS 8, 501 dropped with reason 6 | pass |
| `link_back_to_back` (grade 7) | 2103 dropped with reason 6 | pass |
| Top-level CI cases (41) | pass | pass |

In the recorded case occasion 500 cannot be kept. Its 1,536 profile words
meet the bins of 501 at the 8-lane peak, where the queue drains at only
6 Mword/s, so the queue fills and 500 loses profiles.

Out of context at speed grade 8 against 167 MHz, on the RTL of a1fee02:

| Unit | LUT4 | EBR | fmax, seeds 1 and 2 |
|---|---|---|---|
| `capture_core` with its queue | 1,406 | 2 | 184.4, 184.0 MHz |
| `occasion_store`, E = 7 | 4,047 | 114 | 175.1, 175.6 MHz |
| `report_builder` | 3,437 | 1 | 170.2, 173.9 MHz |

The first version of the queue read its block RAM straight into the
merge and reached 162.5 and 164.9 MHz, held by 4.1 ns of clock-to-out.
The queue became a `capture_fifo` with one clock on both sides, whose
block RAM output is registered. The whole design synthesizes to 35,195
LUT4 and 199 of 208 block RAMs. One seed of the netlist before the review
fixes (e080266) routed at 122.76 MHz on the core clock, with every other
clock met. The sign-off of a1fee02 is recorded in `runs/signoff-a1fee02.md`.

## 5. Not Checked

The store pipeline model does not drop Bins (specification Section
11.5.3), so the mixed Open after a dropped spare Bin is covered by the
store testbench only. No full-size recorded occasion was run against
back-to-back small occasions at the 8-lane peak.
