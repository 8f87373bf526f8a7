Musselshell-EC integration notes
================================

Musselshell-EC is a 32-channel G.168 line echo canceller on one die with a 48-pad ring, for a 48-pin QFN. It takes Rin
and Sin from 8.192 Mb/s TDM streams and returns Sout and a retimed Rout on the same kind of streams. It is configured
over SPI and has no other host interface. The ports, registers and protocols are specified in the Musselshell-EC
interface document, and the pads, their package pins and their supplies in the Musselshell-EC pad list.

The design is not signed off. The figures below name the run that gave them, and the known limits are listed at the
end.

Outline
-------

============================== =====================================================================================
item                           value
============================== =====================================================================================
die                            3,050 x 3,050 um, with seal ring and metal and active fill (run 35)
core                           2,320.32 x 2,313.36 um, 5.37 mm2 (run 35)
pads                           48, twelve on each side, 80 x 180 um pad cells of the kit's 3.3 V I/O library
bond pads                      70 x 70 um on TopMetal2, 191 um apart along each side, 70 um from the die edge
metal layers                   signals on Metal2 to Metal5, the supply grid on TopMetal1 and TopMetal2
============================== =====================================================================================

The bond pad centres and the package pin of every pad are given in the pad list.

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

The ranges are those of the kit's timing corners. IOVDD and IOVSS are the VDDIO and VSSIO of the requirements. Every
supply pad should be bonded, because the static IR-drop figure assumes that the core current enters through all eight
VDD and eight VSS pads.

Clocks
------

================ ====================== ====================================================================
clock pad        source on the board    requirement
================ ====================== ====================================================================
``clk``          oscillator             104 MHz. The frame of 13,000 core cycles relies on this rate.
``tdm_clk``      TDM highway            8.192 MHz, 1,024 periods from one ``tdm_fs`` pulse to the next
``spi_sclk``     host                   20 MHz at most, SPI mode 0, low between transfers
================ ====================== ====================================================================

The three clocks may be fully asynchronous to each other. Sign-off allows 0.3 ns of setup and 50 ps of hold
uncertainty on every clock, with 5% on-chip variation.

Port timing
-----------

Port timing is given at the package pins against the rising edge of the interface's clock at its pin, with every
output driving 10 pF. The derivation of these budgets is in the Musselshell-EC budgets, section Port budgets.

===================================== ============ ======================== ====================================
ports                                 clock        inputs                   outputs
===================================== ============ ======================== ====================================
``tdm_fs``, ``tdm_rin``, ``tdm_sin``  ``tdm_clk``  valid 54.93 ns after the
                                                   edge at most, held 2 ns
``tdm_sout``, ``tdm_rout``            ``tdm_clk``                           valid 12 ns after the edge
``spi_cs_n``, ``spi_mosi``            ``spi_sclk`` valid 22.5 ns after the
                                                   edge at most, held 2 ns
``spi_miso``                          ``spi_sclk``                          valid 12 ns after the falling edge
``irq``, ``bist_fail``                ``clk``                               valid 12 ns after the edge
``scan_in[3:0]``, ``scan_out[3:0]``   ``clk`` at   valid 18 ns after the    valid 12 ns after the edge
in shift                              40 ns        edge at most, held 2 ns
===================================== ============ ======================== ====================================

``rst_n`` is asynchronous, and ``test_mode`` and ``scan_en`` are static in operation. In operation the scan inputs are
held low, so their timing against ``clk`` at 104 MHz serves the static timing alone. The Liberty views give each port's
setup, hold and clock-to-out at each corner, as the die was routed.

Reset and first access
----------------------

``rst_n`` must be held low for at least 500 ns while ``clk`` and ``tdm_clk`` run. The first SPI transfer may start
100 ns after ``rst_n`` rises, and ``spi_cs_n`` must stay high for at least 100 ns between transfers. A write takes
effect within eight core cycles of its 24th ``spi_sclk`` edge.

During reset ``tdm_sout`` and ``tdm_rout`` are in high impedance, because the TDM port is held in reset with the rest of
the die. ``spi_miso`` is driven whenever ``spi_cs_n`` is low, also during reset, so the host should hold ``spi_cs_n``
high until the first transfer. ``irq`` and ``bist_fail`` are low after reset. The first frame pulse after reset starts
reception, and the second hands the first whole frame to the core. Until the first processed frame is sent, the mapped
slots carry the silence code of their law.

Two register bits reset parts of the die alone: ``CONTROL`` bit 0 holds the TDM port in reset, with ``tdm_sout`` and
``tdm_rout`` in high impedance, and ``CONTROL`` bit 1 holds the core datapath in reset. Their effect is specified in the
Musselshell-EC interface document, section Resets.

Power and IR drop
-----------------

