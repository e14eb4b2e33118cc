# Out-of-Context Run: Ethernet Transmit

## 1. Setup

`eth_top` was synthesized alone and placed and routed at speed grade 8 on
seeds 1 to 3, one seed at a time. The RGMII primitives (`IDDRX1F`,
`ODDRX1F`) must sit on their pins, so the unit was placed on the whole
device with the RGMII balls of `constraints/prach_top.lpf` and its other
ports left to the placer. The transmit clock `tx_clk` (125 MHz in the
design) was held to 167 MHz, a third above. The commands were as follows.

    grep -E '"rgmii_' constraints/prach_top.lpf | grep -v FREQUENCY > build/lists/eth_top.lpf
    printf 'FREQUENCY PORT "%s" 167 MHz;\n' tx_clk tx_clk90 rgmii_rxc core_clk >> build/lists/eth_top.lpf
    echo 'FREQUENCY PORT "ctrl_clk" 67 MHz;' >> build/lists/eth_top.lpf
    ls rtl/eth/*.v rtl/cdc/*.v > build/lists/eth_top.f
    LPF=build/lists/eth_top.lpf sh flow/ooc_unit.sh eth_top build/lists/eth_top.f 167 1 build/ooc/fin/eth_top_s1

LUT4 counts nextpnr's TRELLIS_COMB cells plus the two sites of each
distributed RAM write slice. The whole of `eth_top` is counted, receive
path and crossings included.

## 2. Results

The figures before and after are given below. The first column is the RTL
of commit 8f68344, the second that of commit 6a3dcbf.

| Figure                           | Before                 | After                  | Target |
|----------------------------------|------------------------|------------------------|--------|
| LUT4 sites                       | 1,334                  | 1,434                  |        |
| Flip-flops (synthesis)           | 1,204                  | 1,238                  |        |
| EBR, DPR16X4                     | 3, 18                  | 3, 18                  |        |
| tx_clk fmax, seeds 1 to 3 (MHz)  | 147.6, 157.6, 150.5    | 174.3, 167.6, 169.6    | 167    |
| rgmii_rxc fmax, seeds 1 to 3     | 149.3, 160.6, 150.9    | 151.4, 148.3, 166.3    | 167    |

The transmit clock meets 167 MHz on all three seeds. The receive clock
`rgmii_rxc` does not, on either netlist. Its paths lie in `eth_mac_rx`,
which was not changed here, so every seed of the unit still ends with a
failed clock in the summary of `ooc_unit.sh`.

## 3. Cause and Fix

Seeds 1 and 2 of the first netlist ended in the PAYLOAD state of
`eth_mac_tx`, where `count + 1 < MIN_PAYLOAD` was an 11-bit carry chain in
front of the state and count registers. Seed 3 ended in the report FIFO,
as described below.

    clk-to-q  0.40  0.40 Source u_report_ring.pop_..._TRELLIS_FF_Q_CE_TRELLIS_FF_CE_1.Q
    logic     0.35  1.57 Source u_report_ring.pop_..._CCU2C_S1$CCU2_COMB0.FCO   (eth_mac_tx.v:153)
    setup     0.00  6.78 Source u_report_ring.pop_..._TRELLIS_FF_Q.DI

The minimum-length and last-pad tests became registered flags
(`payload_short`, `pad_last`) that are worked out from the count of the
previous byte. With them, all three seeds ended in the read side of the
report FIFO (`cdc_fifo`, 32 words in distributed RAM), where the next read
address was the read pointer plus the handshake, an adder in front of the
RAM address. Each pointer of `cdc_fifo` now keeps its successor in a
register, so the next address is a multiplexer. The FIFO behaves the same
cycle for cycle and `tb/unit/cdc_tests.sh` passes. This change applies to
every instance of `cdc_fifo`, the link FIFO included.

Seed 1 then ended in the deadline test, where the low deadline byte comes
from the report ring in the same cycle and went through a 16-bit subtractor
before the state register. The high-byte difference is now formed without
that byte for both values of the borrow, and the low byte only selects
between them. The new expression was proven equal to the old one with a
Yosys miter (`miter -equiv`, then `sat -verify -prove trigger 0`), which
also found the difference when one branch was deliberately broken. That
proof is not committed. The frame timing on the wire is unchanged, and
`tb/unit/eth_ctrl_tb.sh` passes with 308 checks.

The steps gave the following tx_clk figures in MHz on seeds 1 to 3.

| Netlist                              | Seed 1 | Seed 2 | Seed 3 |
|--------------------------------------|--------|--------|--------|
| 8f68344                              | 147.6  | 157.6  | 150.5  |
| registered length tests              | 163.3  | 154.7  | 162.6  |
| and registered FIFO successors       | 159.4  | 170.4  | 171.5  |
| and split deadline test              | 171.0  | 171.9  | 174.7  |
| 6a3dcbf (borrow term in one adder)   | 174.3  | 167.6  | 169.6  |

The last path of seed 2 runs from `stage_en` through four LUTs of the
source selection to the stage registers, 5.97 ns with 4.68 ns of routing.

## 4. Not Checked

The deadline boundary within one 256 us block is not exercised by
`tb/unit/eth_ctrl_tb.v`. A version with the borrow branch deliberately
wrong passed all 308 checks, so that case rests on the Yosys proof alone.
The unit was not placed with the rest of the design in this run, and hold
is not analysed by nextpnr for the ECP5.

## 5. Readout Path and Receive MAC

### 5.1 Setup

Run 14 of `runs/pnr-grade8.md` left eth_tx at 106.0 to 112.8 MHz, held
by the readout FIFO's block RAM output into `eth_readout` through eleven
levels, and rgmii_rxc at 123.5 MHz on seed 3, through the receive MAC's
payload index. The readout FIFO belongs to `capture_unit`, so an
out-of-context run of `eth_top` alone starts that path at an input pin.
`flow/ooc_eth_readout.v` therefore wraps `eth_top` with the same
`capture_fifo` of 512 words of 36 bits, its write side on `sram_clk`.
Both were placed on the whole device with the RGMII balls fixed, as in
Section 1, at speed 8, with one to three seeds side by side. The commands
were as follows, with the lists of Section 1.

    cp build/lists/eth_top.lpf build/lists/ooc_eth_readout.lpf
    echo 'FREQUENCY PORT "sram_clk" 133 MHz;' >> build/lists/ooc_eth_readout.lpf
    (echo flow/ooc_eth_readout.v; echo rtl/sram/capture_fifo.v; ls rtl/eth/*.v rtl/cdc/*.v) \
        > build/lists/ooc_eth_readout.f
    LPF=build/lists/eth_top.lpf sh flow/ooc_unit.sh eth_top build/lists/eth_top.f 167 1,2,3 build/ooc/eth_top
    LPF=build/lists/ooc_eth_readout.lpf sh flow/ooc_unit.sh ooc_eth_readout build/lists/ooc_eth_readout.f \
        167 1,2,3 build/ooc/ooc_eth_readout

The netlists are those of commit 5d71103 (before), 142e27c (readout head
registered, receive MAC pipelined), ee25f06 (report and reply buffer
outputs through a registered stage) and 3a108a8 (registered readout
ready and output stage).

### 5.2 Results

The eth_tx figures in MHz are listed below, against 167 MHz.

| Unit              | Netlist | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|-------------------|---------|--------|--------|--------|--------|--------|
| eth_top           | 5d71103 | 169.5  | 166.5  | 151.7  | 165.6  | 156.5  |
|                   | 142e27c | 165.7  | 163.7  | 161.9  | 158.0  | 156.8  |
|                   | ee25f06 | 152.7  | 149.5  | 148.8  | 156.8  | 164.4  |
|                   | 3a108a8 | 169.4  | 172.8  | 162.0  |        |        |
| with readout FIFO | 5d71103 | 124.0  | 125.5  |        |        |        |
|                   | 142e27c | 149.4  | 163.0  | 161.4  | 159.2  |        |
|                   | ee25f06 | 154.5  | 167.5  | 162.4  | 157.2  |        |
|                   | 3a108a8 | 156.9  | 155.8  | 154.5  |        |        |

The rgmii_rxc figures in MHz are listed below.

| Unit              | Netlist | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|-------------------|---------|--------|--------|--------|--------|--------|
| eth_top           | 5d71103 | 164.7  | 168.4  | 157.9  | 169.4  | 169.2  |
|                   | 142e27c | 202.1  | 200.0  | 197.8  | 198.9  | 193.7  |
|                   | ee25f06 | 199.7  | 197.0  | 199.2  | 200.3  | 199.7  |
|                   | 3a108a8 | 198.3  | 183.7  | 175.8  |        |        |
| with readout FIFO | 5d71103 | 146.5  | 144.2  |        |        |        |
|                   | 142e27c | 183.7  | 191.9  | 186.9  | 161.8  |        |
|                   | ee25f06 | 197.8  | 191.4  | 193.9  | 184.2  |        |
|                   | 3a108a8 | 192.4  | 191.4  | 197.3  |        |        |

The resources of the first and last netlists are given below. LUT4
counts as in Section 1.

| Unit              | Netlist | LUT4 sites | Flip-flops (synthesis) | EBR |
|-------------------|---------|------------|------------------------|-----|
| eth_top           | 5d71103 | 1,657      | 1,392                  | 3   |
|                   | 3a108a8 | 1,631      | 1,584                  | 3   |
| with readout FIFO | 5d71103 | 1,853      | 1,600                  | 4   |
|                   | 3a108a8 | 1,850      | 1,792                  | 4   |

With the readout FIFO in the unit, eth_tx rose from 124.0 and 125.5 MHz
to 154.5 to 156.9 MHz on 3a108a8, and every worst eth_tx path of
3a108a8, in both units and on every seed, now lies inside the read side
of the report FIFO (`cdc_fifo` of 32 words in distributed RAM), from its
Gray pointers through the empty test, the read handshake and the RAM
read to its output register or the ring's input register. `eth_top`
alone meets 167 MHz on two of three seeds. rgmii_rxc meets 167 MHz on
every seed from 142e27c on, except seed 4 of the wrapper on 142e27c
(161.8 MHz, from the RGMII input register at (71,9) across 2.19 ns of
route to the MAC at (61,40)). The seed spread of one netlist reaches
16 MHz, so steps smaller than that are not told apart by these runs.

### 5.3 Cause and Fix

The worst path of the wrapper on 5d71103 ran from the block RAM output of
the FIFO through the frame-start test of `eth_readout`. The block RAM's
clock-to-output is 4.10 ns here, so little was left for the two carry
chains of the test.

    clk-to-q  4.10  4.10 Source to_eth.fifo.mem.0.0.DOA8
    routing   1.10  5.20 Net readout_data[8] (58,46) -> (58,41)
    setup     0.00  8.06 Source u_eth.u_reply_buffer.slot.0.2_DO_1_LUT4_Z_B_..._TRELLIS_FF.DI
    5.50 ns logic, 2.56 ns routing

Commit 16c9602 registers the FIFO head and the word count in
`eth_readout` before any logic, and the block RAM output now reaches only
these flops and the prefetch register. The frame-start test compares the
registered count with a registered `n + 2` taken from the head, so it
works on values up to three cycles old. It is accepted only when the head
has been valid and not read for three cycles in a row, because then the
head has not changed and the FIFO can only have gained words. Words still
stay in the FIFO until they are fetched, so an sram reset, which flushes
the FIFO, also removes a frame that has not started. A skid stage between
the FIFO and `eth_readout` would have held such a descriptor after the
flush and sent a wrong frame, so it was not used. Each word is sent from
a 32-bit shift register, so the byte is a three-way choice of flops
(header byte, next word, shift register) instead of the five-way byte
multiplexer behind the next-state logic. Commit 3a108a8 then registers
`word_ready` from the state before each pop, so the FIFO's read pointer
sees only its own valid flag and a flop, and sends the bytes through a
`stream_stage`, so the MAC's ready loads two stage flops instead of the
enables of the byte sequencer. A readout frame now reaches the MAC up to
four eth_tx cycles later than on 5d71103, and each word is still fetched
two cycles before it is sent.

The receive MAC (commit 142e27c) formed the payload index as the 11-bit
count minus 14 in front of the slot RAM write, and its tests on the byte
position, the board address and the frame length were adders and wide
compares on the count.

    clk-to-q  0.40  0.40 Source u_mac_rx.count_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_3.Q
    logic     0.35  1.60 Source u_mac_rx.payload_index_CCU2C_S1$CCU2_COMB0.FCO
    setup     0.00  6.07 Source u_rx_power_reset.rst_out_..._TRELLIS_FF_Q_1.CE

The byte position is now a 4-bit counter, the board address a shift
register loaded at the start frame delimiter, and the payload write
index, the minimum-length flag and the last-byte index are registers
updated one byte ahead. The CRC residue compare is registered in the
cycle after the last byte, and the frame is judged in a new state CLOSE
one cycle later. On ee25f06 the worst rgmii_rxc path is the slot RAM
output into the drain register, 4.26 ns of clock-to-output and 0.74 ns
of route.

On 142e27c seeds 3 to 5 of `eth_top` ended in the reply buffer's
four-word queue, whose read multiplexer fed the MAC's source selection
through seven levels. Commit ee25f06 drains the queues of the report ring
and the reply buffer through a `stream_stage`, so the MAC's ready and the
queue's read multiplexer no longer meet in one cycle, and a report or
reply frame starts one eth_tx cycle later. The discarded count is put into
payload bytes 4 and 5 of a report by flags set from the count of the byte
before, and the payload count no longer saturates at 2047, which no frame
of the 2048-byte ring reaches. On ee25f06 alone the worst paths ran from
`eth_readout`, placed by the readout FIFO, through the MAC's source
selection to the MAC by the pins (1.49 ns of logic and 4.98 ns of route
on seed 1 of the wrapper), which 3a108a8 cut with the output stage.

`sh tb/unit/eth_ctrl_tb.sh` (322 checks), `sh tb/unit/capture_run.sh`
(202, 201, 203 and 202 checks for the two models and read edges),
`sh tb/unit/eth_limits_tb.sh` (Section 5.4) and `sh flow/lint.sh` pass on
3a108a8, and `JOBS=2 sh tb/top/run_ci.sh` passes all 41 cases, among them
`capture_replay`, `readout_live`, `capture_refusals` and
`reset_sram_capture`, which send readout frames.

### 5.4 Limit Tests

`tb/unit/eth_limits_tb.v` drives three rules to their exact limits. The
room test of `capture_readout` runs into a real readout FIFO whose read
side is held, the frame-start test of `eth_readout` reads a FIFO that the
testbench fills word by word, and the deadline test of `eth_mac_tx` runs
with `time_us` held at chosen values. The cases are listed below.

| Rule                | Case                                                  | Outcome checked                                                  |
|---------------------|-------------------------------------------------------|------------------------------------------------------------------|
| Readout room        | 254 words used, frame of 256 (room 258)               | frame opens, 1 word left free                                    |
|                     | 255 words used, frame of 256 (room 257)               | frame waits, opens after 1 word is taken                         |
|                     | 244 used, frames of 256 and 10, second tested         | opens in the cycle after the first frame's last word, FIFO full  |
|                     | 245 used, frames of 256 and 10, second tested         | waits, opens after 2 words are taken, no word lost               |
| Readout frame start | frames of 20, 1 and 256 words, last word held back    | no start for 300 cycles, start within 16 cycles of the last word |
|                     | two frames waiting                                    | second starts within 4 cycles of the first one's end             |
| Report deadline     | `time_us` at, 1 after and 1 before the deadline        | sent, discarded, sent                                            |
|                     | the same across a low-byte borrow and the 16-bit wrap | sent or discarded as above                                       |
|                     | 32,767 and 32,768 after the deadline                  | discarded, sent                                                  |

In the third room case the registered test misses the last word of the
frame before, so room for the frame alone is enough there, and in the
fourth it is one word short, which the extra word of the rule covers.
Each limit was seen to fail on a planted off-by-one, made with the same
edit in a copy of the tree and the testbench run there. The outcomes on
3a108a8 are given below. `tools/plant_faults.py run` repeats these faults
in CI (F05 to F09 of `tests/planted_faults.txt`, with the new operator
`constant_minus_one` for the lower side), and on 3a108a8 it caught all
nine rows of the table.

| Fault                                        | Failing checks           |
|----------------------------------------------|--------------------------|
| room test asks for the frame alone           | 5, one readout word lost |
| room test asks for two words more            | 9                        |
| frame start one word early                   | 10                       |
| frame start one word late                    | 12                       |
| report late at its deadline, not 1 us after  | 5                        |

### 5.5 Not Checked

The whole device was not placed and routed with these changes, so run 14
is still the whole-device figure. The units were placed with their other
ports on pins, which pulls the logic apart in a way the whole device does
not. The frame-start guard of three steady cycles is not caught by the
testbench when it is cut to two or to one cycle, because no case gives a
stale head and a sufficient count in those cycles. With the guard
removed entirely the testbench fails 14 checks (12 after the merge
below). An SFD that arrives in the cycle after a frame's last
byte, which CLOSE spends without looking at the receive data, is not
received, and no PHY sends one that early. The latency records
(`runs/latency.md`) were not rerun for the eth_tx cycle that a report
frame gains. After main's `cdc_fifo` with its registered output queue
was merged (dff51ed), the limit testbench, the capture testbench and the
top-level cases passed again and the readout frame start took 12 cycles
in the limit testbench, but that netlist was not timed out of context.
