Run 23: make signoff of the macro clock, tree buffer and ECO margin changes
==========================================================================

Run 23 is ``make signoff NUM_CORES=10`` on a clean checkout of commit ``fab27fe`` with an empty ``build/`` and an empty
``HOME``, started at 16:14:50: synthesis, floorplan, placement, clock trees, routing, one ECO round, the GDS, the views,
the whole sign-off run with ``--record`` and the project's own checks. ``signoff run signoff/musselshell.toml
--release`` ran once on the same checkout and build, side by side with it (its own ``--out``).

Causes found on run 21
----------------------

Run 21's macro read path (0.300 ns on ``coef_b1_hi``) came from the latency balance. Since each SRAM has its own clock
gate, the balance saw a gate group whose head is the gate's clock pin, took it for an ordinary register group, and so
gave no macro its 0.6 ns advance. The read path's clock report shows the macro's branch with two delay cells behind its
gate (1.27 ns) against one behind the capture registers' gate (0.62 ns):

.. code-block:: text

     2.682 ^ u_trunk_gate.u_cell/GCLK (sg13g2_slgcp_1)
     3.871 ^ u_canceller.coef_b1_hi.u_gate.u_cell/GCLK (sg13g2_slgcp_1)
     4.461 ^ clock_behind_414/X (sg13g2_dlygate4sd3_1)
     5.142 ^ clock_behind_415/X (sg13g2_dlygate4sd3_1)
     5.414 ^ u_canceller.coef_b1_hi.u_macro/A_CLK (RM_IHPSG13_2P_1024x32_c2_bm_bist)
    13.107 ^ u_canceller.g_side[0].g_bank_gate[1].u_gate_capture.u_cell/GCLK (sg13g2_slgcp_1)
    13.726 ^ clock_behind_426/X (sg13g2_dlygate4sd3_1)
    14.258 ^ u_canceller.g_side[0].g_macro[3].capture[30]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     0.300   slack (MET)

A fixed advance does not suit every macro: the worst write of ``hist1``, ``ana`` and ``syn`` comes from the BIST data
register through a hold delay cell and a chain of about 20 fanout buffers, mostly ``sg13g2_buf_1`` (8.2 ns), with 0.8 to
1.0 ns of slack at sign-off, while the tree stage's placement estimates put the same path at 2.5 to 2.8 ns. The ECO
therefore moves each SRAM's clock by whole delay cells towards the middle of its worst write and read slack, on
extracted parasitics, where its figures match sign-off's (0.293 against 0.300 ns on ``coef_b1_hi``). Design review T5
and T6 keep both findings.

Utilization: every level of every clock tree was an ``sg13g2_buf_16``, the root buffer, 1,983 cells and 89,900 um2 in
run 21's final database (4.6 points of the free core). With ``sg13g2_buf_8`` as root and ``sg13g2_buf_4`` leaves the
tree stage on the same placement gives the latest ``clk`` group at 5.69 ns against 5.60 ns, and 51,800 um2 of clock
buffers against 100,800 um2 (design review T7).

