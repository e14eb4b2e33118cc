.. ===========================================================================
.. clock_reset.rst : clocks, domain resets and power-up order
.. ===========================================================================

==========================
Clock and Reset Plan
==========================

1. Design
=========

The detector runs in six clock domains. The 50 MHz board oscillator clocks
the ctrl domain directly and is the reference of two PLLs: the core PLL
gives the core clock, and the io PLL gives the sram clock and the two
125 MHz Ethernet transmit clocks. The link domain runs on the forwarded
link clock, and the Ethernet receive domain on the PHY receive clock. The
domains are specified in Section 8 of the specification, their resets in
Section 9 and every crossing between them in Section 10.

Every domain reset is asserted asynchronously and released on the second
edge of its own clock through ``cdc_reset_sync`` (two stages), and on the
third for the core units, which take registered copies. The ctrl domain
alone is reset by a counter on its own clock. The soft resets of
CONTROL bits 12:8 are 16-cycle pulses from ctrl, applied only after the
reply to the request that wrote them has left the MAC.

2. Clocks
=========

2.1 Sources
-----------

The clocks, their sources and the primitives that buffer or divide them
are listed below. The RTL instantiates no ``DCCA``. nextpnr puts every
clock but link_eclk on one of seven global buffers, fed from the two PLLs,
the link clock divider and the oscillator and RXC pins (``runs/hold.md``,
run 2 of ``runs/pnr-grade8.md``). link_eclk runs on the edge clock of
bank 6 from its ``ECLKSYNCB``.

==========  =========  =========  ====================================  ========================================
Clock       Grade 8    Grade 7    Source                                Primitive
==========  =========  =========  ====================================  ========================================
ctrl        50 MHz     50 MHz     ``osc_50m``, ball A6 (ULC_GPLL1T_IN)  none, global buffer
core        125 MHz    100 MHz    ``clocks.core_pll`` CLKOP             ``EHXPLLL``
sram        100 MHz    100 MHz    ``clocks.io_pll`` CLKOP               ``EHXPLLL``, forwarded by ``ODDRX1F``
eth_tx      125 MHz    125 MHz    ``clocks.io_pll`` CLKOS               ``EHXPLLL``
eth_txc     125 MHz    125 MHz    ``clocks.io_pll`` CLKOS2              ``EHXPLLL``, forwarded by ``ODDRX1F``
link_eclk   240 MHz    240 MHz    ``link_clk_p``, ball H2 (PCLKT6_0)    ``link.u_eclksync`` (``ECLKSYNCB``)
link_sclk   120 MHz    120 MHz    link_eclk                             ``link.u_clkdiv`` (``CLKDIVF``, DIV 2.0)
eth_rx      125 MHz    125 MHz    ``rgmii_rxc``, ball B12 (PCLKT1_0)    none, global buffer
==========  =========  =========  ====================================  ========================================

The ``ECLKSYNCB`` has ``STOP`` tied low and the ``CLKDIVF`` has ``RST``
and ``ALIGNWD`` tied low, so link_sclk runs whenever the forwarded clock
runs, also while the link domain is in reset. The PLLs run from
configuration on, since ``RST`` and ``STDBY`` are tied low.

Two pins carry clocks that the fabric makes from registers of the ctrl
domain and that drive no logic inside the device: ``mdc`` at 2.5 MHz and
the flash clock at 12.5 MHz, which leaves through ``USRMCLK`` with
``USRMCLKTS`` tied low.

2.2 PLL Settings
----------------

The settings of the two ``EHXPLLL`` instances of ``rtl/top/clock_gen.v``
are given below. Both PLLs take ``osc_50m`` on ``CLKI`` and feed back
from CLKOP (``FEEDBK_PATH`` CLKOP, ``CLKFB`` tied to the CLKOP net), so
the CLKOP frequency is 50 MHz x CLKFB_DIV / CLKI_DIV and the VCO runs at
CLKOP_DIV times that. ``PLLRST_ENA``, ``STDBY_ENABLE``, ``INTFB_WAKE`` and
``DPHASE_SOURCE`` are disabled, and CLKOS3 is unused.

=====================  ===================  ===================  ===================
Setting                core_pll, grade 8    core_pll, grade 7    io_pll
=====================  ===================  ===================  ===================
CLKI_DIV               2                    1                    1
CLKFB_DIV              5                    2                    2
Phase detector input   25 MHz               50 MHz               50 MHz
CLKOP_DIV              5                    6                    5
VCO                    625 MHz              600 MHz              500 MHz
CLKOP                  125 MHz, CPHASE 2    100 MHz, CPHASE 2    100 MHz, CPHASE 2
CLKOS_DIV              unused               unused               4
CLKOS                  unused               unused               125 MHz, CPHASE 2
CLKOS2_DIV             unused               unused               4
CLKOS2                 unused               unused               125 MHz, CPHASE 3
FPHASE, every output   0                    0                    0
LOCK                   ``core_locked``      ``core_locked``      ``io_locked``
=====================  ===================  ===================  ===================

