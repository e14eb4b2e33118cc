.. ===========================================================================
.. interface.rst : ports, link, registers, frames and memory maps
.. ===========================================================================

==============================
PRACH Detector Interface Guide
==============================

1. Device Pins
==============

The detector is one LFE5U-85F in the CABGA381 package. The top-level module
is ``prach_top``. Differential inputs are declared on the true pin only, and
the complement ball is implied by the package. Ball numbers, banks and I/O
standards are given in the pin plan of Section 7 and in
``constraints/prach_top.lpf``.

The ports of ``prach_top`` are listed below.

================  =====  =====  ============  ==================================
Port              Dir    Width  Standard      Function
================  =====  =====  ============  ==================================
osc_50m           in     1      LVCMOS33      Board oscillator, ctrl clock
link_clk_p        in     1      LVDS          Forwarded link clock, 240 MHz
link_data_p       in     8      LVDS          Link lanes, 480 Mb/s DDR
rgmii_rxc         in     1      LVCMOS33      PHY receive clock, 125 MHz
rgmii_rxd         in     4      LVCMOS33      Receive data, DDR
rgmii_rx_ctl      in     1      LVCMOS33      RX_DV on rising, RX_ER xor on falling
rgmii_txc         out    1      LVCMOS33      Transmit clock, 90 degrees
rgmii_txd         out    4      LVCMOS33      Transmit data, DDR
rgmii_tx_ctl      out    1      LVCMOS33      TX_EN on rising, TX_ER xor on falling
mdc               out    1      LVCMOS33      MDIO clock, 2.5 MHz
mdio              inout  1      LVCMOS33      MDIO data
phy_rst_n         out    1      LVCMOS33      PHY reset, active low
sram_clk          out    1      LVCMOS33      SRAM clock, 100 MHz, ODDR forwarded
sram_addr         out    20     LVCMOS33      Word address
sram_dq           inout  36     LVCMOS33      Data
sram_ce_n         out    1      LVCMOS33      Chip enable
sram_we_n         out    1      LVCMOS33      Write enable
sram_oe_n         out    1      LVCMOS33      Output enable
sram_adv_n        out    1      LVCMOS33      Address advance or load
sram_bw_n         out    4      LVCMOS33      Byte write enables
sram_zz           out    1      LVCMOS33      Sleep, held low
flash_cs_n        out    1      LVCMOS33      Configuration flash select
flash_mosi        out    1      LVCMOS33      Flash data out
flash_miso        in     1      LVCMOS33      Flash data in
led               out    4      LVCMOS33      Status, active high
================  =====  =====  ============  ==================================

The flash clock leaves through ``USRMCLK`` and has no port. ``phy_rst_n``
is held low for 10 ms after power-up and is not affected by soft resets.
MDIO polling runs during the PHY reset, when the pull-up on ``mdio`` makes
every read return 0xFFFF, so the polled link reads up.

Each LED is lit while the condition below holds.

===  ===========================================================================
LED  Lit while
===  ===========================================================================
0    Every lane is aligned
1    The RGMII in-band status reports the Ethernet link up. The MDIO poll that
     STATUS bit 13 also takes is not included.
2    The link clock is present (STATUS bit 8)
3    The core PLL and the io PLL are both locked
===  ===========================================================================

2. Link
=======

2.1 Electrical and Clocking
---------------------------

The link has 8 data pairs and one forwarded clock pair. Each data pair
carries 480 Mb/s, one bit on each edge of the 240 MHz forwarded clock. The
clock edge is nominally centred in the data eye at the transmitter, and each
lane trains its own input delay on idle characters (Section 2.4).

2.2 Line Coding
---------------

Each lane carries 8b/10b characters, transmitted least significant bit
first (bit ``a`` of the code group first). The control characters used are
listed below.

=========  ======  ============================
Character  Byte    Use
=========  ======  ============================
K28.5      0xBC    Idle, comma for alignment
K27.7      0xFB    Start of frame
K29.7      0xFD    End of frame
=========  ======  ============================

Only these three control characters are valid, and every other K code
group is a code error, as is a group that is not the encoding of a byte
for the current running disparity. The running disparity after any group,
an invalid one included, is positive when the group has more than five
ones, negative when it has fewer, and unchanged otherwise. A lane locks
its word alignment on a K28.5 sent at negative disparity (bits ``a`` to
``j`` 0011111010), so the running disparity after that comma is positive.

2.3 Frame
---------

A frame carries one vector, which is one repetition of one stream. The
frame layout is given below. Multi-byte fields are sent most significant
byte first, except the CRC.

==========  ======  ==========================================================
Offset      Bytes   Field
==========  ======  ==========================================================
\-          1       K27.7 start of frame
0           2       Occasion sequence number, 16 bit
2           1       Bits 7:4 format code, bit 0 subcarrier spacing (0 = 15 kHz, 1 = 30 kHz)
3           1       S, streams in the occasion, 1 to 16
4           1       R, repetitions in the occasion, 1, 2, 4, 6 or 12
5           1       Repetition index p, 0 to R-1
6           1       Stream index s, 0 to S-1
7           1       Reserved, 0
8           556     139 bins, each I then Q, 16-bit two's complement
564         4       CRC-32 over offsets 0 to 563, least significant byte first
\-          1       K29.7 end of frame
==========  ======  ==========================================================

The CRC is the IEEE 802.3 CRC-32 (polynomial 0x04C11DB7, reflected,
initial value 0xFFFFFFFF, final inversion), computed over the header and
payload bytes as in an Ethernet FCS. Stream ``s`` is always sent on lane
``s mod 8``. Bin ``k`` is bin ``k`` of the 139-point DFT of the preamble
sequence, as the front end demaps it. Frames are separated by at least 8
idle characters.

A frame ends good only with a K29.7 after exactly 568 bytes and a correct
CRC. A code error, a K28.5, a K27.7, a K29.7 before byte 568, or a data
byte where the K29.7 is due ends the open frame as bad at once. After a
code error the lane ignores characters until the next K27.7, and a K27.7
inside a frame opens a new frame after the bad one. Characters outside
frames are ignored.

The format codes are listed below.

=====  ========
Code   Format
=====  ========
0      A1
1      A2
2      A3
3      B1
4      B2
5      B3
6      B4
7      C0
8      C2
=====  ========

2.4 Training and Alignment
--------------------------

After its reset, and after each loss of alignment, a lane sweeps its input
delay over all 128 taps. On each tap it waits 16 link cycles, looks for a
comma at any bit position for up to 2,600 cycles (longer than a frame and
its gap), and decodes 64 characters there. A tap that follows a good tap
skips the search and decodes at the comma position already found. A tap is
good when every character is a valid code group for either disparity and
no comma appears at another position. A tap that fails is decoded once
more before it is judged bad. The lane keeps the widest run of good taps
with one comma position, the first one on a tie, and steps back to tap
``start + (length - 1) / 2`` of that run. There it waits up to 2,600
cycles for a K28.5 sent at negative disparity, locks word alignment to it
and reports itself aligned. When no tap is good, or no such comma arrives,
the sweep is repeated from tap 0.

