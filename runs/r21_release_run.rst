Run 21: make signoff from a clean checkout
==========================================

Run 21 is ``make signoff NUM_CORES=10`` on a clean checkout of commit ``eba57bf`` with an empty ``build/``, started at
09:25:53 and ended at 12:31 (3 h 05 min): synthesis, floorplan, placement, clock trees, routing, one ECO round, the
GDS, the views, the whole sign-off run with ``--record`` and the project's own checks. ``signoff run
signoff/musselshell.toml --release`` ran once on the same checkout and build, side by side with it (its own ``--out``).

What ``eba57bf`` changed against run 20
---------------------------------------

Run 20b, the ECO stage of ``eba57bf`` on run 20's routed database (4 threads, then the final stage and a sign-off run of
slack, clocks and electrical), showed the cause of run 20's setup miss: its ECO hold repair had put three delay cells
(2.5 ns at slow) on logic that the func path from ``u_dt_seq.rd_channel[0]`` to ``rout_code[2]`` shares with test-mode
paths from the TDM registers. In capture at fast those registers are clocked through the TDM test clock mux at 1.36 ns
against 2.27 ns for ``rout_code[2]``, and the paths needed hold delay; in func at either corner the same delay cells had
2.3 ns and more of hold slack. With two delay cells on the TDM mux's test input (as on the SPI one) the ECO inserted 80
hold buffers against run 20's 201, and sign-off read setup +0.031 ns at slow, every slew limit met, and hold -0.003 ns
at 2 endpoints (BIST address into the ``coef_b2_hi`` macro). Port skew was unchanged, since run 20b keeps run 20's
clock trees.

Stage times (10 threads)
------------------------

============================= =========== =====================================================
stage                         minutes     end of stage
============================= =========== =====================================================
synthesis to power grid       2           09:27
global placement to scan      5           09:32
repair and detailed placement 2           09:34
clock trees and their repair  2           09:36
global route and repair       6           09:42
detailed route                39          10:21
ECO round                     23          10:44
final and GDS                 7           10:51
views                         2           10:53
sign-off run                  89          12:22 (drc 5,306 s, lvs 2,155 s)
own checks                    9           12:31
============================= =========== =====================================================

Sign-off verdict
----------------

``SIGNOFF FAIL musselshell (not signed off): 25 passed; failed: electrical; open: routing, slack, clocks``.

Passed: lock, design, size, placement, bench (17 of 17), antenna, structure, grid, parasitics, corners, equiv, macros,
crossings, coverage, constrained, exceptions, sdc (40 of 40), gatesim (24 of 24), power (17.239 mW), mutants, ir, rtl,
lvs (25 of 25), drc (3 of 3) and goals (die 9,302,500 um2).

* electrical fails only because the pending row for slew now covers nothing: "nothing fails under the pending row
  musselshell:electrical:slew/*: remove the row". Every slew limit is met. The capacitance items are the tri-state
  pads' 10.25 pF under their 'tool:' row.
* slack is open under its rows: setup -0.026 ns at slow in func and bist, 2 of 18,511 endpoints, TNS -0.034 ns,
  ``u_suppressor.out_sample[3]`` to ``u_dt_seq.sout_code[0]``; hold -0.038 ns at fast in every mode, 3 endpoints,
  0.105 ns in all, ``u_canceller.g_side[1].addr_write[7]`` to ``u_canceller.coef_b2_hi.u_macro/B_ADDR[7]``.
* clocks is open under its row: port skew passes in func and bist; in shift and capture at slow it is 1.2039 ns
  against 1.2 ns (``u_spi_regs.command[0]/CLK`` at 3.781 ns, mean 4.984 ns over the 20 port registers).
* routing is open under the top_layer 'tool:' row; every other routing item passes.

The release run (``--release``): ``SIGNOFF FAIL musselshell (not signed off): 25 passed; failed: routing, slack,
clocks, electrical, record``. It holds every open row as a failure, and its record check compares with the figures of
run 16 that ``runs/signoff.csv`` held before this run wrote its own (setup -0.026 against -1.755 ns, wire length
4.410e6 against 4.546e6 um).

The ECO's own estimate after its routes was setup -0.026 ns and hold -0.038 ns, equal to sign-off's.

Own checks
----------

================= ====== ===================================================================================
check             result figures
================= ====== ===================================================================================
scan chains       PASS   2,084, 2,085, 2,084 and 2,084 flip-flops; two lockup latches on chains 0 and 1
scan shift        PASS   every chain shifts on the final netlist (81 s)
macro slack       FAIL   2 of 24 macro paths under 0.5 ns: coef_b1_hi read 0.300 ns, coef_b2_hi read 0.372 ns;
                         the macro clock comes about 0.8 ns after the capture registers' (5.414 against 4.643 ns)
utilization       FAIL   52.4% at the start, 64.7% final (+12.3 points: clock buffers 5.10, repair buffers 4.61,
                         antenna diodes 1.25, hold buffers 1.15, delay cells 0.15), bound start + 10 points
route layers      PASS
pad load          PASS   9 output pads reach only their bond pads or ports
idle power        PASS   0.995 of 14.557 mW at typical, 6.8%
current density   PASS
================= ====== ===================================================================================

Not done on run 21
------------------

The views were built (``make views`` inside ``make signoff``), and ``make check-views`` on them passed: the GDS read by
KLayout (3,050 um square, seal ring and fill found), the LEF (3,050 um, signal pins 70 x 70 um on TopMetal2), the
netlists and every corner's SPEF with no unannotated net, and the Liberty clock-to-out of tdm_sout, tdm_rout and
spi_miso within sign-off's port figures at each corner (slow: 8.215, 7.986 and 7.312 ns in the model, 8.940, 8.700
and 8.058 ns at sign-off); its planted mismatch case failed as meant. The pad list and the layout picture were not regenerated from run
21's database (both come from run 19). Commit ``50fc100`` changes the ECO for the three items above (a setup margin of
0.05 ns, 0.25 ns of hold uncertainty at the SRAM clock pins during the hold repair, and a third delay cell on the SPI
test clock mux); its ECO restart on run 21's routed database (run 22) was started and stopped with the session, so no
run shows its effect.