CLKOS2 has the divider of CLKOS and one more VCO cycle of coarse phase,
so eth_txc follows eth_tx by 2 ns, which is 90 degrees at 125 MHz. The
grade is chosen by the ``GRADE`` parameter of ``prach_top``, which sets
``CORE_MHZ`` of ``clock_gen``. The lock outputs are read in STATUS bits
12:9 (core, eth and sram from ``io_locked``, link from the clock monitor).

2.3 Domains
-----------

The units in each domain are listed below. A FIFO or handshake between
two domains has one end in each.

==========  ==========================================================================
Clock       Units
==========  ==========================================================================
ctrl        ``ctrl_top``: request sequencer, register file, commit, soft-reset pulse,
            flash and MDIO masters, time base, clock monitor and meter, and the power-on
            counter of ``prach_top``
core        link FIFO read side and ``link_stage``, ``occasion_store``, ``dispatcher``,
            E ``engine_slice`` (correlator lane, ZC generator, IDFT engine, profile
            accumulator), ``reducer``, two ``peak_search``, ``report_builder``,
            ``capture_core``, ``reply_stage``, report FIFO write side
sram        ``capture_sram`` with its bus, readout and replay logic and the SRAM pin
            registers, the capture unit's command handshake, the sram ends of its
            three FIFOs
eth_tx      report and reply frame buffers, ``eth_readout``, ``eth_mac_tx``,
            ``eth_rgmii_tx`` data and control ``ODDRX1F``, readout FIFO read side
eth_txc     the ``ODDRX1F`` of ``rgmii_txc`` only
link_sclk   eight ``lane_rx`` with their ``DELAYF`` control, the ``IDDRX2F`` outputs,
            ``link_merge``, link FIFO write side, link counters, heartbeat
link_eclk   the ``ECLK`` input of the eight ``IDDRX2F`` only
eth_rx      ``eth_rgmii_rx`` (``IDDRX1F``), ``eth_mac_rx``, request FIFO write side
==========  ==========================================================================

Each monitored clock (link_sclk, core, eth_tx, eth_rx, sram) also drives
a free-running 18-bit counter without reset for the clock meter of ctrl
(interface guide Section 3.8).

3. Resets
=========

3.1 Domain Resets
-----------------

The domain resets, their sources and synchronizers are listed below.
Every synchronizer is a ``cdc_reset_sync`` of two stages, so each reset
is released on the second edge of the domain clock after its source
falls. The core units take one more registered stage and leave reset on
the third core edge. A soft bit is the CONTROL bit of Section 5, and
``link_lost`` is the output of the clock monitor (specification Section
9.2).

==========  ===========================================  ===========================  ====================
Domain      Asserted by                                  Synchronizer                 Reset net
==========  ===========================================  ===========================  ====================
ctrl        power-on counter                             none, counter on ctrl        ``ctrl_rst``
ctrl regs   ``ctrl_rst``, soft bit 12                    one ctrl register            ``regs_rst``
link        ``link_lost``, soft bit 8                    ``link.u_reset``             ``link_rst``
link lanes  ``link_lost``, soft bit 8                    ``u_lane.u_reset`` in each   ``lane_rst``
                                                         ``g_lane[i]``
link merge  ``link_lost``, soft bit 8, core reset        ``link.u_merge_reset``       ``merge_rst``
core        core PLL unlock, soft bit 9                  ``core_reset``, E + 1        ``slice_rst``,
                                                         copies, then one copy per    ``core_rst``, then
                                                         unit                         the unit copies
eth_rx      io PLL unlock, soft bit 10                   ``eth.u_rx_reset``           ``rx_rst``
eth_tx      io PLL unlock, soft bit 10                   ``eth.u_tx_reset``           ``tx_rst``
sram        io PLL unlock, soft bit 11                   ``sram_reset``               ``sram_rst``
MAC, rx     ``eth_ctrl_rst``                             ``eth.u_rx_power_reset``     ``rx_power_rst``
MAC, tx     ``eth_ctrl_rst``                             ``eth.u_tx_power_reset``     ``tx_power_rst``
==========  ===========================================  ===========================  ====================