A lane that finds a good tap on its first sweep and locks on it is
trained within the longest path below, given in link_sclk cycles of
8.33 ns from the release of the lane reset.

==============================  ========  ==================================================
Step                            Cycles    Derivation
==============================  ========  ==================================================
Load of tap 0                   4
One tap                         2,945     16 settle, 2,600 search, 323 to decode 2 x 64
                                          characters, 6 to judge and step
128 taps                        376,960   128 x 2,945
Return to the chosen tap        526       2 to turn, 127 steps x 4, 16 settle
Lock                            2,600
Total                           380,090   3.17 ms
==============================  ========  ==================================================

The lane reset is released 4.3 us after the forwarded clock returns, once
the clock monitor has seen 64 heartbeat changes, and all lanes train at
once, so every lane is aligned within 3.18 ms of the clock's return. Each
further sweep adds up to 3.17 ms. After its forwarded clock returns, the
front end must therefore send idles for at least 3.2 ms before its first
frame.

A lane loses alignment when it finds a K28.5 of either form at another bit
position, or when a code error is the fourth within any 256 consecutive
characters (errors at characters 0, 85, 170 and 255 lose alignment, at 0,
85, 170 and 256 they do not). The character that completes the condition
is not passed on. The code error that loses alignment is counted in
CNT_CODE_ERRORS. Frames are accepted only on an aligned lane, and code
errors are counted only while the lane is aligned. Every lane is trained
on its own and a lane that loses alignment retrains without disturbing the
others.

3. Registers
============

3.1 Access
----------

Registers are 32 bits wide at byte addresses that are multiples of 4. The
host reaches them with register request frames (Section 4.4). Staged
configuration registers take effect at the commit and are then copied into
every occasion that opens afterwards (Section 5 of the specification).
Writes to read-only registers and to unused addresses are ignored, and
reads of unused addresses return 0. Bits outside the fields of a register
are ignored on a write and read as 0. Write-only registers read as 0.

3.2 Register Map
----------------

The register map is given below. All registers live in the ctrl domain.
Counters are 32 bits and wrap. Each counter is kept in the domain whose
events it counts, crosses to ctrl as a Gray code, and is cleared by a reset
of that domain.

=======  ==================  ======  ============  ================================================
Address  Name                Access  Reset         Fields
=======  ==================  ======  ============  ================================================
0x0000   ID                  RO      0x50524143    Identifier
0x0004   VERSION             RO      0x00010000    Bits 31:16 major, 15:0 minor
0x0008   CONTROL             WO      0             Bit 0 commit; bits 12:8 soft reset of link, core, eth, sram, ctrl
0x000C   STATUS              RO      \-            Bits 7:0 lane aligned; 8 link clock present; 12:9 PLL locked (core, eth, sram, link); 13 Ethernet link up; 14 commit pending
0x0010   CFG_FORMAT          RW      0x00060C10    Bits 4:0 S; 11:8 R; 19:16 format code; 24 PRACH spacing; 27:26 uplink numerology
0x0014   CFG_SEARCH          RW      0x2800080D    Bits 7:0 NCS; 11:8 number of roots, 1 to 8; 31:16 cross-root ratio K, unsigned 0.16
0x0018   CFG_C1              RW      0x00000200    Bits 15:0 C1, unsigned 8.8
0x001C   CFG_C2              RW      0x000001C0    Bits 15:0 C2, unsigned 8.8
0x0020   CFG_ROOT0..7        RW      see below     Bits 7:0 physical root u, 1 to 138; one register each at 0x0020 to 0x003C
0x0040   HOST_MAC_HI         RW      0x0000FFFF    Bits 15:0 host MAC bytes 0 and 1
0x0044   HOST_MAC_LO         RW      0xFFFFFFFF    Host MAC bytes 2 to 5
0x0048   BOARD_MAC_HI        RW      0x00000200    Bits 15:0 board MAC bytes 0 and 1
0x004C   BOARD_MAC_LO        RW      0x00000001    Board MAC bytes 2 to 5
0x0050   CFG_CAPTURE         RW      0             Bits 2:0 trigger mode; 8 recording enable; 9 continuous trigger
0x0054   CFG_CAPTURE_ARG     RW      0             Bits 15:0 preamble index (5:0) or occasion number for the trigger
0x0058   CAPTURE_CMD         WO      0             Bits 2:0 command; 12:8 slot
0x005C   READOUT_OFFSET      RW      0             Bits 14:0 first word of a readout
0x0060   READOUT_COUNT       RW      0x00000100    Bits 15:0 words of a readout, 1 to 32768
0x0064   CAPTURE_STATUS      RO      \-            Bits 5:0 free slots; 8 trigger armed; 9 readout busy; 10 replay offered or running; 14:12 result of the last command; 23:16 commands completed, modulo 256
0x0068   SLOTS_KEPT          RO      0             Bit i set while slot i is kept
0x0070   MDIO_CONTROL        RW      0x00010100    Bits 4:0 PHY address; 8 link polling enable; 23:16 polling interval in ms, a write of 0 stores 1
0x0074   MDIO_COMMAND        WO      0             Bits 15:0 write data; 20:16 PHY register; 28 opcode, 0 read, 1 write
0x0078   MDIO_STATUS         RO      \-            Bits 15:0 data of the last read command; 16 busy; 17 command refused since the last accepted one; 18 polled link up; 31:24 commands completed, modulo 256
0x0080   FLASH_STATUS        RO      \-            Bit 0 parameter read finished; 1 parameters in use; 3:2 outcome; 15:8 sector version
0x0090   CLOCK_STATUS        RO      \-            Bit i set while clock i of the monitor table counts at least 1 kHz
0x0094   CLOCK_FREQ0..4      RO      0             Measured frequency in kHz of clock i, one register each at 0x0094 to 0x00A4
0x0100   CNT_OCCASIONS       RO      0             Occasions reported with detections
0x0104   CNT_DROPS           RO      0             Drop reports built
0x0108   CNT_LATE_FRAMES     RO      0             Frames of closed occasions discarded
0x010C   CNT_CRC_ERRORS      RO      0             Frames with a bad CRC, all lanes
0x0110   CNT_DISCARDED       RO      0             Reports discarded at the MAC
0x0114   CNT_OVERRUNS        RO      0             Occasions dropped because no store buffer was free
0x0118   CNT_CODE_ERRORS     RO      0             8b/10b code errors, all lanes
0x011C   CNT_ALIGN_LOSSES    RO      0             Lane alignment losses, all lanes
0x0120   CNT_LINK_LOSSES     RO      0             Link clock losses
0x0124   CNT_REQUESTS        RO      0             Register requests executed
=======  ==================  ======  ============  ================================================

CNT_CODE_ERRORS and CNT_ALIGN_LOSSES step by at most one per link cycle.
Events of several lanes in one cycle wait in a backlog of 63 code errors
and 15 losses, and events beyond a full backlog are not counted.

