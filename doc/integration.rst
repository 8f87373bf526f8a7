Musselshell-EC integration notes
================================

Musselshell-EC is a 32-channel G.168 line echo canceller on one die with a 48-pad ring. It takes Rin and Sin from
8.192 Mb/s TDM streams and returns Sout and a retimed Rout on the same kind of streams. It is configured over SPI and has
no other host interface. The pads, their order and their supplies are given in the Musselshell-EC pad list, and the
ports, registers and protocols in the Musselshell-EC interface document.

Hand-off views
--------------

The hand-off consists of the views below, all taken from the routed design.

============== =====================================================================================
view           content
============== =====================================================================================
GDS            full die with pad ring, seal ring and fill
LEF            abstract of the die with its 48 pads
Liberty        timing views at the slow, typical and fast corners
netlist        Verilog netlist after routing, with scan
SPEF           extracted parasitics for each corner
SDC            constraints for the ``func``, ``bist`` and ``shift`` modes (capture mode planned)
============== =====================================================================================

Timing at the pads is given in the Musselshell-EC budgets, section Port budgets.

Supplies
--------

=========== ============ ================ ============================================
supply      nominal      range            pads
=========== ============ ================ ============================================
VDD         1.2 V        1.08 to 1.32 V   eight, two on each side
VSS         0 V                           eight, two on each side
IOVDD       3.3 V        3.0 to 3.6 V     four, one on each side
IOVSS       0 V                           four, one on each side
=========== ============ ================ ============================================

The ranges are those of the kit's timing corners. Every supply pad should be bonded, because the static IR-drop budget
assumes that the core current enters through all eight VDD and eight VSS pads.

Clocks
------

================ ====================== ====================================================================
clock pad        source on the board    requirement
================ ====================== ====================================================================
``clk``          oscillator             104 MHz. The frame of 13,000 core cycles relies on this rate.
``tdm_clk``      TDM highway            8.192 MHz, 1,024 periods from one ``tdm_fs`` pulse to the next
``spi_sclk``     host                   20 MHz at most, SPI mode 0, low between transfers
================ ====================== ====================================================================

The three clocks may be fully asynchronous to each other.

Reset and first access
----------------------

``rst_n`` must be held low for at least 500 ns while ``clk`` and ``tdm_clk`` run. The first SPI transfer may start
100 ns after ``rst_n`` rises, and ``spi_cs_n`` must stay high for at least 100 ns between transfers. A write takes
effect within eight core cycles of its 24th ``spi_sclk`` edge.

During reset ``tdm_sout`` and ``tdm_rout`` are in high impedance, because the TDM port is held in reset with the rest of
the die, and ``spi_miso`` is in high impedance while ``spi_cs_n`` is high. ``irq`` and ``bist_fail`` are low after reset.
The first frame pulse after reset starts reception, and the second hands the first whole frame to the core. Until the
first processed frame is sent, the mapped slots carry the silence code of their law.

Test pins
---------

In operation ``test_mode``, ``scan_en`` and ``scan_in[3:0]`` must be tied low, and ``scan_out[3:0]`` may be left open.
``bist_fail`` can be left open or wired to a test point. The scan and BIST procedures are given in the Musselshell-EC test
note.

Setup for operation
-------------------

The slot map and the laws may change only while the TDM port is held in reset, so the port is held in reset while they
are written.

====== ============================================================================================================
step   SPI access
====== ============================================================================================================
1      Write ``CONTROL`` (0x01) = 0x0001 to hold the TDM port in reset.
2      Write ``LAW_LO`` (0x0A) and ``LAW_HI`` (0x0B), 1 for each A-law channel.
3      Write ``SLOT_MAP[c]`` (0x20 + c) = 0x80 + slot for each channel in use.
4      Change ``MU``, ``DELTA``, ``POWER_FLOOR``, ``DT_THRESHOLD``, ``HOLDOFF``, ``RECOVERY``, ``SX_FLOOR``,
       ``GAIN_FLOOR`` and the ALC registers only where the reset values do not suit.
5      Write ``ENABLE_LO`` (0x08) and ``ENABLE_HI`` (0x09) for the channels that carry calls.
6      Write ``CONTROL`` = 0x0000, or 0x0030 to enable the BIST-done and frame-overrun interrupts.
====== ============================================================================================================

Channel enables and parameters may be changed at any time during operation. They are sampled at each frame start, and a
channel whose enable goes from 0 to 1 starts from zero coefficients. A disabled channel passes Sin to Sout unchanged, and
Rout always carries Rin, retimed to the Sout frame.

``irq`` is high while an enabled bit of ``IRQ_STATUS`` (0x04) is set, and each bit is cleared by writing 1 to it.
``FRAME_OVERRUN`` in ``STATUS`` means that a frame's processing did not end before the next frame arrived. It is not
expected at 104 MHz, and it points to a clock or frame-pulse fault on the board.
