Musselshell-EC budgets
======================

The core processes every channel once in a frame of 13,000 cycles of the 104 MHz clock, and every memory read is captured
beside the macro in the cycle after it is issued. The budgets below follow from these two rules, from the kit's views and
from the port requirements. Figures marked as estimates rest on planning figures rather than a run.

Frame cycle budget
------------------

A frame starts with the sweep, one cycle for each of the 32 channels. The turns follow back to back, each
``TURN = 512/LANES + 8`` cycles long. The canceller's drain of the last turn and the suppressor's remaining work make up
the tail.

A suppressor block (analysis, 16 bands, synthesis and level control of one channel) takes 1,377 to 1,489 cycles in the
workload test, and 1,713 to 1,738 when every band runs both of its divisions. The four channels that have a block in a
frame are eight turns apart at full load, 1,088 cycles at four lanes and 2,112 at two. Their blocks therefore queue at
four lanes, and with fewer channels enabled they can queue at two.

========================================= ================ ================
cycles from ``frame_start``               LANES = 4        LANES = 2
========================================= ================ ================
sweep                                     32               32
32 turns                                  4,352            8,448
end of processing, workload test          5,965 to 7,059   8,499 to 9,898
end of processing, every band dividing    7,314 to 8,213   8,499 to 10,202
margin against 12,930                     4,717            2,728
========================================= ================ ================

The figures come from the workload test (``+test=workload``, 40 frames) on release 1.3's RTL at each lane count. For the
row with every band dividing, the two division conditions of the band sequence were reduced to the band step alone in a
copy of the suppressor, and the margin is taken from that row.

Note that 13,000 cycles take 124.995 us, 5 ns less than the frame of 1,024 periods of ``tdm_clk``. ``frame_start``
follows the ``tdm_clk`` edge that samples ``tdm_fs`` by about 16 core cycles, and the frame must be complete before bit
period 1020, so the usable limit is about 12,930 cycles.

Memory maps
-----------

Every channel's state fits its words, as the table shows. Addresses are those of the specification, section Memories.

========================= ================================================ ================ ==========
macro                     state of one channel                             words            use
========================= ================================================ ================ ==========
``coef_b[0..3]_lo/_hi``   512 taps x 16 bits = 8,192 bits, half in lo,     128 of the 1,024 100%
                          half in hi (32 bits a word each)                 of its bank
``hist[0..1]``            512 codes x 8 bits = 4,096 bits                  64 of the 1,024  100%
                                                                           of its macro
``ana``                   ``Eb`` and ``Xb``, 2 x 32 samples x 16 bits       16 of 32         50%
``syn``                   ``O`` 8, ``Q`` 2, ``Se`` 4, ``Sx`` 4, ``C`` 4,    24 of 32         75%
                          gain word 1, level state 1
========================= ================================================ ================ ==========

A bank holds eight channels (``channel[4:3]`` selects the bank, ``channel[2:0]`` and ``tap[8:2]`` the word) and a
history macro sixteen. The coefficient and history macros are exactly full, and every one of their words is written in a
channel's fresh turn.

Macro path timing
-----------------

The read path from a macro to its capture register binds. At the slow corner the clock-to-output of ``A_DOUT`` is
7.48 ns for the 2P macro and 7.35 ns for the 1P macro, and the capture register (``sg13g2_sdfrbpq_1``) needs about 0.4 ns
of setup at the slews expected there.

========================================= ============== ==============
read path at slow                         2P (ns)        1P (ns)
========================================= ============== ==============
period                                    9.615          9.615
setup uncertainty                         -0.300         -0.300
clock-to-output with 5% derate            -7.854         -7.718
capture register setup, estimate          -0.400         -0.400
left for wire and clock skew              1.061          1.197
required setup slack                      -0.500         -0.500
left for wire and clock skew at the bar   0.561          0.697
========================================= ============== ==============

The capture register is therefore placed in front of the macro's pins, and the macro and its capture registers hang on
the same branch of the clock tree. The macros' input setup times at slow are under 0.9 ns for enables and negative for
address and data, so the register-to-macro paths have several nanoseconds to spare. The BIST ports are separate macro
pins, so BIST adds no logic to either path.

Double-talk path
----------------

The adapt decision for a channel must be enabled within six cycles of its turn start, the ``syn`` read included. The path
runs from the ``syn`` pins at the west end of channel N to the write-back stage in channel S, about 1,500 um across and
770 um down through the bridge.

======= ========================================================= ===========================
cycle   work in the cycle                                         distance covered
======= ========================================================= ===========================
0       ``syn`` read from registered address and enable           at the macro
1       macro clock-to-output into the capture register           at the macro
2       sum of 16 four-bit gains compared with the threshold,     beside ``syn``
        near-end flag registered
3       hold-off and recovery counters, decision registered       beside ``syn``
4       transport register                                        about 2,300 um
5       decision joins the channel's words at the write-back      in channel S
======= ========================================================= ===========================

The adder tree and the compare were first formed in one cycle with the counters and the decision. Placed with ideal
clocks, that cycle was the worst path of the design (run 09, -0.11 ns at slow), so the compare is registered on its own
and the counters follow in cycle 3. A repeated wire of 2.3 mm on Metal3 or Metal4 at slow is expected to take about half a cycle. The distances and this
wire delay are estimates until routing. The first write-back of word 0 follows in cycle 6.

Port budgets
------------

Inputs must be valid 45% of the period after the launching edge and held 2 ns. Outputs must be valid 12 ns after the
launching edge into 10 pF. All delays are at the pins against the rising edge of the interface's clock at its pad, so
the clock tree's latency lies inside every port path. In particular the 2 ns input hold must cover the latency of the
capturing register's clock, which is about 5 ns on the ``clk`` tree, so the inputs that ``clk`` captures (``scan_in*``)
are padded with delay cells by hold repair.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - period (ns)
     - input max (ns)
     - input min (ns)
     - output max (ns)
   * - ``tdm_fs``, ``tdm_rin``, ``tdm_sin``, ``tdm_sout``, ``tdm_rout``
     - ``tdm_clk``
     - 122.07
     - 0.45 x 122.07 = 54.93
     - 2.0
     - 122.07 - 12 = 110.07
   * - ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - ``spi_sclk``
     - 50.0
     - 0.45 x 50 = 22.5
     - 2.0
     - 50 - (25 + 12) = 13.0, because MISO is launched on the falling edge
   * - ``irq``, ``bist_fail``
     - ``clk``
     - 9.615
     -
     -
     - 9.615 - 12 = -2.385
   * - ``scan_in*``, ``scan_out*``
     - ``clk`` in shift
     - 40.0
     - 0.45 x 40 = 18.0
     - 2.0
     - 40 - 12 = 28.0

Minimum output delays are 0 ns. The negative output delay of ``irq`` and ``bist_fail`` means that their required time
falls 12 ns after the launching edge, in the next core cycle. The scan outputs have the same budget outside shift. The
limits file cannot hold a negative output delay, so only the project's constraints carry these budgets.

Core and die size
-----------------

The core and die sizes follow from the 52% utilization rule and the macro rows. They are derived in the floorplan
document (section Core and die size).