The registers from 0x0050 on are not staged. CFG_CAPTURE and
CFG_CAPTURE_ARG reach the core through a handshake and apply to every
report built after they arrive. STATUS bit 13 is the Ethernet link state
of Section 4.1, which combines the in-band status and the MDIO poll.

CFG_FORMAT resets to S = 16, R = 12, format B4, 15 kHz PRACH spacing and
uplink numerology 0. CFG_SEARCH resets to NCS = 13, 8 roots and K = 0.15625
(Section 4.5 of the specification, 0 disables the rule). C1 resets
to 2.0 and C2 to 1.75. CFG_ROOT0 to CFG_ROOT7 reset to the roots 1, 138, 2,
137, 3, 136, 4 and 135. The uplink numerology gives the TA step (0 is
15 kHz, 1 is 30 kHz, 2 is 60 kHz).

3.3 Commit
----------

Writing 1 to CONTROL bit 0 copies every staged register of Section 3.2 from
0x0010 to 0x003C into the committed set and computes the inverse of each
root modulo 139. The committed set reaches the core domain through a
handshake and STATUS bit 14 reads 1 from the commit write until the core
holds the set. The inverses are found in at most 138 ctrl cycles, and a
root of 0 or above 138 is given the inverse 0. A commit written while one
is pending is applied after the pending one. When several commits are
written while one is pending, the staged values at the last of them are
applied. At power-up the register values are committed once when the
flash parameter read has finished (Section 3.7), and the core holds that
set about 64 us after the ctrl reset ends (62 us with an erased flash). The committed set is copied
into an occasion when its first frame opens it, so an occasion never sees a
commit that arrives while it is filling or being processed.

3.4 Soft Resets
---------------

Writing 1 to one of CONTROL bits 12:8 pulses the reset of that domain for
16 cycles of the ctrl clock. The soft-reset bits written by all operations
of one request are collected and applied together after the reply has been
sent, which is when its last FCS byte has left the MAC, or 1 ms after it
was queued if the MAC has not sent it by then. The commit bit takes effect
in operation order. The next request is executed after the 16-cycle pulse
has ended. A retried request is answered from the reply cache and never
applies its soft resets again. A ctrl soft reset restores the RW registers,
CNT_LINK_LOSSES and CNT_REQUESTS, and keeps the reply cache, the committed
set, the time base and the clock monitor.

3.5 Capture Commands
--------------------

Every occasion that opens with a free store buffer is recorded into its own
SRAM slot while CFG_CAPTURE bit 8 is set and at least two slots are free.
A recording takes the lowest-numbered free slot.
When its report is built, the trigger decides whether the slot is kept or
freed. The trigger modes are listed below.

====  =================================================================
Mode  Keep the recorded occasion when
====  =================================================================
0     Always
1     Its detection report has at least one entry
2     Its detection report has an entry with the preamble index in
      CFG_CAPTURE_ARG bits 5:0
3     It is dropped
4     Its occasion number equals CFG_CAPTURE_ARG bits 15:0
5..7  Never
====  =================================================================

With CFG_CAPTURE bit 9 clear the trigger is single-shot. It is armed by
the arm command and disarms when it keeps one occasion. With bit 9 set
it keeps every occasion that matches while slots last. Kept slots are
never overwritten, so recording stops when fewer than two slots are free,
and the reports then have the captured flag clear.

Recording never holds back link frames. When the SRAM cannot take a
recording's bins and profiles as fast as they come, which happens while
small occasions follow each other at the full link rate or while host
commands stall the SRAM side, the words that find no room are dropped and
that occasion is not kept. Its report has the captured flag clear and its
slot is freed.

The host sends commands by writing CAPTURE_CMD. The commands are listed
below.

=======  =========  ============================================================
Command  Name       Action
=======  =========  ============================================================
1        Arm        Arms the single-shot trigger
2        Readout    Sends READOUT_COUNT words of the slot from READOUT_OFFSET in
                    readout frames (Section 4.6)
3        Replay     Replays the slot through the detector (Section 5.1)
4        Release    Frees a kept slot
=======  =========  ============================================================

Each command completes with one of the results below in CAPTURE_STATUS
bits 14:12, and bits 23:16 then advance by one. Commands 2 to 4 complete
when they are accepted or refused, not when the readout or replay ends.
CAPTURE_STATUS bits 9 and 10 show those.

======  ======================================================================
Result  Meaning
======  ======================================================================
0       No command completed since the sram reset
1       Accepted
2       Refused, the slot is not kept
3       Refused, a readout or replay is running or a replay is offered
4       Refused, an offset plus count beyond 32,768 words, a count of 0, or a
        replay of a slot whose occasion was dropped
======  ======================================================================

A readout may run while a replay is offered or running, and the reverse.
A second readout, a second replay and a release of the slot under readout
or replay are refused with result 3. A command written within 2 us of the
previous one may be lost, so the host waits for bits 23:16 to advance.

3.6 MDIO
--------

The MDIO master runs clause 22 frames with a 32-bit preamble at 2.5 MHz on
``mdc``. While polling is enabled it reads register 1 of the PHY at the
interval of MDIO_CONTROL and takes bit 2 as the link state. A host command
is a read or write of any PHY register at the PHY address of MDIO_CONTROL.
A command written while no host command is pending starts after the frame
on the wire, if any, and sets MDIO_STATUS bit 16 until its frame ends. A
command written while one is pending is refused and sets bit 17 until the
next accepted command. The polled link state is up from the ctrl reset
until the first poll completes, and it is kept while polling is disabled.

3.7 Flash Parameters
--------------------

After the ctrl power-on reset and after a ctrl soft reset, the flash master
reads 88 bytes of the parameter sector at byte address 0x3F0000 of the
configuration flash with the read command 0x03 at 12.5 MHz. The sector
layout is given below. Fields are big-endian, except the CRC, which is
stored least significant byte first like the link frame CRC.

======  =====  ==============================================================
Offset  Bytes  Field
======  =====  ==============================================================
0       4      Signature 0x5052504D
4       1      Version, 0x01
5       3      Reserved, 0
8       6      Board MAC
14      2      Reserved, 0
16      6      Host MAC
22      2      Reserved, 0
24      4      CFG_FORMAT
28      4      CFG_SEARCH
32      4      CFG_C1
36      4      CFG_C2
40      32     CFG_ROOT0 to CFG_ROOT7
72      4      MDIO_CONTROL
76      4      CFG_CAPTURE
80      4      CFG_CAPTURE_ARG
84      4      CRC-32 over offsets 0 to 83, as the link frame CRC (Section 2.3)
======  =====  ==============================================================