The power-on counter is a 4-bit register of ``osc_50m`` with initial
value 0, and ``ctrl_rst`` is high until it reaches 15, which is 15 ctrl
cycles (300 ns) after configuration. A ctrl soft reset does not assert
``ctrl_rst``. It asserts ``regs_rst`` one ctrl cycle later for 16 cycles
and restarts the flash read (specification Section 9.3).

``eth_ctrl_rst`` is a register of ctrl, set by ``ctrl_rst`` and cleared
when the power-up flash read and register load have finished. It resets
the ctrl ends of the eth crossings (request and reply FIFOs, MAC address
handshakes, ``time_us``, CNT_DISCARDED, link state and reply-sent
synchronizers) and, through ``u_rx_power_reset`` and
``u_tx_power_reset``, the flags that mark the MAC addresses as received.
Those flags and the held addresses are not on ``rx_rst`` or ``tx_rst``, so
an eth reset keeps the last addresses.

The core reset leaves ``core_reset`` in E + 1 copies (8 at grade 8 and 9
at grade 7), one first stage feeding one last-stage flop per copy, each in
its own ``cdc_reset_stage`` kept in the hierarchy. ``slice_rst[e]`` feeds
only the copy of engine slice ``e`` and ``core_rst`` only the copies of
the other units, so every core unit and every core end of a crossing is
reset from a registered copy of its own, one stage behind (18 copies at
grade 8 and 19 at grade 7). The copies and the units they reset are listed
in specification Section 9.1. All of them leave reset on the same edge.
The link merge also takes the link core copy through
``link.u_merge_reset``, so a core reset restarts it.

The capture unit's readout FIFO takes ``~io_locked`` OR soft bit 10 as its
eth_tx reset directly, and its own synchronizers release its read side on
the same edge as ``tx_rst`` when the sram side is not in reset. The
command side of the capture unit runs on the sram clock and takes
``sram_rst``.

3.2 Crossing Resets
-------------------

Inside ``cdc_fifo``, ``capture_fifo``, ``cdc_handshake`` and ``cdc_gray`` a
further ``cdc_reset_sync`` on each side releases the OR of the two side
resets, so a reset of either side clears both, also when the other side's
clock has stopped (specification Section 9.1). The write side of a FIFO
and the source of a handshake stay not ready until they have seen the
other side leave reset through a ``cdc_sync``. A ``capture_fifo`` adds one
more pair for its word counts, and a ``cdc_gray`` has one on its
destination side only.

4. Power-Up Sequence
====================

The domains leave reset in the order below after configuration. The two
PLL lock times and the PHY's receive clock are outside the RTL, so the
order of the ctrl, core, sram and eth steps among themselves is not fixed.
Every step names what it waits for.

====  ==========  ===================================================  =====================================================
Step  Domain      Leaves reset                                         Then waits for
====  ==========  ===================================================  =====================================================
1     ctrl        15 ctrl cycles (300 ns) after configuration          nothing. The flash read starts at once, ``phy_rst_n``
                                                                       is held low for 500,000 cycles (10 ms) and MDIO
                                                                       polling runs, reading the link up
2     core        3 core cycles after the core PLL locks               the committed set (step 7). Until then ``cfg`` is 0.
                                                                       The capture path first sends Flush and discards
                                                                       replies until Flush done
3     sram        2 sram cycles after the io PLL locks                 commands from ctrl and messages from the core
4     eth_tx      2 eth_tx cycles after the io PLL locks               the MAC addresses (step 7)
5     eth_rx      2 RXC cycles after the io PLL locks, once the PHY    the MAC addresses (step 7)
                  drives RXC
6     link        2 link_sclk cycles after ``link_lost`` falls, which  lane training, bounded in interface guide
                  takes 64 heartbeat changes (4.3 us) after ctrl and   Section 2.4
                  the forwarded clock both run
7     MAC         flash read and register load finished, about 61 us   the first commit starts, and the core holds the set
                  after step 1 (specification Section 7.9)             after at most 138 ctrl cycles of inverse search and
                                                                       the handshake. ``eth_ctrl_rst`` falls one ctrl
                                                                       cycle later, the MAC address handshakes deliver,
                                                                       and the MAC then accepts and sends frames.
                                                                       Register requests execute from here
====  ==========  ===================================================  =====================================================

A PLL that loses lock asserts the resets of its domains again, and they
are released two cycles after lock returns. While ``link_lost`` is high
the link domain is held in reset and the core drops the filling occasion
(specification Section 9.2). The link clock is present again after 64
changes of the heartbeat, each within 1 us of the last, and the lanes then
train again.

