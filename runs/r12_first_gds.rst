Run 12: clock trees, routing and the first GDS
==============================================

Run 12 is the first pass from RTL to GDS. Its RTL is commit ``2a4cab5`` (the RTL freeze), and its flow scripts are
those of commit ``29ee877``. It shares run 11's netlist, floorplan and global placement, and stitches the chains so
that each starts and ends on a ``clk`` flip-flop.

Clock latency
-------------

The tree builder takes the 57 clock gates and the macro clock pins as macro sinks, clusters them four at a time over up
to 1,569 um and builds their tree apart from that of the 30 registers that hang straight off ``clk``. It does not match
the two, so registers behind gates came up to 3.5 ns after the ungated ones, and the macros about 2 ns before the
registers that capture their outputs. Hold repair then needed 1,701 buffers.

.. code-block:: text

   Clock clk
      5.28 source latency u_suppressor.out_channel[4]$_DFFE_PP_/CLK ^
     -1.81 target latency u_dt_seq.state[0]$_DFFE_PN0P_/CLK ^
   --------------
      3.63 setup skew
   worst slack min -2.72

``flow/clock_balance.tcl`` now puts delay cells ahead of each gate, and ahead of each leaf net of ungated registers or
macro pins, whose registers lie more than 0.3 ns before the latest group of the clock. One ``sg13g2_dlygate4sd3_1``
adds 0.62 ns at slow, and 220 were placed. The hold slack before repair rose from -2.72 ns to -0.86 ns, and repair
needed 1,311 hold buffers.

Routing resources
-----------------

With Metal2 and Metal3 reduced by 0.65 and 0.5, the global router filled the bridge and left 11,956 overflows, nearly
all of them in gcells of zero vertical capacity over the SRAMs. About 80 nets with pins in both logic channels, some
800 um west of the bridge, were routed straight across the macro rows. At 0.3 on Metal2 and Metal3 and 0.1 above, the
router found the detours through the bridge and ended with none.

.. code-block:: text

   Metal2          739669        221021           29.88%             0 /  0 /  0
   Metal3          853542        247392           28.98%             0 /  0 /  0
   Metal4          961571         79966            8.32%             0 /  0 /  0
   Metal5         1188880         89118            7.50%             0 /  0 /  0
   Total          3743662        637497           17.03%             0 /  0 /  0

Detailed routing
----------------

Detailed routing began with 34,257 violations, nearly all shorts and spacing on Metal2, and took 11 to 13 minutes an
iteration on 12 to 14 threads. It was run as a bounded pass of five iterations (``DETAILED_ROUTE_END_ITERATION=5``),
with no antenna rounds, so that a database and a GDS could reach sign-off in this session.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 34257.
   [INFO DRT-0199]   Number of violations = 16138.
   [INFO DRT-0199]   Number of violations = 14731.
   [INFO DRT-0199]   Number of violations = 438.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO ANT-0002] Found 35 net violations.

The GDS stage merged the kit's cell, pad and SRAM layouts, added the seal ring and filled every layer in 265 s.

Results
-------

===================================== ===========================================================================
figure                                run 12
===================================== ===========================================================================
standard-cell area, final             1,258,152 um2 in 80,596 cells (fill aside), 64.3% of the free core
setup, func, slow (sign-off)          -2.73 ns, TNS -98.27 ns, 125 of 18,513 endpoints
hold, func, fast (sign-off)           -0.28 ns, 299 endpoints, mostly SRAM data inputs
macro paths, slow                     0.198 ns out of the macros, 0.607 ns into them (limit 0.5 ns)
idle standard-cell power              3.59 mW against 17.38 mW at full load, 20.6% (limit 15%)
detailed routing                      10 violations, 35 antenna nets
scan chains, final netlist            2,084, 2,083, 2,084, 2,083 flip-flops, 4 lockup latches, shift passes
static IR drop (sign-off)             0.23% on VDD
current density                       6 segments over the LEF limit at the west VDD pad entry
LVS (sign-off)                        one short, the router's Metal2 short
===================================== ===========================================================================

The setup misses lie on lane and square-sum paths whose gates drive long wires, and no repair ran after global routing.
The hold misses into the SRAM data inputs come from the delay cells that now put the macro clocks as late as the gated
registers. Both, the slew and capacitance limits of long nets, the 35 antenna nets and the 10 routing violations are the
work of the next pass, by repair after global routing and by an ECO stage on the routed database.

Whole sign-off run
------------------

The whole sign-off run on run 12's database and GDS, with the configuration and pending list of commit ``cd4fbff``,
ended with a verdict after 2 h 39 min, of which ``drc`` took 9,518 s. Every failed item stands under a pending row, so
the failed checks read open. ``runs/signoff.csv`` holds its recorded figures.

.. code-block:: text

   OPEN  slack        64 of 78 items passed, 461 s
   OPEN  routing      3 of 8 items passed, 2178 s
   OPEN  rtl          6 of 7 items passed, 2228 s
   OPEN  lvs          24 of 25 items passed, 3523 s
   OPEN  drc          3 of 5 items passed, 9518 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF OPEN musselshell (not signed off): 20 passed; open: rtl, routing, antenna, drc, lvs, slack, clocks,
   electrical, sdc; not applicable: frozen, rebuilt, levels, faults, record

The passed checks are lock, design, placement, bench, size, structure, grid, coverage, equiv, parasitics, crossings,
macros, corners, exceptions, constrained, gatesim, mutants, power, ir and goals. The drc markers are the 6 M2.b and 1
M3.b markers at the router's own violations. The 711 Pad.fR markers where the kit's bond pads meet their I/O cells lie
inside the kit's cells and are not counted.