When the signature, version and CRC are correct, the fields are written to
their registers, and FLASH_STATUS reads outcome 0 with bit 1 set. Otherwise
the registers keep their reset values and the outcome is 1 when all 88
bytes read 0xFF (erased), 2 for a wrong signature or version and 3 for a
wrong CRC. After power-up the register values are committed once, when the
read has finished, and the MAC addresses are passed to the MAC at the same
time. A ctrl soft reset reads the sector again and loads the registers
without a commit. Register requests are executed only after the read has
finished, about 70 us after the reset.

3.8 Clock Monitor
-----------------

Each monitored clock drives a free-running counter outside its domain's
reset, which crosses to ctrl as a Gray code. Every 1 ms of the ctrl clock
the difference over the last millisecond is stored in CLOCK_FREQi, so the
registers read the frequency in kHz to within 1 kHz plus the tolerance of
the board oscillator. The clocks are listed below.

=====  ==========  ======================================
Index  Clock       Nominal kHz
=====  ==========  ======================================
0      link_sclk   120,000
1      core        125,000 at grade 8, 100,000 at grade 7
2      eth_tx      125,000
3      eth_rx      125,000
4      sram        100,000
=====  ==========  ======================================

4. Ethernet Frames
==================

4.1 MAC
-------

The MAC runs RGMII at 1000 Mb/s full duplex. Every frame is Ethernet II
with EtherType 0x88B5 and a correct FCS, and frames are padded to the
64-byte minimum. Received frames with another EtherType, a bad FCS, or a
destination that is neither the board MAC nor broadcast are dropped.
Transmitted frames use the host MAC as destination and the board MAC as
source. Multi-byte payload fields are big-endian. Frames are separated by
at least 12 idle byte times, and the preamble of a received frame may have
any number of 0x55 bytes before 0xD5.

The PHY must be set to RGMII with an internal receive clock delay and no
internal transmit delay, because TXC leaves 90 degrees after the data. The
link state is the RGMII in-band status (RXD[0] while RX_CTL is low on both
edges) and, while polling is enabled, also the polled state of Section
3.6, so the link is up only when both say so. The PHY must send in-band
status. The state is held
between idle periods and reads down after an eth reset until the first
idle period. Until the MAC addresses have first arrived from the ctrl
domain after power-up, the MAC neither accepts nor sends frames, and
through an eth reset it keeps the last addresses it received.

4.2 Report Header
-----------------

Detection and drop reports share a 48-byte header, given below. Offsets are
from the first payload byte after the EtherType.

======  =====  ==============================================================
Offset  Bytes  Field
======  =====  ==============================================================
0       1      Message type, 0x01 detection report, 0x02 drop report
1       1      Protocol version, 0x01
2       2      Occasion sequence number
4       2      Reports discarded at the MAC so far, modulo 65536
6       1      Bit 0 captured, bit 1 replayed occasion
7       1      Drop reason, 0 in a detection report
8       1      Format code
9       1      PRACH spacing, 0 = 15 kHz, 1 = 30 kHz
10      1      S
11      1      R
12      1      Roots searched
13      1      Entry count, 0 to 128
14      2      Reserved, 0
16      32     Threshold of each root in float format, root 0 first, 0 for roots not searched
48      8n     Entries
======  =====  ==============================================================

The float format is 32 bits. Bits 31:24 hold an exponent ``e`` and bits
23:0 a mantissa ``m``, and the value is at least ``m * 2^e``. For a value
``x``, ``e = max(0, bitlength(x) - 24)`` and ``m = x >> e``.

4.3 Entries and Drop Reasons
----------------------------

One entry is given for each detected peak, in increasing preamble index.
Peaks removed by the cross-root rule of the specification (Section 4.5) are
neither sent nor counted in the entry count, and the other entries keep
their preamble index.
The entry layout is given below.

======  =====  ==============================================================
Offset  Bytes  Field
======  =====  ==============================================================
0       1      Bits 5:0 preamble index; bit 7 second peak of its window
1       1      Delay, profile sample 0 to 191
2       2      Timing advance in steps of the uplink numerology
4       4      Peak power in float format
======  =====  ==============================================================

The drop reasons are listed below.

======  ==================================================================================================
Reason  Cause
======  ==================================================================================================
1       Timeout, the occasion was not complete one slot after its first frame
2       A frame of a newer occasion arrived before the occasion was complete
3       Link clock lost while the occasion was filling, or a lane lost alignment inside one of its frames
4       A header disagrees with the occasion's configuration
5       Overrun, no store buffer was free when the occasion opened
6       A frame of the occasion failed its CRC
7       Replay in progress, live occasion not processed
======  ==================================================================================================

4.4 Register Request and Reply
------------------------------

A register request carries up to 16 operations. The request layout is given
below.

======  =====  ==============================================================
Offset  Bytes  Field
======  =====  ==============================================================
0       1      Message type 0x10
1       1      Protocol version 0x01
2       2      Sequence number
4       1      Operation count n, 1 to 16
5       3      Reserved, 0
8       8n     Operations
======  =====  ==============================================================

Each operation is 8 bytes: byte 0 is the opcode (0 read, 1 write), byte 1
is reserved, bytes 2 and 3 the register address and bytes 4 to 7 the write
data. The reply has message type 0x11, the same sequence number and count,
byte 5 holds the status (0 done, 1 malformed request), and each operation is
returned with its read data in bytes 4 to 7 (writes return the written
value). Bytes 0 to 3 of every returned operation repeat the request,
reserved byte included. Operations execute in order. Register addresses
are decoded on all 16 bits, so an address that is not a multiple of 4 is
an unused address.

A request is checked in the order below, and the first rule that applies
decides the outcome.

=====  ==============================================================  ==========================================
Step   Condition                                                       Outcome
=====  ==============================================================  ==========================================
1      Sequence number equals that of the last executed request        Cached reply sent again, nothing executed
2      Version not 0x01, count 0 or above 16, payload shorter than     Status 1, nothing executed
       8 + 8n bytes, or an opcode above 1
3      Otherwise                                                       Operations executed in order, status 0
=====  ==============================================================  ==========================================

