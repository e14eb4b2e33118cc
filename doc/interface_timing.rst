.. ===========================================================================
.. interface_timing.rst : setup and hold budgets of the external interfaces
.. ===========================================================================

==============================
External Interface Timing
==============================

1. Design
=========

Every external interface of the detector is source synchronous or driven
from a forwarded clock, so each budget compares the valid window of the
data with the sampling window of the register that takes it, at the pins
and inside the device. nextpnr does not time the pins of the ECP5: its
I/O buffers are asynchronous start and end points and its I/O registers
carry fixed placeholder figures (``runs/hold.md``). The budgets below are
therefore derived by hand and are not checked by any tool.

Device figures come from the Trellis timing database that nextpnr is built
from, ``database/ECP5/timing/speed_8/cells.json`` and ``speed_7`` of the
Trellis installation (``/usr/local/share/trellis`` on the build machine).
Where a range is given it spans the minimum and maximum figures of the
entry. Every figure that comes from a board, a PHY, an SRAM or a flash
datasheet that is not known yet, or from a device property that the Trellis
data does not hold, is marked *assumed* and must be replaced before the
board is released. The margins are given for both grades, because the
interface clocks are the same at both grades and only the device delays
change. The terms tables list the grade-8 figures.

2. Device Figures
=================

The I/O cell figures used in the budgets are listed below, in ns.

==========================================  ============  ============  ===================================
Figure                                      Grade 8       Grade 7       Trellis entry
==========================================  ============  ============  ===================================
LVDS input, pad to fabric                   0.437         0.465-0.467   ``PIO:IOTYPE=LVDS`` PAD to PADDI
LVCMOS33 input, pad to fabric               0.921-0.970   0.956-1.055   ``PIO:IOTYPE=LVCMOS33`` PAD to PADDI
LVCMOS33 output, fabric to pad              1.819-2.193   1.903-2.433   ``PIO:IOTYPE=LVCMOS33`` PADDO to PAD
LVCMOS33 output enable to pad               2.113-2.542   2.158-2.783   ``PIO:IOTYPE=LVCMOS33`` PADDT to PAD
IDDRX2F data setup / hold to ECLK           0.284/0.098   0.365/0.055   ``IOLOGIC:MODE=IDDRX2F`` DI
IDDRX1F data setup / hold                   0.305/0.197   0.353/0.215   ``IOLOGIC:MODE=IDDRX1F`` DI
Input register setup / hold                 0.317/0.258   0.378/0.285   ``IOLOGIC:MODE=IREG`` DI
ODDRX1F clock to output                     0.739-0.743   0.861-0.865   ``IOLOGIC:MODE=ODDRX1F`` CLK to IOLDO
Output register clock to output             1.018         1.109         ``IOLOGIC:MODE=OREG`` CLK to IOLDO
Tristate register clock to output enable    0.763         0.898         ``IOLOGIC:MODE=TSREG`` CLK to IOLTO
==========================================  ============  ============  ===================================

The database holds no delay for the primary or edge clock networks, so the
insertion delay from a clock pin to an I/O register is not known. The
output figures are those of the database's own load, and the real load of
each net changes them. Treating the whole spread of a pad delay as skew
between two pins of one die is pessimistic, because pins of one bank track
each other, but no tighter figure is available.

3. Link Input
=============

Each of the eight LVDS lanes carries 480 Mb/s on both edges of the 240 MHz
forwarded clock, so one unit interval (UI) is 2.083 ns. The clock enters on
PCLKT6_0 and reaches the IDDRX2F registers as the edge clock through
ECLKSYNCB. Each lane trains its DELAYF tap to the centre of the widest run
of good taps (``doc/interface.rst``, Section 2.4), which removes every
static skew between a lane and the clock, pad and board included. Only
the terms that are not static after training reduce the eye. They are
listed below.

==========================================  ========  ================================================
Term                                        ns        Source
==========================================  ========  ================================================
IDDRX2F setup plus hold window              0.382     Trellis, Section 2
Transmitter data-to-clock skew and DCD      0.300     *assumed*, front-end transmitter
Clock and data jitter at the receiver       0.150     *assumed*
Edge clock duty-cycle distortion            0.100     *assumed*, both edges sample
Drift of the edge-clock insertion delay     0.100     *assumed*, after training, over temperature
Drift of lane-to-clock board skew           0.050     *assumed*
DELAYF tap step                             0.025     *assumed*, the figure of ``sim/ecp5/delayf.v``
Total                                       1.107
==========================================  ========  ================================================

The eye left for margin is ``2.083 - 1.107 = 0.976`` ns, which training
splits into the setup and hold margins below.

=======  ============  ============
Grade    Setup margin  Hold margin
=======  ============  ============
8        0.488 ns      0.488 ns
7        0.469 ns      0.469 ns
=======  ============  ============

At grade 7 the IDDRX2F window is 0.420 ns. Training needs a delay range
of at least one UI to find a whole eye, and 128 taps of the assumed
25 ps give 3.2 ns.

4. RGMII Receive
================

