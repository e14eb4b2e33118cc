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
standards are given in the pin plan of Section 6 and in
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

The flash clock leaves through ``USRMCLK`` and has no port.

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

The running disparity of each lane starts negative after alignment. A code
group that is not in the table, or that violates running disparity, is a
code error.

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
delay over every tap while it receives idles, records the widest run of taps
on which commas are found at one fixed bit position, and settles in the
middle of that run. The lane then locks word alignment to the comma and
reports itself aligned. A lane loses alignment after 4 code errors within
256 characters or a comma found at another bit position. Frames are
accepted only on an aligned lane. Every lane is trained on its own and a
lane that loses alignment retrains without disturbing the others.

3. Registers
============

3.1 Access
----------

Registers are 32 bits wide at byte addresses that are multiples of 4. The
host reaches them with register request frames (Section 4.4). Staged
configuration registers take effect at the commit and are then copied into
every occasion that opens afterwards (Section 5 of the specification).
Writes to read-only registers and to unused addresses are ignored, and
reads of unused addresses return 0.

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
0x0014   CFG_SEARCH          RW      0x0000080D    Bits 7:0 NCS; 11:8 number of roots, 1 to 8
0x0018   CFG_C1              RW      0x00000200    Bits 15:0 C1, unsigned 8.8
0x001C   CFG_C2              RW      0x00000180    Bits 15:0 C2, unsigned 8.8
0x0020   CFG_ROOT0..7        RW      see below     Bits 7:0 physical root u, 1 to 138; one register each at 0x0020 to 0x003C
0x0040   HOST_MAC_HI         RW      0x0000FFFF    Bits 15:0 host MAC bytes 0 and 1
0x0044   HOST_MAC_LO         RW      0xFFFFFFFF    Host MAC bytes 2 to 5
0x0048   BOARD_MAC_HI        RW      0x00000200    Bits 15:0 board MAC bytes 0 and 1
0x004C   BOARD_MAC_LO        RW      0x00000001    Board MAC bytes 2 to 5
0x0050   CFG_CAPTURE         RW      0             Bits 2:0 trigger mode; 8 enable
0x0054   CFG_CAPTURE_ARG     RW      0             Preamble index or occasion number for the trigger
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

CFG_FORMAT resets to S = 16, R = 12, format B4, 15 kHz PRACH spacing and
uplink numerology 0. CFG_SEARCH resets to NCS = 13 and 8 roots. C1 resets
to 2.0 and C2 to 1.5. CFG_ROOT0 to CFG_ROOT7 reset to the roots 1, 138, 2,
137, 3, 136, 4 and 135. The uplink numerology gives the TA step (0 is
15 kHz, 1 is 30 kHz, 2 is 60 kHz).

3.3 Commit
----------

Writing 1 to CONTROL bit 0 copies every staged register of Section 3.2 from
0x0010 to 0x003C into the committed set and computes the inverse of each
root modulo 139. The committed set reaches the core domain through a
handshake and STATUS bit 14 reads 1 until the core has taken it. A commit
written while one is pending is applied after the pending one, with the
staged values at the time of the second write. The committed set is copied
into an occasion when its first frame opens it, so an occasion never sees a
commit that arrives while it is filling or being processed.

3.4 Soft Resets
---------------

Writing 1 to one of CONTROL bits 12:8 pulses the reset of that domain for
16 cycles of the ctrl clock. The reply to the request that writes the bit
is sent before the reset is applied (Section 4.4).

4. Ethernet Frames
==================

4.1 MAC
-------

The MAC runs RGMII at 1000 Mb/s full duplex. Every frame is Ethernet II
with EtherType 0x88B5 and a correct FCS, and frames are padded to the
64-byte minimum. Received frames with another EtherType, a bad FCS, or a
destination that is neither the board MAC nor broadcast are dropped.
Transmitted frames use the host MAC as destination and the board MAC as
source. Multi-byte payload fields are big-endian.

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

======  ===================================================================
Reason  Cause
======  ===================================================================
1       Timeout, the occasion was not complete one slot after its first frame
2       A frame of a newer occasion arrived before the occasion was complete
3       Link clock lost or a lane lost alignment while the occasion was filling
4       A header disagrees with the occasion's configuration
5       Overrun, no store buffer was free when the occasion opened
6       A frame of the occasion failed its CRC
7       Replay in progress, live occasion not processed
======  ===================================================================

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
value). Operations execute in order. A request whose sequence number equals
that of the last executed request is not executed again, and the last
reply is sent once more. A request with a bad count or an unknown opcode
is answered with status 1 and executes nothing. A new request that arrives
while one is executing waits in a 2-frame receive buffer, and requests
beyond that are dropped.

4.5 Frame Priority
------------------

A report that is ready when the MAC finishes a frame is sent before any
register reply or capture readout frame. A frame is never interrupted once
started. The core never waits for the MAC. While the PHY reports the link
down, and when a report would start more than one slot (500 us at 30 kHz,
1 ms at 15 kHz) after its occasion's last bin, the report is discarded and
CNT_DISCARDED and the header count advance.

5. SRAM Slot Layout
===================

The SRAM holds 2^20 words of 36 bits, divided into 32 slots of 32,768
words. A slot holds one occasion, laid out as below.

============  ========  ======================================================
Word offset   Words     Content
============  ========  ======================================================
0             1         Slot header, occasion number and configuration copy
1             26,688    Bins, vector j at 1 + 139 j, bin k at 1 + 139 j + k
26,689        1,536     Summed profiles, root r sample n at 26,689 + 192 r + n
28,225        up to 8   Report, 32 bits a word
============  ========  ======================================================

A bin word holds I in bits 31:16 and Q in bits 15:0. A profile word holds
bits 35:0 of the float format of Section 4.2 with the exponent limited to 4
bits. Capture, readout and replay are not yet built, and the SRAM pins are
held idle.