A malformed-request reply carries the 8-byte header only (type 0x11,
version, the request's sequence number and count byte, status 1). It is
not cached, does not change the last executed sequence number and is not
counted in CNT_REQUESTS, and retries are not counted either. After
power-up there is no last executed request, so the first request executes
whatever its sequence number.

The MAC keeps two receive slots of 256 payload bytes. A slot is taken at
the start frame delimiter of a frame and held until the ctrl domain has
read the last byte of that frame. A frame that starts while both slots are
held is dropped. Payload bytes beyond 256 are not stored, and the frame is
passed on with its first 256 bytes. Frames whose first payload byte is not
0x10 are dropped by the MAC and take no slot.

4.5 Frame Priority
------------------

A report that is ready when the MAC finishes a frame is sent before any
register reply or capture readout frame. A frame is never interrupted once
started. The core never waits for the MAC. While the PHY reports the link
down, and when a report would start more than one slot (500 us at 30 kHz,
1 ms at 15 kHz) after its occasion's last bin, the report is discarded and
CNT_DISCARDED and the header count advance. Register replies are sent
while the PHY link is down. Because a report ready at the end of a frame
goes first, an unbroken stream of reports could delay replies without
limit, which one report per slot never causes.

4.6 Readout Frame
-----------------

A readout command gives one or more readout frames of up to 256 words each,
in increasing word order, with message type 0x03. The layout is given
below.

======  =====  ==============================================================
Offset  Bytes  Field
======  =====  ==============================================================
0       1      Message type 0x03
1       1      Protocol version 0x01
2       1      Slot
3       1      Bit 0 last frame of the readout
4       4      Word offset of the first word in the slot
8       2      Word count n, 1 to 256
10      2      Reserved, 0
12      5n     Words, 5 bytes each, bits 39:36 zero
======  =====  ==============================================================

5. SRAM Slot Layout
===================

The SRAM holds 2^20 words of 36 bits, divided into 32 slots of 32,768
words. A slot holds one occasion, laid out as below.

============  =========  ======================================================
Word offset   Words      Content
============  =========  ======================================================
0             1          Slot header
1             26,688     Bins, vector j at 1 + 139 j, bin k at 1 + 139 j + k
26,689        1,536      Summed profiles, root r sample n at 26,689 + 192 r + n
28,225        up to 268  Report payload from the message type on, 4 bytes a word
============  =========  ======================================================

Vector ``j`` is ``p S + s`` for repetition ``p`` and stream ``s``. The slot
header is written when the keep or free decision is made, and its fields
are given below. Bits 35:32 of every other word are 0.

=====  ==========================================================
Bits   Field
=====  ==========================================================
15:0   Occasion number
19:16  Format code
20     PRACH spacing
25:21  S
29:26  R
30     Processed, a detection report was built
31     Dropped
35:32  Drop reason, 0 when processed
=====  ==========================================================

A bin word holds I in bits 31:16 and Q in bits 15:0. A profile word holds
the float format of Section 4.2 in bits 31:0. The report words hold the
payload bytes big-endian, the first byte in bits 31:24, with bytes 4 and 5
(the discarded count) written as 0 and the last word padded with zeros.
Profiles and report are written only for a processed occasion, so the
words after the bins of a dropped occasion are not defined.

5.1 Replay
----------

A replay sends the bins of a kept slot through the store as lane frames
with the header of the slot, vector by vector in increasing ``j``. It
starts when no occasion is filling and a store buffer is free. The
replayed occasion is checked against the committed configuration like a
live one, so it is processed with the configuration of the moment, and
its report has the replay flag set, the captured flag clear and the
occasion number of the slot. A live occasion that opens while the replayed
one fills is dropped with reason 7. The replayed occasion takes its place
in the report order when it closes, so its report follows the drop reports
of the live occasions dropped while it filled. Replay does not change the last closed
number or the link-loss rule of the store.

5.2 SRAM Bus
------------

The SRAM is a 36-bit synchronous pipelined SRAM with no bus latency and
2^20 words, clocked at 100 MHz. ``sram_clk`` leaves inverted through an
ODDRX1F clocked by the sram domain clock, so each of its rising edges
leaves the device half a cycle after the outputs registered on the edge
before. Bursts and sleep are not used. The bus follows the cycle rules
below, where n is the rising edge of ``sram_clk`` on which the SRAM samples
an access.

=========  ==============================================================================
Edge       Rule
=========  ==============================================================================
n          The SRAM samples ``sram_addr``, ``sram_ce_n``, ``sram_we_n`` and ``sram_bw_n``.
           The access is a write with ``ce_n`` and ``we_n`` low, a read with ``ce_n`` low
           and ``we_n`` high, and a deselect with ``ce_n`` high.
n+1        For a read the SRAM drives the data on ``sram_dq`` after the edge, with
           ``sram_oe_n`` low. For a write the device drives the data from this edge,
           with ``sram_oe_n`` high.
n+2        The SRAM takes the write data. The device registers the read data on its
           own clock edge 15 ns after edge n+1, half a cycle after edge n+2.
Every      Reads and writes may be sampled on every edge in any order, because the data
           of every access use ``sram_dq`` between edges n+1 and n+2 only.
           ``sram_adv_n`` and ``sram_zz`` are held low.
=========  ==============================================================================

``sram_bw_n[i]`` enables the byte lane ``sram_dq[9i+8:9i]``, and every write
of the capture unit has all four low. The parameter ``READ_EDGE`` of
``capture_unit`` is 1 for these rules. The value 2 serves a part that
drives read data one edge later. The controller then grants no read in a
cycle after which a write may follow, which costs readout bandwidth while
recording.

The device registers every SRAM output, the ``sram_dq`` input and the
``sram_dq`` output enable in the I/O cell of the pin. The registers carry
the Verilog attribute ``syn_useioff``, which nextpnr honours by packing them
into the pin's IOLOGIC, and nextpnr stops with an error when one of them
cannot be placed there. The LPF sets no register placement.

An access granted in sram cycle c is registered in the bus controller at
edge c+1 and loaded into the I/O registers at edge c+2, so n falls half a
cycle after edge c+2, and its read data reach the fabric in cycle c+6.
The forwarded clock keeps running through an sram reset, so an access
that was sampled before the reset completes with its own data, and the
pins are idle from the first cycle of the reset. An access still in the
controller register when the reset starts is dropped. The timing budget of
these paths is in ``doc/interface_timing.rst``, Section 6.

6. Concurrent Requests
======================

Requests that can meet on one register, buffer, SRAM slot or port are
listed below with their outcome, or with the statement that their order
is free. Register requests are executed one at a time in the ctrl domain,
so two register operations never meet in one cycle, and the operations of
one request are at least 13 ctrl cycles (0.26 us) apart. The last column
names the top-level testbench case that covers a row, or gives none.

6.1 Register Requests
---------------------

The requests that meet in the ctrl domain are listed below.

============================================  ==================================================================  ====================
Requests that meet                            Outcome                                                             Case
============================================  ==================================================================  ====================
Commit while an occasion is processed         The occasion keeps its own copy. The new set is copied into the     commit_processing,
                                              next occasion that opens after the core holds it.                   commit_ratio
Commit while an occasion is filling           The filling occasion keeps the copy taken when its first frame      overrun
                                              opened it.
Commit while the first frame of an occasion   The set that the core holds when that frame ends is copied into     commit_first_frame
is on the link                                the occasion and checks the frame's header. The bins of that frame
                                              are stored whatever set was committed when they arrived.
Write of a staged register and a commit       Operations run in request order. A commit copies the staged values  commit_twice
                                              of that moment, and a later write waits for the next commit.
Commit while one is pending                   Applied after the pending one, with the staged values of the last   commit_twice
                                              commit written. STATUS bit 14 reads 1 until the core holds the
                                              last set.
Two register requests back to back            Executed in arrival order. The second waits in a receive slot of    none for the third
                                              the MAC until ctrl has passed the reply to the first to the MAC     frame
                                              and finished any soft reset it wrote. A third frame that finds
                                              both slots held is dropped without a reply.
Request repeating the last sequence number    The cached reply is sent again and nothing is executed, so no soft  retry
                                              reset is applied again.
Soft-reset bits among other operations        All operations run and the reply is sent, then the collected        reset_link to
                                              resets are applied together. The next request is executed after     reset_ctrl
                                              the 16-cycle pulse.
Register request during the flash read        Waits in the receive slots until the read and the register load     reset_ctrl_mdio,
                                              have finished. The load and a request never write the register      flash_valid
                                              file in one cycle.
Read of a counter of another domain           Returns a value that the counter held within the last three ctrl    reset_link,
                                              cycles. After a reset of its domain the counter reads 0 from the    reset_core,
                                              first request.                                                      reset_eth
Read of CNT_REQUESTS or CNT_LINK_LOSSES       Exact. CNT_REQUESTS advances after the last operation of a          retry
                                              request, so a read inside a request returns the count without it.
Read of STATUS while its inputs change        Each bit from another domain passes its own two-flop synchronizer,  none
                                              so a read returns every such bit as it was within the last three
                                              ctrl cycles, not all from one cycle.
Read of CAPTURE_STATUS or SLOTS_KEPT          Both come from one sram word sampled by one handshake, so the free  capture_refusals
                                              count, busy bits, result, command count and kept slots of one word
                                              agree. Bit 8 (trigger armed) comes from the core on its own
                                              synchronizer. Two reads in one request may see different words.
Read of CLOCK_FREQi at its update             The register is written once per millisecond in one ctrl cycle, so  none
                                              a read returns the whole old or the whole new value.
MAC address write during a frame              The new address reaches the MAC within a microsecond. The MAC       registers
                                              reads it byte by byte, so a frame whose header is being sent or
                                              received at that moment can carry or be filtered on bytes of both
                                              addresses. The reply to that request may use either address.
============================================  ==================================================================  ====================

6.2 Occasions and Reports
-------------------------

The requests that meet in the store, the report builder and the MAC are
listed below.

============================================  ==================================================================  ====================
Requests that meet                            Outcome                                                             Case
============================================  ==================================================================  ====================
Frames of two lanes that end close together   The store decides each frame at its end word. Two frame ends less   short, restart_skew
                                              than 61.5 ns apart at the pins (111.5 ns for a frame cut short)
                                              can reach the store in either order, and ends further apart keep
                                              their order, while the link FIFO is not full. While it is full,
                                              words wait in the 16-word lane FIFOs and the order is free over a
                                              longer interval.
Drop event and detection report ready         The report of the lower tag leaves first (Section 6 of the          overrun, replay_live
                                              specification orders them by tag).
Link loss while an occasion fills             The filling occasion is dropped with reason 3. A replayed occasion  link_loss,
                                              that fills is not dropped, and its words keep arriving.             clock_stop_frame
Report and register reply ready together      The report is sent first. A frame on the wire is never cut.         none that forces the
                                                                                                                  tie
Report ready during a readout frame           The report waits for the end of that frame, at most one frame of    latency_30khz,
                                              256 words, and then leaves before any further readout frame or      latency_15khz
                                              reply. It is discarded only if it would then start more than one    (release runs)
                                              slot after its occasion's last bin, and the latency of Section 2.4
                                              of the specification includes the wait.
Report and readout frames, PHY link down      The report is discarded and CNT_DISCARDED advances. Readout frames  link_down,
                                              and replies are sent as usual, whatever the link state, and are     mdio_link, reports
                                              never discarded or counted.                                         only
============================================  ==================================================================  ====================

The interval of the first row is derived as follows. A lane writes the
END word of a frame into its lane FIFO a fixed number of link_sclk cycles
after the 4-bit input word that holds the last bit of the K29.7. Lanes differ
only in their input delay, at most 127 taps of the assumed 25 ps (3.2 ns,
External Interface Timing Section 3). While the link FIFO is not full the
merge advances on every cycle and visits each lane once in 8 cycles. A
word can be taken from the second cycle after it is written, so an END
word that finds its lane FIFO empty leaves the merge 2 to 9 cycles after
it is written. Two END words written 7 or more cycles apart therefore keep
their order, and words written closer can leave in either order. At the
pins this is ``7 x 8.33 + 3.2 = 61.5`` ns. An END word finds its lane FIFO
empty when it follows the previous word of its lane by at least 8 cycles,
as it does 12 or 13 cycles after the last bin word of a whole frame. The
END word of a frame cut fewer than 8 cycles after its lane's previous
word can wait one more visit, up to 15 cycles, and its interval is
``13 x 8.33 + 3.2 = 111.5`` ns.

6.3 Capture, Readout and Replay
-------------------------------

The requests that meet on an SRAM slot, the SRAM bus or the trigger are
listed below. The slot table changes for one message or one command per
cycle, and a command executes while the message pipeline stands still, so
a release and a Decide never meet in one cycle.

============================================  ==================================================================  ====================
Requests that meet                            Outcome                                                             Case
============================================  ==================================================================  ====================
Readout of a slot being recorded              Refused with result 2, because only kept slots are read.            capture_refusals,
                                                                                                                  reset_sram_capture
Readout during a readout                      Refused with result 3.                                              capture_refusals
Readout and replay at once                    Both run, of the same slot or of two slots. SRAM reads alternate    capture_refusals
                                              between them in the cycles that no recording write takes.
Replay request during a replay                Refused with result 3 while one is offered or running.              capture_refusals
Replay request during live traffic            Accepted. The replay starts when no occasion fills, a store buffer  replay_live,
                                              is free and the drop queue has room, and live occasions that open   capture_refusals
                                              while it fills are dropped with reason 7.
Readout during live traffic                   Accepted. Recording writes have priority at the SRAM, and readout   readout_live
                                              frames leave after reports and replies.
Release of a slot under readout or replay     Refused with result 3, also while the replay is only offered.       capture_refusals
Two capture commands                          The first passes the ctrl to sram handshake in about 0.1 us, so     none
                                              the commands of one request all arrive. A command written while
                                              the previous one still waits for the handshake replaces it, which
                                              happens only while the sram domain is in reset, and the command
                                              count then advances once for both.
Arm command and trigger evaluation            An arm that reaches the core by the cycle after the builder         capture_replay, arm
                                              chooses a report applies to that report. Two arms before one        well ahead only
                                              evaluation arm the trigger once. An arm written during a core
                                              reset is lost.
CFG_CAPTURE write and trigger evaluation      Mode, enable, continuous flag and argument reach the core in one    none
                                              word, so a report is evaluated under the old or the new settings
                                              as a whole, from about 1 us after the write. Mode 2 takes its
                                              preamble hit one cycle before the evaluation, so an argument that
                                              arrives in that cycle is not yet applied.
Recording enable cleared while recording      The occasion stays recorded to its end. Its slot is freed when its  none
                                              report is built, and the report has the captured flag clear.
Frames of two occasions in one store buffer   An occasion that opens in a buffer holding a frame begun before     none, store
                                              another occasion opened there is not recorded (mixed Open,          testbench only
                                              specification Section 11.6), nor is an occasion dropped at its
                                              open with reason 4. Its report has the captured flag clear.
Open with fewer than two free slots           Not recorded, and the report has the captured flag clear.           no_free_slot
Recording while small occasions follow at     Link frames are taken at the full rate. Bins or profiles that find  link_under_profiles_capture
the full link rate                            the capture path full are dropped, the occasion that lost them is
                                              not kept, and its report has the captured flag clear.
Open of a recording while the profiles of     Every profile word goes to the slot of its own occasion, and the    capture_open_profiles,
the occasion before are written               slot just opened takes none of them.                                capture_back_to_back
Capture command during an sram reset          The command waits in ctrl until the sram domain has left reset,     reset_sram_capture
                                              and a later command replaces it. A command inside the handshake
                                              when the reset starts is lost. Result and count read 0 after the
                                              reset.
============================================  ==================================================================  ====================

6.4 Soft Resets and Transfers in Flight
---------------------------------------

The outcomes of a reset of each domain against the transfers that it can
meet are listed below. A request in the first cycle after any soft reset
is executed normally. Section 9 of the specification gives the scope of
each reset.

============================================  ==================================================================  ====================
Requests that meet                            Outcome                                                             Case
============================================  ==================================================================  ====================
Link reset during frames                      Frames on the lanes are cut and lost, and the link FIFO is emptied  reset_link
                                              on both sides. An occasion whose first frames were cut never
                                              opens, and an open one completes from later frames or times out
                                              with reason 1.
Core reset during an occasion                 The filling occasion and every occasion that waits or is processed  reset_core
                                              are discarded without reports. Frames that continue across the
                                              reset are ignored up to the next frame start, and reports already
                                              in the eth_tx buffer leave.
Core reset during recording or replay         The core sends Flush, which frees every recording slot and          none
                                              abandons an offered or running replay, whose occasion is discarded
                                              in the store. Status, Offer and replay words that arrive before
                                              Flush done are discarded. Kept slots stay, and the host may
                                              request the replay again.
eth reset during frames                       The frame on the wire is cut, and the report, request, reply and    reset_eth
                                              readout FIFOs and both frame buffers are emptied. A report in
                                              transfer is lost. A request frame that starts in the first cycle
                                              after the reset is filtered on the address already known.
eth reset during a readout                    The readout FIFO is emptied on both sides and the sram side ends    none
                                              the readout, so CAPTURE_STATUS bit 9 clears. The host sends the
                                              command again.
eth reset while a reply waits                 The reply is lost. ctrl keeps it in the reply cache, so a retry of  none
                                              the request is answered without executing it again.
sram reset during recording                   Every slot is freed, kept slots included, and the recording is      reset_sram_capture,
                                              lost. A report whose Status said recorded before the reset still    flag not compared
                                              has the captured flag set when its trigger fires, although nothing
                                              is kept.
sram reset during a readout                   The readout ends. The frame on the wire ends at the next word       none
                                              boundary with fewer words than its count, and no further frame
                                              follows.
sram reset during a replay                    An offered replay is dropped. A running replay stops, and its       none
                                              occasion in the store times out with reason 1.
ctrl reset during traffic                     The RW registers return to their defaults and the flash sector is   reset_ctrl,
                                              read again, while the occasion flow, the committed set and the      reset_ctrl_mdio
                                              MDIO master continue. Requests wait for the flash read.
============================================  ==================================================================  ====================

6.5 MDIO and Flash
------------------

The requests that meet at the MDIO and flash masters are listed below.

============================================  ==================================================================  ====================
Requests that meet                            Outcome                                                             Case
============================================  ==================================================================  ====================
MDIO command during a poll                    Starts when the poll frame ends.                                    none
Poll due while a host command pends           The host command goes first, and the poll starts when its frame     none
                                              ends.
MDIO command while a host command pends       Refused, MDIO_STATUS bit 17 set until the next accepted command.    mdio_link
Poll due during the flash read                Waits until the read has finished.                                  none
Host read of PHY register 1                   Returns the register in MDIO_STATUS and leaves the polled link      none
                                              state unchanged.
MDIO_CONTROL write and a pending command      The command uses the PHY address held when its frame starts.        none
============================================  ==================================================================  ====================

7. Pin and Bank Plan
====================

7.1 Banks
---------

The pins are placed by bank, and each bank's VCCIO follows from the I/O
standard of its pins. The link is placed in left bank 6 at 2.5 V, which
the LVDS inputs and their on-chip 100 ohm differential termination
require. The SRAM fills right banks 2 and 3 at 3.3 V and takes 66 of their
67 balls. RGMII, MDIO, the PHY reset, the oscillator and the LEDs are
placed in top banks 0 and 1 at 3.3 V. Bank 8 holds the configuration
flash on its dedicated pins at 3.3 V, and bank 7 is spare. Banks 4 and 5
have no balls in this package. The banks are listed below.

======  ======  ==============  ======================================================
Bank    VCCIO   Balls used      Use
======  ======  ==============  ======================================================
0       3.3 V   8 of 27         Oscillator on ULC_GPLL1T_IN, MDC, MDIO, PHY reset, LEDs
1       3.3 V   12 of 33        RGMII, RXC on PCLKT1_0
2       3.3 V   33 of 34        SRAM data 0 to 32
3       3.3 V   33 of 33        SRAM address, clock, control, data 33 to 35
6       2.5 V   18 of 33        8 LVDS lanes and the forwarded clock on PCLKT6_0
7       3.3 V   0 of 32         Spare
8       3.3 V   3 of 13         Configuration flash, SN/CSN, D0/MOSI, D1/MISO
======  ======  ==============  ======================================================

A differential pair occupies its true ball and the complement ball of the
same PIO site, and only the true ball is named in the LPF. The flash clock
is the dedicated configuration clock, driven through ``USRMCLK``.

7.2 Pins
--------

The table below is generated from the pin plan in ``tools/gen_lpf.py`` by
``python3 tools/gen_lpf.py --table``, which also writes
``constraints/prach_top.lpf``. The balls, banks and pairs come from the
Trellis database of the LFE5U-85F in the CABGA381 package.

==============  =====  ======  ========  ========  ==================================
Port            Ball   Bank    Pair      Standard  Note
==============  =====  ======  ========  ========  ==================================
link_clk_p      H2     6       G1        LVDS      Forwarded link clock on PCLKT6_0
link_data_p[0]  J4     6       J5        LVDS      Lane 0
link_data_p[1]  J3     6       K3        LVDS      Lane 1
link_data_p[2]  K2     6       J1        LVDS      Lane 2
link_data_p[3]  H1     6       K1        LVDS      Lane 3
link_data_p[4]  K4     6       K5        LVDS      Lane 4
link_data_p[5]  L4     6       L5        LVDS      Lane 5
link_data_p[6]  M4     6       N5        LVDS      Lane 6
link_data_p[7]  N4     6       P5        LVDS      Lane 7
sram_dq[0]      C18    2       \-        LVCMOS33  \-
sram_dq[1]      D17    2       \-        LVCMOS33  \-
sram_dq[2]      E16    2       \-        LVCMOS33  \-
sram_dq[3]      F16    2       \-        LVCMOS33  \-
sram_dq[4]      D18    2       \-        LVCMOS33  \-
sram_dq[5]      E17    2       \-        LVCMOS33  \-
sram_dq[6]      E18    2       \-        LVCMOS33  \-
sram_dq[7]      F18    2       \-        LVCMOS33  \-
sram_dq[8]      F17    2       \-        LVCMOS33  \-
sram_dq[9]      G18    2       \-        LVCMOS33  \-
sram_dq[10]     G16    2       \-        LVCMOS33  \-
sram_dq[11]     H16    2       \-        LVCMOS33  \-
sram_dq[12]     H18    2       \-        LVCMOS33  \-
sram_dq[13]     H17    2       \-        LVCMOS33  \-
sram_dq[14]     J17    2       \-        LVCMOS33  \-
sram_dq[15]     J16    2       \-        LVCMOS33  \-
sram_dq[16]     K16    2       \-        LVCMOS33  \-
sram_dq[17]     K17    2       \-        LVCMOS33  \-
sram_dq[18]     C20    2       \-        LVCMOS33  \-
sram_dq[19]     D19    2       \-        LVCMOS33  \-
sram_dq[20]     D20    2       \-        LVCMOS33  \-
sram_dq[21]     E19    2       \-        LVCMOS33  \-
sram_dq[22]     E20    2       \-        LVCMOS33  \-
sram_dq[23]     F19    2       \-        LVCMOS33  \-
sram_dq[24]     F20    2       \-        LVCMOS33  \-
sram_dq[25]     G20    2       \-        LVCMOS33  \-
sram_dq[26]     G19    2       \-        LVCMOS33  \-
sram_dq[27]     H20    2       \-        LVCMOS33  \-
sram_dq[28]     J18    2       \-        LVCMOS33  \-
sram_dq[29]     K18    2       \-        LVCMOS33  \-
sram_dq[30]     J19    2       \-        LVCMOS33  \-
sram_dq[31]     K19    2       \-        LVCMOS33  \-
sram_dq[32]     J20    2       \-        LVCMOS33  \-
sram_addr[0]    L20    3       \-        LVCMOS33  \-
sram_addr[1]    M20    3       \-        LVCMOS33  \-
sram_addr[2]    L19    3       \-        LVCMOS33  \-
sram_addr[3]    M19    3       \-        LVCMOS33  \-
sram_addr[4]    L16    3       \-        LVCMOS33  \-
sram_addr[5]    L17    3       \-        LVCMOS33  \-
sram_addr[6]    L18    3       \-        LVCMOS33  \-
sram_addr[7]    M18    3       \-        LVCMOS33  \-
sram_addr[8]    N16    3       \-        LVCMOS33  \-
sram_addr[9]    M17    3       \-        LVCMOS33  \-
sram_addr[10]   N18    3       \-        LVCMOS33  \-
sram_addr[11]   P17    3       \-        LVCMOS33  \-
sram_addr[12]   N17    3       \-        LVCMOS33  \-
sram_addr[13]   P16    3       \-        LVCMOS33  \-
sram_addr[14]   R16    3       \-        LVCMOS33  \-
sram_addr[15]   R17    3       \-        LVCMOS33  \-
sram_addr[16]   T16    3       \-        LVCMOS33  \-
sram_addr[17]   N19    3       \-        LVCMOS33  \-
sram_addr[18]   N20    3       \-        LVCMOS33  \-
sram_addr[19]   P19    3       \-        LVCMOS33  \-
sram_clk        P18    3       \-        LVCMOS33  \-
sram_ce_n       P20    3       \-        LVCMOS33  \-
sram_we_n       R20    3       \-        LVCMOS33  \-
sram_oe_n       T20    3       \-        LVCMOS33  \-
sram_adv_n      U20    3       \-        LVCMOS33  \-
sram_bw_n[0]    T19    3       \-        LVCMOS33  \-
sram_bw_n[1]    R18    3       \-        LVCMOS33  \-
sram_bw_n[2]    U19    3       \-        LVCMOS33  \-
sram_bw_n[3]    T18    3       \-        LVCMOS33  \-
sram_zz         U18    3       \-        LVCMOS33  \-
sram_dq[33]     U17    3       \-        LVCMOS33  \-
sram_dq[34]     U16    3       \-        LVCMOS33  \-
sram_dq[35]     T17    3       \-        LVCMOS33  \-
osc_50m         A6     0       \-        LVCMOS33  Board oscillator on ULC_GPLL1T_IN
rgmii_rxc       B12    1       \-        LVCMOS33  PHY receive clock on PCLKT1_0
rgmii_rx_ctl    A12    1       \-        LVCMOS33  \-
rgmii_rxd[0]    A13    1       \-        LVCMOS33  \-
rgmii_rxd[1]    B13    1       \-        LVCMOS33  \-
rgmii_rxd[2]    C13    1       \-        LVCMOS33  \-
rgmii_rxd[3]    D13    1       \-        LVCMOS33  \-
rgmii_txc       A14    1       \-        LVCMOS33  \-
rgmii_tx_ctl    C14    1       \-        LVCMOS33  \-
rgmii_txd[0]    D14    1       \-        LVCMOS33  \-
rgmii_txd[1]    A15    1       \-        LVCMOS33  \-
rgmii_txd[2]    B15    1       \-        LVCMOS33  \-
rgmii_txd[3]    C15    1       \-        LVCMOS33  \-
mdc             A7     0       \-        LVCMOS33  \-
mdio            A8     0       \-        LVCMOS33  \-
phy_rst_n       B8     0       \-        LVCMOS33  \-
led[0]          C8     0       \-        LVCMOS33  \-
led[1]          D8     0       \-        LVCMOS33  \-
led[2]          E8     0       \-        LVCMOS33  \-
led[3]          D9     0       \-        LVCMOS33  \-
flash_cs_n      T2     8       \-        LVCMOS33  Configuration flash select, SN/CSN
flash_mosi      W2     8       \-        LVCMOS33  Configuration flash D0/MOSI
flash_miso      V2     8       \-        LVCMOS33  Configuration flash D1/MISO
==============  =====  ======  ========  ========  ==================================

Every LVCMOS33 output and bidirectional pin has ``DRIVE=8`` and
``SLEWRATE=FAST``. The LVCMOS33 inputs carry the I/O standard only, and
every LVDS input has ``DIFFRESISTOR=100``. The LPF also gives the
frequencies of the three clock inputs (``osc_50m`` 50 MHz, ``link_clk_p``
240 MHz and ``rgmii_rxc`` 125 MHz), which ``tools/check_constraints.py``
compares with its own list.