================================================= ============= ====================================================
figure                                            value         run and source
================================================= ============= ====================================================
standard-cell power, full load, typical corner    9.105 mW      run 35, ``scripts/idle_power.sh`` on the bench's
                                                                sustained workload
standard-cell power, idle, typical corner         0.405 mW      run 35, every channel disabled and frames running
idle against full load                            4.5%          run 35, limit 15%
power at full load, sign-off                      11.957 mW     run 35, sign-off ``power`` at typical, goal 12.5 mW
of which the clock network                        3.111 mW      run 35, sign-off ``power``'s clock figure
static IR drop per rail                           0.114%        run 35, sign-off ``ir`` passes (limit 3%)
================================================= ============= ====================================================

The power figures cover the standard cells alone. They come from the activity of the bench's workload and idle runs on
the final netlist over four frames, with its extracted parasitics. The SRAM macros and the pad ring are not included, so
the supply should be sized with margin over these figures.

Hand-off views
--------------

``make views`` builds the views from the final database into ``build/views``. ``make check-views`` then reads each one
back with another tool: the GDS with KLayout, and the LEF, the Liberty models, both netlists and the SPEF with OpenROAD.
It compares each model's clock-to-out of ``tdm_sout``, ``tdm_rout`` and ``spi_miso`` at 10 pF with sign-off's port
timing at the same corner, and fails when they differ by more than 0.5 ns after the model is scaled by the 5% late
derate. ``make check-views`` needs a whole sign-off run in ``build/signoff/musselshell``.