Capacitance: with the 'tool:' capacitance row removed (a retry with signoff 1.6d on run 21's final database), two SRAM
outputs showed up over their 64 fF at slow, ``u_suppressor.syn.u_macro/A_DOUT[0]`` and ``[2]`` at 68.9 and 66.0 fF,
routed 160 um to their registers. The row covers whole items and had hidden them. The resizer leaves nets driven by a
macro alone, so the ECO now buffers each SRAM output loaded with more than four fifths of its limit (seven on run 21's
routed database).

Run 22: the ECO of ``50fc100`` on run 21's routed database
----------------------------------------------------------

Run 22 restarted the ECO stage of ``50fc100`` (setup margin 0.05 ns, 0.25 ns of hold uncertainty at ``A_CLK`` and
``B_CLK`` of the SRAMs during the hold repair, three delay cells on the SPI test clock mux) on run 21's routed database
(12 threads), then the final stage and a sign-off run of slack, clocks and electrical:

================================ ===================== ===================== =================================
figure                           run 21                run 22                cause
================================ ===================== ===================== =================================
port skew, shift and capture     1.2039 ns, misses     passes                third SPI mux delay cell
setup at slow                    -0.026 ns, 2 ep       -0.031 ns, 2 ep       the hold repair spent the margin
hold at fast                     -0.038 ns, 3 ep       -0.034 ns, 2 ep       ``B_BIST_ADDR[8]`` of coef_b2_hi,
                                                                             timed against ``B_BIST_CLK``
================================ ===================== ===================== =================================

The setup repair reached 0.059 ns before the hold repair and 0.015 ns after it, and sign-off read -0.031 ns at
``u_suppressor.step[2]`` to ``u_suppressor.mul_a_left[9]``, a path that starts with a hold delay cell of 0.76 ns from
the tree stage's repair. The raised hold uncertainty reached the functional clock pins but not the BIST clock pins,
against which the BIST inputs are timed. Commit ``fab27fe`` gives the hold repair the same 0.05 ns setup margin and
raises the uncertainty on all 40 SRAM clock pins. On run 21's routed database the ECO's repairs then end at setup
+0.072 ns and hold +0.100 ns before routing, with no endpoint failing.

Stage times (10 threads)
------------------------

Sign-off ran side by side with the ``--release`` run, a sign-off run of electrical and routing with the 'tool:' rows
removed, and run 24, so its drc took longer than run 21's.

============================= =========== =====================================================
stage                         minutes     end of stage
============================= =========== =====================================================
synthesis to power grid       2           16:16
global placement to scan      6           16:22
repair and detailed placement 2           16:24
clock trees and their repair  3           16:27
global route and repair       6           16:33
detailed route                36          17:09
ECO round                     22          17:31
final and GDS                 9           17:40
views                         2           17:42
sign-off run                  about 100   drc 5,816 s, lvs 2,056 s
own checks                    about 10    19:30
============================= =========== =====================================================

The whole ``make signoff`` took 3 h 15 min (``real 195m9s``).

Sign-off verdict
----------------

``SIGNOFF FAIL musselshell (not signed off): 26 passed; failed: slack; open: routing, electrical``.

Passed: lock, design, placement, size, bench (17 of 17), structure, antenna, grid, parasitics, equiv, corners, macros,
crossings, constrained, clocks (32 of 32, port skew in every mode), exceptions, sdc (40 of 40), coverage, gatesim (24 of
24), mutants, power (14.337 mW), ir, rtl, lvs (25 of 25), drc (3 of 3) and goals.

* slack fails on one endpoint: setup -0.149 ns at slow in func and bist, ``u_suppressor.out_sample[3]`` to
  ``u_dt_seq.sout_code[0]``. Its setup and hold rows were removed before the run, since run 22 and the ECO's figures
  pointed to a pass. Hold passes in every mode (+0.092 ns at fast).
* electrical is open only under the capacitance 'tool:' row (the tri-state pads' 10.25 pF). Every slew limit is met.
* routing is open only under the top_layer 'tool:' row.

The ECO's own estimate after its routes was setup -0.149 ns and hold +0.092 ns, equal to sign-off's. Before its routes
it had reached setup +0.067 ns: the routed net from ``_164744_`` (``sg13g2_nand3_1``) to its one load came to 145 fF,
a slew of 1.96 ns and 1.58 ns of delay.

.. code-block:: text

     1    0.006    0.111    0.080   11.022 ^ _164733_/Y (sg13g2_nand4_1)
     1    0.145    1.960    1.584   12.606 v _164744_/Y (sg13g2_nand3_1)
     1    0.007    0.414    0.582   13.189 ^ _164746_/Y (sg13g2_a22oi_1)

Own checks
----------

================= ====== ===================================================================================
check             result figures
================= ====== ===================================================================================
scan chains       PASS   2,084, 2,085, 2,084 and 2,084 flip-flops; two lockup latches on chains 0 and 1
scan shift        PASS   every chain shifts on the final netlist (86 s)
macro slack       PASS   worst 0.717 ns (``hist1`` write), worst read 1.140 ns (``hist1``); run 21: 0.300 ns
utilization       PASS   52.4% at the start, 62.1% final (+9.6 points: clock buffers 2.57, repair buffers 4.62,
                         antenna diodes 1.26, hold buffers 0.99, delay cells 0.14); run 21: 64.7%, clock buffers
                         5.10
route layers      PASS
pad load          PASS   9 output pads reach only their bond pads or ports
idle power        PASS   0.983 of 11.552 mW at typical, 8.5% (run 21: 0.995 of 14.557 mW)
current density   PASS
================= ====== ===================================================================================

The ECO moved six SRAM clock delay cells (one each on six coefficient macros) and buffered five SRAM outputs; the other
six macros kept their clocks.

'tool:' rows tried again
------------------------

``signoff run --only electrical,routing`` on run 23's build, from a checkout with both 'tool:' rows removed, failed as
before: capacitance 10,250 fF on the three tri-state pads in every mode and corner, and top_layer on the 24 bond-pad
ports. It also showed one logic pin over its limit at slow, which the capacitance row hides: ``_207932_/Y``, an
``sg13g2_inv_1`` driving ``trunk_enable`` 875 um to the trunk clock gate, 321 fF against 300 fF. The ECO's design
repair reports it and leaves it as it is. No SRAM output is over its limit.

Run 24: a second ECO round
--------------------------

Commit ``df9324a`` adds a second ECO round on the first round's routed result, with the test clock muxes and SRAM
clocks as the first round set them. Run 24 is that round on run 23's routed database (5 threads, beside run 23's
sign-off), with the final stage and a sign-off run of slack, clocks and electrical:

================================ ===================== =====================================================
figure                           run 23                run 24
================================ ===================== =====================================================
setup before the round's routes  +0.067 ns             +0.091 ns
setup at sign-off                -0.149 ns, 1 ep       -0.095 ns, 1 ep, the same endpoint
hold, port skew                  pass                  pass
round time                       22 min                54 min (four detailed routes, three for antennas)
================================ ===================== =====================================================

The second round repaired the endpoint, and its routes again made the same path slower than the repair's estimate
(the nets that the repair changes are estimated from placement). The miss is smaller but stays.

Views
-----

``make check-views`` on run 23's views passed: the GDS read by KLayout (3,050 um square, seal ring and 9 fill layers
found), the LEF, both netlists and every corner's SPEF, and the Liberty clock-to-out of tdm_sout, tdm_rout and
spi_miso within sign-off's port figures at each corner (slow: 8.206, 8.002 and 7.342 ns in the model, 8.931, 8.717 and
8.090 ns at sign-off); its planted mismatch case failed as meant. The pad list was regenerated from run 23's final
database (no change) and the layout picture redrawn from it.

The release run
---------------

The first ``signoff run signoff/musselshell.toml --release`` on run 23's checkout and build started at 17:52, beside
run 23's own sign-off run, a sign-off run of electrical and routing and run 24. At 18:10, after its routing item,
the kernel's out-of-memory killer stopped it (``Out of memory: Killed process ... (python3)``, 13.4 GB resident), so it
gave no verdict. Four sign-off and flow runs side by side needed more than the machine's 47 GB. Until then it had
the verdicts of run 23's own sign-off run: slack, electrical and routing failed (the release holds open rows as
failures), and the 21 other checks that it had reached passed.

It was run again alone from 20:00 (its own ``--out``) and gave ``SIGNOFF FAIL musselshell (not signed off): 27 passed;
failed: routing, slack, electrical``, in 45 minutes (drc 2,438 s, lvs 1,984 s). Record passes (16 of 16), since run
23's ``--record`` had written ``runs/signoff.csv``. Slack fails on the setup endpoint, and electrical and routing on
their 'tool:' rows, which the release holds as failures.