The core compares frames with ``cfg`` only at a frame's end word, at
least 11 us after a frame's first character, so a frame that starts just
after a core reset is checked against the set that ctrl has offered again
by then. ``cfg_valid`` of ``ctrl_top`` is left unconnected in
``prach_top``.

5. Soft Resets
==============

A request that writes 1 to CONTROL bits 12:8 pulses the resets of those
domains (interface guide Section 3.4). The bits are listed below with the
pulse that carries them and the scope of each.

===========  ==========  ==============  ================================================  ======================================
CONTROL bit  Domain      Pulse           Clears                                            Keeps
===========  ==========  ==============  ================================================  ======================================
8            link        soft_reset[0]   lane training and alignment, decode, merge,       every other domain, the heartbeat
                                         link FIFO on both sides, CNT_CODE_ERRORS,
                                         CNT_ALIGN_LOSSES
9            core        soft_reset[1]   store, tags, last closed number, dispatcher,      kept SRAM slots, committed set in ctrl,
                                         slices, reducer, search units, builder, core      reports already in the eth_tx buffer
                                         counters, link, report and capture FIFOs,
                                         capture recording slots and an offered or
                                         running replay (by Flush)
10           eth_rx and  soft_reset[2]   receive slots, Ethernet link state, report,       MAC addresses held in the MAC, the
             eth_tx                      request, reply and readout FIFOs, report and      occasion flow
                                         reply buffers, CNT_DISCARDED, frame on the wire,
                                         the readout in progress
11           sram        soft_reset[3]   SRAM interface, slot table with every kept        occasion flow and reports
                                         slot, capture FIFOs, readout and replay,
                                         command result and count
12           ctrl        soft_reset[4]   RW registers, CNT_LINK_LOSSES, CNT_REQUESTS,      request path, reply cache, committed
                                         FLASH_STATUS, then the flash read again           set, time base, clock monitor, MDIO,
                                                                                           PHY reset timer
===========  ==========  ==============  ================================================  ======================================

Each pulse lasts 16 ctrl cycles (320 ns) from ``ctrl_soft_reset``, and all
bits of one request start on the same cycle. The reset of each domain is
asserted asynchronously at the pulse's first cycle and released on the
second edge of the domain clock after the pulse ends, the third for the
core units. The ctrl register
reset follows the pulse one ctrl cycle later.

The request that writes a soft-reset bit is answered before the reset
takes effect. ``ctrl_request`` executes every operation, sends the reply,
and then waits until the MAC's reply-sent toggle has changed, which is
after the last FCS byte has left, or until 50,000 ctrl cycles (1 ms) have
passed. Only then does it start the pulse, and it takes the next request
after the pulse has ended. A retry of the same sequence number is answered
from the reply cache, which a ctrl soft reset keeps, and applies no reset.

6. Checks
=========

The figures of this plan were read from the RTL of commit cfe631f. The
PLL settings, the ``cdc_reset_sync`` instances, the E + 1 last stages of
the core synchronizer and the unit copies were confirmed on the Yosys
hierarchy of ``prach_top`` at ``GRADE`` 8 and 7 (``hierarchy`` after
``read_verilog`` of ``rtl/sources.f``, then ``select -list`` of the reset
synchronizers, reset stages and clock primitives and ``dump`` of the
``EHXPLLL`` cells). The frequencies follow from those settings.

The power-up order was run in Icarus on the same RTL at grade 8, with the
stimulus of ``tb/top/prach_top_xcheck_tb.v`` (erased flash, idles on
every lane, RXC running) and a monitor of the reset nets, which is not
committed. The PLL models lock after 0.35 us, which says nothing of the
device. The times from configuration are given below.

==================================================  ==========
Event                                               Time, us
==================================================  ==========
``ctrl_rst`` falls                                  0.290
Both PLL models lock                                0.350
``core_rst``, ``slice_rst`` and ``tx_rst`` fall     0.366
``sram_rst`` falls                                  0.370
Core unit copies fall                               0.374
``link_lost`` falls                                 4.570
``link_rst`` falls                                  4.585
Flash read finished (``first_done``)                59.230
``eth_ctrl_rst`` falls                              59.250
MAC addresses received, eth_rx and eth_tx           59.380, 59.382
Committed set in the core (``cfg_valid``)           62.102
==================================================  ==========

With an erased flash no register is loaded, so a valid sector adds the
95 ctrl cycles (1.9 us) of the load to the four events from the end of
the flash read on. The time at which the lanes aligned is not listed,
because the stimulus has neither jitter nor lane skew. The training bound
is derived in interface guide Section 2.4. No part of this plan was
measured on a board.