The PHY adds its internal receive delay, so RXC arrives centred in the
data eye and RXD and RX_CTL are sampled in IDDRX1F on RXC itself. RXC
enters on PCLKT1_0 and reaches the IDDRX1F through a global buffer. The
PHY figures are taken as the RGMII 2.0 limits for a transmitter with
internal delay, because the PHY is not chosen. The terms are listed below.

==========================================  ============  ==========================================
Term                                        ns            Source
==========================================  ============  ==========================================
Data valid before RXC at the pins           1.200         *assumed*, RGMII 2.0 TsetupT
Data valid after RXC at the pins            1.200         *assumed*, RGMII 2.0 TholdT
RXC to RXD board skew                       0.050         *assumed*
Data pad to IDDRX1F                         0.921-0.970   Trellis
RXC pad to global buffer                    0.921-0.970   Trellis
Global insertion to the IDDRX1F, G          unknown       not in the Trellis data
IDDRX1F setup / hold                        0.305/0.197   Trellis
==========================================  ============  ==========================================

With the clock pad fast and the data pad slow for setup, and the reverse
for hold, the margins depend on the insertion delay G of the global clock
as given below.

=======  ==================  ==================
Grade    Setup margin        Hold margin
=======  ==================  ==================
8        0.796 + G(min) ns   0.904 - G(max) ns
7        0.698 + G(min) ns   0.836 - G(max) ns
=======  ==================  ==================

Hold is met only if the global clock reaches the IDDRX1F less than 0.90 ns
(grade 8) or 0.83 ns (grade 7) after the RXC input buffer. That delay must
be measured or taken from the vendor's data. If it is larger, RXD and
RX_CTL need an input delay of at least the difference (a DELAYG in each
IOLOGIC), or the PHY receive delay must be reduced by it.

5. RGMII Transmit
=================

TXD and TX_CTL leave ODDRX1F registers on eth_tx and TXC leaves an ODDRX1F
on eth_txc, which the io PLL places one 2 ns VCO period later. The PHY
adds no transmit delay, so TXC arrives 2 ns after each data transition,
half of the 4 ns DDR interval. The terms are listed below.

==========================================  ========  ==========================================
Term                                        ns        Source
==========================================  ========  ==========================================
Nominal TXC delay after data                2.000     io PLL, CLKOS2 one VCO period after CLKOS
Output pad spread, TXC against TXD          0.374     Trellis, LVCMOS33 PADDO to PAD
ODDRX1F clock-to-output spread              0.004     Trellis
Skew of the eth_tx and eth_txc globals      0.200     *assumed*
PLL output phase error                      0.100     *assumed*
Duty-cycle distortion                       0.050     *assumed*
TXC to TXD board skew                       0.050     *assumed*
PHY setup and hold                          1.000     *assumed*, RGMII 2.0 TsetupR and TholdR
==========================================  ========  ==========================================

The setup and hold margins are equal, because the clock sits in the middle
of the interval, and are given below.

=======  ============  ============
Grade    Setup margin  Hold margin
=======  ============  ============
8        0.222 ns      0.222 ns
7        0.066 ns      0.066 ns
=======  ============  ============

Grade 7 keeps 66 ps. The output spread dominates, and a measured skew of
the two globals or a PHY with a smaller window would widen the margin.

6. SRAM
=======

The SRAM is a 36-bit synchronous pipelined SRAM with no bus latency, run at
100 MHz from the sram clock. ``sram_clk`` leaves an ODDRX1F with D0 = 0 and
D1 = 1 (``rtl/sram/capture_pins.v``), so the forwarded clock is inverted and
its rising edge reaches the SRAM half a cycle after the internal edge that
launches address and control. Address, control and write data leave output
registers (OREG), the data enable leaves tristate registers (TSREG) and read
data enter input registers (IREG), all on the sram clock. Read data driven
after SRAM edge n+1 are registered on the internal edge 15 ns after that
SRAM edge. The SRAM figures are those of a typical part of this kind,
because the part is not chosen. The terms are listed below.

==========================================  ============  ==========================================
Term                                        ns            Source
==========================================  ============  ==========================================
sram_clk at the pin, ODDRX1F plus pad       2.558-2.936   Trellis
Address, control, data at the pin           2.837-3.211   Trellis, OREG plus pad
Skew of the sram global between I/O cells   0.200         *assumed*
Clock to signal board skew                  0.100         *assumed*
Flight time to the SRAM and back            0.800         *assumed*, 0.4 ns each way
SRAM input setup/hold                       1.500/0.500   *assumed*, SRAM datasheet
SRAM clock to output, maximum               3.500         *assumed*, SRAM datasheet
SRAM output hold, minimum                   1.500         *assumed*, SRAM datasheet
Read data pad to IREG                       0.921-0.970   Trellis
IREG setup/hold                             0.317/0.258   Trellis
==========================================  ============  ==========================================