=============================== ======================================================================================
file                            content
=============================== ======================================================================================
``musselshell.gds``             the whole die with pad ring, bond pads, seal ring and fill (the flow's final GDS)
``musselshell.lef``             abstract of the die: outline, 24 signal pins and the four supply pins, one shape on each
                                of the 48 bond pads, and a blockage over the whole die on every metal layer
``musselshell_slow.lib``        timing model at 1.08 V and 125 C (kit corner slow), maximum wire capacitance
``musselshell_typ.lib``         timing model at 1.2 V and 25 C (typical)
``musselshell_fast.lib``        timing model at 1.32 V and -40 C (fast), minimum wire capacitance
``musselshell.v``               routed gate netlist with scan, without supply pins
``musselshell_pg.v``            the same netlist with the supply pins of every cell and pad
``musselshell_slow.spef``       extracted parasitics, wire capacitance scaled by 1.12
``musselshell_typ.spef``        extracted parasitics, nominal
``musselshell_fast.spef``       extracted parasitics, wire capacitance scaled by 0.88
``musselshell_func.sdc``        constraints of operation, as signed off
``musselshell_bist.sdc``        constraints of a BIST run, as signed off
``musselshell_shift.sdc``       constraints of scan shift at 25 MHz, as signed off
``musselshell_capture.sdc``     constraints of the scan capture pulse, as signed off
=============================== ======================================================================================

Sign-off extracts with the flow platform's one rule file and scales the wire capacitance by corner. Each corner's SPEF
is therefore the same extraction with its wire capacitance scaled as sign-off scales it, and the resistance is the same
in all three.

Each timing model is written in an OpenROAD session with only its own corner loaded, from the func constraints with the
input driving cells left out and with the clock trees propagated. The model's clock-to-out counts from the clock pin, and
its setup and hold are against the clock pin, so the next level must not add the die's clock latency again. Derates are
left to the next level. The models describe operation (func) alone. The test modes are described by their SDC files and
the test note.

Test pins
---------

In operation ``test_mode``, ``scan_en`` and ``scan_in[3:0]`` must be tied low, and ``scan_out[3:0]`` may be left open.
``bist_fail`` can be left open or wired to a test point. The scan and BIST procedures are given in the Musselshell-EC test
note.

Setup for operation
-------------------

The slot map and the laws change only while ``CONTROL`` bit 0 holds the TDM port in reset, and a channel's law only
while the channel is disabled and was disabled at the last ``frame_start``.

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
expected at 104 MHz, and it points to a clock or frame-pulse fault on the board, or to a core clock that is run slow
during bring-up. While frames overrun, every mapped slot of Sout and Rout carries the silence code of its law, and the
core drops frames. A frame that arrives while turns remain is read by those turns and is not processed again, so each
channel's canceller and suppressor see every frame at most once and in order, and adaptation carries on from the frames
that were processed. Release 1.1 could process one frame twice in this case.

Law conversion
--------------

Sout carries the G.711 code of the processed sample in each channel's law, and Rout carries the Rin code unchanged.
Compression follows the G.711 reference encoder in both laws, including the one's complement that it takes of a
negative value (Musselshell-EC specification, Law conversion). Releases 1.0 to 1.2 took the two's complement of a
negative mu-law value instead, so 508 of the 65,536 sample values were coded one step away from the reference encoder
(-7291 as 0x22 in place of 0x23, and -4 to -1 as 0x7E in place of 0x7F). Release 1.3 codes every value as the
reference encoder does. A-law codes are the same in every release.

Spare cells
-----------

The core holds 42 clusters of spare cells, placed in release 1.2, for fixes that change the metal layers alone. Their
plan, places and the reach of a fix through them are in the Musselshell-EC floorplan document, section Spare cells.
Each cluster holds these 18 cells and the 5 tie cells of their inputs:

=================== ============ ============ =====================================================
cell                per cluster  in the die   state of a free spare
=================== ============ ============ =====================================================
``sg13g2_inv_1``    4            168          inputs tied low, output open
``sg13g2_nand2_1``  3            126          inputs tied low, output open
``sg13g2_nor2_1``   2            84           inputs tied low, output open
``sg13g2_nand3_1``  1            42           inputs tied low, output open
``sg13g2_a21oi_1``  1            42           inputs tied low, output open
``sg13g2_o21ai_1``  1            42           inputs tied low, output open
``sg13g2_a22oi_1``  1            42           inputs tied low, output open
``sg13g2_mux2_1``   1            42           inputs tied low, output open
``sg13g2_xor2_1``   1            42           inputs tied low, output open
``sg13g2_xnor2_1``  1            42           inputs tied low, output open
``sg13g2_buf_4``    1            42           input tied low, output open
``sg13g2_dfrbp_1``  1            42           data, clock and reset tied low: held in reset, output 0
``sg13g2_tielo``    5            210          drives up to eight spare inputs
=================== ============ ============ =====================================================

The spares are named ``spare_<cluster>_<kind>_<index>`` and their tie cells ``spare_<cluster>_tie_<index>``, with the
clusters ``na00`` to ``na09`` and ``nb00`` to ``nb09`` in channel N, ``sa00`` to ``sa09`` and ``sb00`` to ``sb09`` in
channel S, and ``nbr`` and ``sbr`` in the bridge. They are in both netlists and in the GDS, draw leakage only (their
inputs never switch), and are not in the scan chains, so a pattern generator should count them as
untestable (Musselshell-EC test note). A free spare carries no function.

Release 1.3's metal-only fix of the mu-law compressor takes two spares of cluster ``na03``. Every other cluster is
complete:

=================================== ========================================================================
clusters                            state in release 1.3
=================================== ========================================================================
``na00`` to ``na02``, ``na04`` to   complete, 18 free spares each
``na09``
``na03``                            ``spare_na03_xor2_0`` drives ``law_patch_magnitude0_n`` (``~(s[0] ^ sign)``,
                                    the carry into bit 2 of the biased magnitude) and ``spare_na03_xnor2_0``
                                    drives ``law_patch_biased1`` (``s[0] ^ s[1]``); 16 free spares, no
                                    ``xor2_1`` or ``xnor2_1`` left
``nb00`` to ``nb09``                complete, 18 free spares each
``sa00`` to ``sa09``                complete, 18 free spares each
``sb00`` to ``sb09``                complete, 18 free spares each
``nbr``, ``sbr``                    complete, 18 free spares each
=================================== ========================================================================

The two used spares switch with the compressor's inputs and are in the power figures. The inputs of ``na03``'s other
spares stay tied low, on tie nets that lost the four pins.

Known limits
------------

These hold for run 35, the release run of release 1.3 (release 1.2's were those of run 33, release 1.1's those of run
29, and release 1.0's those of run 26).

* Timing at the slow corner (1.08 V, 125 C, 5% on-chip variation) meets 104 MHz in every mode with 0.055 ns of
  setup slack at its worst endpoint (``u_canceller.align_base[0]`` to ``u_canceller.u_aligner.samples[23]``); hold has
  0.058 ns at its worst (``tdm_sin`` in the test modes). Output timing and port skew pass in every mode. At sign-off's
  slow corner ``tdm_sout``, ``tdm_rout`` and ``spi_miso`` are valid 8.148, 8.002 and 7.717 ns after their clock edge
  at the pin (release 1.2: the same; release 1.1: 8.148, 8.001 and 7.712 ns; release 1.0: 8.908, 8.712 and 8.088 ns),
  against the 12 ns above.
* The three-state pads' board pins carry 10.25 pF (10 pF of board and 0.25 pF of the pad's own pin) against their
  Liberty tables, which end at 10 pF. Every other slew and capacitance limit is met.
* The paths into and out of the macros keep at least 0.838 ns of setup slack at sign-off's slow corner and parasitics.
* Idle standard-cell power is 4.5% of full load (0.405 of 9.105 mW), and the die takes 11.957 mW at full load. The
  full-load figures follow the bench's workload, whose codes changed with the compression rule: release 1.2's netlist
  gives the same 9.105 mW on it.

DRC found no marker and LVS found no difference in run 35's GDS.