The write margins compare the latest and earliest arrival of address,
control and data at the SRAM with the SRAM edge half a cycle later. At
grade 8 the setup margin is ``5 + 2.558 - 3.211 - 0.2 - 0.1 - 1.5 = 2.547``
ns and the hold margin ``5 + 2.837 - 2.936 - 0.2 - 0.1 - 0.5 = 4.101`` ns.
The read margins compare the read data at the IREG with the internal edge
15 ns after the SRAM edge that drives them. The setup margin is
``15 - 2.936 - 0.8 - 3.5 - 0.970 - 0.2 - 0.317 = 6.277`` ns and the hold
margin ``10 + 2.558 + 0.8 + 1.5 + 0.921 - 15 - 0.2 - 0.258 = 0.321`` ns, because
the data may change 1.5 ns after the next SRAM edge. The
margins are given below. Before the clock was inverted, the address could
change at the SRAM 0.40 ns before the edge that had to take the previous
one, which failed write hold by 0.899 ns at grade 8 and 1.086 ns at grade 7.

===========================================  =============  =============  =============  =============
Path                                         Grade 8 setup  Grade 8 hold   Grade 7 setup  Grade 7 hold
===========================================  =============  =============  =============  =============
Write, address, control and data             2.547          4.101          2.422          3.914
Read, registered 15 ns after the SRAM edge   6.277          0.321          5.769          0.535
===========================================  =============  =============  =============  =============

The read hold margin is the smallest and depends on the assumed output
hold of the SRAM and on the skew of the sram global. The bus turnaround
between a write and the next read (tristate registers, 2.113 to 2.542 ns
from enable to pad, and the SRAM's output enable and disable times) is not
budgeted here.

The SRAM model of the device-level testbench (``sim/sram/sram_nobl.v``)
runs with these figures in ps. It delays the forwarded clock and the
device outputs to the SRAM balls, drives read data unknown from the output
hold until the clock to output, and flags every change inside the SRAM
setup and hold windows and inside the IREG window at the device pins. The
corners are listed below.

======  ===========  ==========  ==============  ===============  =============================
Corner  Clock to     Outputs to  Read data       Read data        Use
        SRAM         SRAM        valid after     change after
                                 SRAM edge       SRAM edge
======  ===========  ==========  ==============  ===============  =============================
0       3147         3424        4870            2821             every CI case, typical
1       2958         3911        5448            2821             setup, ``run_sram_corners.sh``
2       3336         2937        5070            2243             hold, ``run_sram_corners.sh``
======  ===========  ==========  ==============  ===============  =============================

Corner 1 takes the earliest clock with the latest outputs and folds the
spread of the clock pin and the IREG skew into the read data, and corner 2
does the reverse. The capture cases passed at all three corners on the
commit that inverted the clock, and with the clock in phase corner 2
flagged 4,740 window violations in case ``reset_sram``.

7. SPI Flash
============

The configuration flash clock leaves the dedicated MCLK ball through
``USRMCLK`` and MOSI, MISO and the select use bank 8 pins. The flash master
(``rtl/ctrl/ctrl_flash.v``) runs SCK at 12.5 MHz from four ctrl cycles per
bit: SCK is low for two cycles and high for two. MOSI and the select change
with the falling SCK edge, and MISO is registered on the ctrl edge that
raises SCK, half an SCK period after the falling edge that shifts it out.
The delay through ``USRMCLK`` is not in the Trellis data, and nextpnr
treats that cell as an asynchronous end point. The terms are listed below.

==========================================  ========  ==========================================
Term                                        ns        Source
==========================================  ========  ==========================================
Half SCK period                             40.0      four cycles of the 50 MHz ctrl clock
Register to MCLK ball through USRMCLK       8.0       *assumed*, maximum
Register to MOSI ball, routing plus pad     5.2       *assumed* 3.0 routing, Trellis 2.193 pad
Flash input setup/hold                      2.0/3.0   *assumed*, flash datasheet
Flash clock low to output valid             7.0       *assumed*, flash datasheet
MISO ball to register, pad plus routing     4.0       *assumed* 3.0 routing, Trellis 0.970 pad
Register setup                              0.3       *assumed*
==========================================  ========  ==========================================

With up to 8 ns of skew between the SCK and MOSI paths, the flash sees
MOSI at least ``40 - 8 - 2 = 30`` ns before and ``40 - 8 - 3 = 29`` ns
after the rising SCK edge. MISO reaches its register at most
``8.0 + 7.0 + 4.0 + 0.3 = 19.3`` ns after the falling SCK edge, against
the 40 ns sampling point, which leaves 20.7 ns. The interface keeps more
than 20 ns at every point even if the assumed path delays double.

8. Open Items
=============

The figures below decide the budgets and must be confirmed. They are
listed in order of the margin at risk.

==========================================  ==========================================================
Figure                                      Budget that depends on it
==========================================  ==========================================================
Global insertion from RXC to the IDDRX1F    RGMII receive hold, Section 4
SRAM part, setup, hold, clock to output     SRAM read hold, Section 6, 0.321 ns left
Skew of the eth_tx and eth_txc globals      RGMII transmit, Section 5, 66 ps left at grade 7
Front-end transmitter skew and jitter       Link input, Section 3
USRMCLK delay and flash figures             SPI flash, Section 7, 20 ns left
DELAYF tap step                             Link training range, Section 3
==========================================  ==========================================================
