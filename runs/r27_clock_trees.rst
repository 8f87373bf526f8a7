Runs 27 and 28: clock trees built by placement
===============================================

Run 27 rebuilds release 1.0: ``make views NUM_CORES=8`` on a clean checkout of ``d1813a0`` with an empty build folder,
followed by a sign-off run of parasitics, slack and power only. Its figures equal run 26's (power 14.332 mW, setup
+0.037 ns, hold +0.079 ns), and its clock report is the baseline below. Run 28 is ``make final NUM_CORES=10`` of
``d206108``, whose flow builds the clock trees with ``flow/clock_tree.tcl``, followed by a sign-off run of parasitics, slack, clocks, electrical, power, ir, goals, routing and antenna (drc,
lvs, gatesim and the function checks were not run) and the project's own checks on that sign-off run.

Release 1.0's trees
-------------------

``scripts/clock_report.tcl`` on run 27's sign-off run (slow corner, func, sign-off's parasitics; an arrival is the mean
of the late and early arrival, as in sign-off's timing tables):

.. code-block:: text

   clock      group                 sinks      min   median      max   spread
   clk        registers              7191    4.592    5.150    5.818    1.226
   clk        latches                   2    5.971    6.021    6.072    0.101
   clk        macros                   40    3.939    4.075    4.867    0.927
   clk        ahead of trunk gate      15    5.115    5.521    5.817    0.702
   tdm_clk    registers              1083    2.128    2.176    2.790    0.662

   clk        pad                                 1   0.258   0.258   0.244   0.244   0.502   0.502  IOPadIn 1
   clk        below root, level 1                 1   0.064   0.064   0.304   0.304   0.870   0.870  buf_8 1
   clk        below root, level 5                 4   0.012   0.037   0.151   0.206   1.685   1.858  buf_8 4
   clk        trunk gate                          1   0.000   0.000   0.404   0.404   2.414   2.414  slgcp_1 1
   clk        below trunk gate, level 6          18   0.024   0.066   0.240   0.431   3.547   4.079  buf_8 10, ...
   clk        group gate                         59   0.005   0.019   0.194   0.416   3.664   4.572  slgcp_1 59
   clk        below group gate, level 1          59   0.001   0.010   0.460   0.723   3.837   4.864  dlygate4sd3_1 41, ...
   clk        below group gate, level 5         646   0.009   0.299   0.151   0.296   4.761   5.704  buf_4 210, ...

   tree cells: pad 3, buffer 2317, delay 160, trunk gate 1, group gate 69, mux 2
   clock network buffers and delay cells: 5.340 mW (sg13g2_buf_8 3.336, buf_4 1.164, buf_16 0.441, dlygate 0.399)

The tree builder put the trunk gate six buffer levels below the pad (2.41 ns at its clock pin), because the clk pad's
net also fed the always-on registers and the test clock muxes across the die, and the trunk below the gate took 1.2
to 2.2 ns more to the group gates. The builder's trees branch by two with a buffer at each branch, so 7,208 sinks took
2,317 buffers where eight loads a buffer need about 1,050. Sinks ahead of shallow subtrees were then delayed by 160
delay cells to the latest group.

Construction
------------

``flow/clock_tree.tcl`` replaces the tree builder and the delay-cell balance (clocking document, Clock trees). Loads are
split by recursive bisection into groups of at most eight, each buffered at its centre by the smallest buffer that
drives the group's estimated load, and behind the trunk gate every branch passes the same number of cells. Clock nets
are routed and estimated on Metal4 and Metal5. The review of the construction (design review U1 to U5) found the scan
output stages on the early branch (port skew), four SRAMs without their advance, 14 buffers over the fanout limit and
six clock pins over 150 ps of slew at typical; ``d206108`` fixes the first three and lowers the clock gate's load
limit. Limits on net length (450 and 800 um) were tried at the tree stage and dropped, since they deepened the trees
to 18 to 26 cells and spread the registers over 0.79 to 1.82 ns.

At the tree stage (slow, placement parasitics, Metal4 and Metal5 estimates), run 27 against run 28:

=================================== ========================== ==========================
figure                              run 27 (release 1.0)       run 28 (``d206108``)
=================================== ========================== ==========================
clk registers, min to max           4.144 to 5.249 ns          2.756 to 3.092 ns
median, spread                      4.645 ns, 1.105 ns         2.870 ns, 0.336 ns
SRAM clock pins                     3.864 to 4.409 ns          2.408 to 2.543 ns
registers ahead of the trunk gate   4.837 to 5.426 ns (15)     1.485 to 1.605 ns (11)
tree buffers                        2,317                      1,404
delay cells in trees                161                        0
buffers with one load within 50 um  93                         13
hold buffers at the tree stage      523                        32
=================================== ========================== ==========================

Run 28 at sign-off
------------------

=========================================== ========================== ==========================
figure                                      run 27 (release 1.0)       run 28 (``d206108``)
=========================================== ========================== ==========================
power at full load, typical (goal 12.5 mW)  14.332 mW                  11.961 mW
clock network buffers and delay cells       5.340 mW                   3.010 mW (target 2.585 mW)
clk registers, min to max                   4.592 to 5.818 ns          3.111 to 3.615 ns
median (target 4.0 ns)                      5.150 ns                   3.249 ns
spread (target 0.5 ns)                      1.226 ns                   0.504 ns
SRAM clock pins                             3.939 to 4.867 ns          2.761 to 2.978 ns
registers ahead of the trunk gate           5.115 to 5.817 ns (15)     1.819 to 2.046 ns (11)
tree cells only for delay                   160 delay cells            none, 13 buffers with one
                                                                       load within 50 um
setup at slow, hold                         +0.037 ns, +0.079 ns       +0.055 ns, +0.059 ns
sign-off clocks (port skew, slew)           passes (run 26)            passes, 32 of 32 items
hold cells (``hold*``)                      1,179, 19,253 um2          594, 9,700 um2
idle against full load (standard cells)     0.978 of 11.547 mW, 8.5%   0.405 of 9.117 mW, 4.4%
utilization, start to final (bound +10.0)   52.4% to 62.1% (run 26)    52.4% to 59.9%, +7.5 points
macro paths at slow (at least 0.5 ns)       0.780 ns (run 26)          0.838 ns
buffers in the trees (clock report)         2,317                      1,404
=========================================== ========================== ==========================

Sign-off's ``slack`` passes 78 of 78 items, ``clocks`` 32 of 32, ``power`` and ``ir`` pass, and ``electrical`` and
``routing`` are open only on their two 'tool:' rows (the three tri-state pads at 10.25 pF and the 24 bond-pad ports on
TopMetal2). The project's own checks on run 28 all pass: scan chains (2,084, 2,085, 2,084 and 2,084) and scan shift,
macro paths, utilization, routing layers, pad load, idle power and current density; the clock report's targets, which
``make own-checks`` now includes, were judged by hand and three of four are unmet (below). ``goals`` shows as an error in this partial run, since ``bench_frame_cycles`` and ``die_area_um2`` come from
checks that were not run; its power item passes at 11.961 mW. From the clock report on run 28's sign-off run:

.. code-block:: text

   clock      group                 sinks      min   median      max   spread
   clk        registers              7195    3.111    3.249    3.615    0.504
   clk        macros                   40    2.761    2.835    2.978    0.217
   clk        ahead of trunk gate      11    1.819    2.025    2.046    0.226
   tdm_clk    registers              1083    1.997    2.169    2.324    0.326

   clk        pad                                 1   0.258   0.258   0.217   0.217   0.475   0.475  IOPadIn 1
   clk        below root, level 3                 1   0.124   0.124   0.247   0.247   1.632   1.632  buf_16 1
   clk        trunk gate                          1   0.023   0.023   0.279   0.279   1.563   1.563  slgcp_1 1
   clk        below trunk gate, level 8           5   0.034   0.054   0.211   0.224   3.284   3.522  buf_8 2, buf_16 3
   clk        group gate                         59   0.022   0.167   0.209   0.349   2.228   3.498  slgcp_1 59
   clk        below group gate, level 4         366   0.008   0.038   0.201   0.272   2.954   3.612  buf_4 293, ...

   cell: sg13g2_buf_4 1.186 mW, buf_16 1.055 mW, buf_8 0.593 mW, buf_2 0.176 mW, clock gates 0.104 mW

The trunk gate's clock pin now arrives at 1.56 ns against 2.41 ns, and the register median falls by 1.90 ns. Of the
clock targets, the median is met, the spread misses by 4 ps, the network's power misses by 0.43 mW (its 64
``sg13g2_buf_16`` on the long trunk branches take 1.055 mW), and 13 buffers still drive a single nearby load.

Hold cell on run 22's worst setup path
--------------------------------------

On run 27's final database ``u_suppressor.step[2]`` drives ``hold41895`` (``sg13g2_dlygate4sd3_1``) ahead of two
gates of the suppressor's address logic. Timed in every mode with placement parasitics, the only hold paths through it
end at ``A_ADDR[0]`` of ``u_suppressor.ana`` and ``A_ADDR[2]`` of ``u_suppressor.syn`` (+0.517 and +0.527 ns at fast
with the cell). The SRAM's address hold time is 0.31 ns at fast, and release 1.0 clocked those macros after the
launching register (2.62 against 2.54 ns at fast on this path), with the ECO's hold uncertainty of 0.25 ns at the SRAM
clock pins on top. The cell was not inserted at the tree stage but by the ECO's hold repair, which raises the hold uncertainty
at the SRAM clock pins from the SDC's 0.05 ns to 0.25 ns and repairs with 0.1 ns of margin, because the ECO's routes
move the hold of the SRAM pins' wires. Run 28 clocks the SRAMs about 0.4 ns ahead of their registers and still has the
same cell (``hold41178``), inserted by the same ECO repair: with it the path holds +0.707 ns at fast (placement
parasitics), about 0.4 ns more than sign-off needs. The raised uncertainty is the cause; it is left as it is until a
run shows the SRAM pins' hold without it.

Clock gate activity
-------------------

``scripts/gate_activity.sh`` (``make gate-activity``, 1 min 49 s) runs the power workload of the bench (40 frames,
559,579 clk cycles) on the RTL and counts, for each of the 70 elaborated clock gates, the clk edges that it passes and
the edges after which none of its flip-flops changed. The clk-domain flip-flops receive 592,064,971 clock edges, and
83.9% of them reach a register that keeps its value. The largest groups:

===================================================== ========== ============ =============== ==================
group                                                 flip-flops open edges   idle edges      held flop-edges
===================================================== ========== ============ =============== ==================
``u_canceller.u_gate_lane``                           296        338,980      284,946 (84%)   94,280,765
``u_canceller.u_gate_pipe``                           41         345,549      325,847 (94%)   13,863,840
flip-flops on ``core_clk`` with no group gate         22         372,248      309,235         8,125,705
flip-flops on the ungated clk                         11         559,579      558,942         6,154,326
``u_suppressor.u_gate_engine``                        856        241,788      2,411           162,562,329
``u_dt_seq.u_run_gate``                               229        371,741      0               75,844,124
``u_canceller.u_gate_align``                          180        338,950      252             58,766,112
===================================================== ========== ============ =============== ==================

Most unused edges lie in groups that never stand still, where a large register loads seldom. Six narrower gates, each
with exactly the load condition of the registers that it takes over, were proposed and reviewed (design review G1 to
G4). A copy of the RTL with all six passed every bench run of the sign-off configuration, the canceller, suppressor
and aligner unit benches, ``tests/bist_fault`` and ``tests/xprop`` in the review, with frame cycles unchanged at 9,898.
The change is not built: the mutant check stands at 26 of 30 against its 85% bar, and the review asks for an assertion
beside each new gate first.

Pin access and the ECO's routes
-------------------------------

On run 27's routed database, 3,247 nets carry a wire end with an explicit extension, 3,221 of them on SRAM pins and 26
on pad pins. Each is a Metal2 stub that ends on the macro's edge with zero extension, for example ``net41354``:
``Metal2 (2515010 2294040) to (2515010 2294780, extension 0)``. The SRAMs' Metal3 obstruction covers the whole
macro, so no via can land on a pin and every pin is reached from outside by such a stub, on the track grid or off it
(``2479680`` lies on the 0.48 um grid and ends the same way). With the macro placed for the most pins on the grid, 52
of the 350 bottom pins of a 1P macro and 61 of 380 of a 2P macro fall on a track. The pin pitch is therefore not the
cause, and no floorplan or track setup removes the stubs. A rewrite of such ends into ordinary ones was tried and
stopped: half of these wires also carry the router's patches, which the database's Tcl and Python interfaces cannot
read back. The ECO still destroys and reroutes these nets in each round it routes. A round whose input meets setup,
hold and capacitance is now copied, the first round too (``668ac47``).

Stage times
-----------

Stage times on this machine (15 cores), from the files' times:

================================= ======================= =======================
stage                             run 27, 8 threads        run 28, 10 threads
================================= ======================= =======================
synthesis to power grid           2 min                    (run 27's)
global placement                  3 min                    (run 27's)
scan, repair, detailed placement  2 min                    2 min
clock trees and their repair      2 min                    1 min
global route and repair           6 min                    5 min
detailed route                    39 min                   34 min
first ECO round                   31 min (3 routes)        18 min (1 route)
second ECO round                  6 min (copied)           6 min (copied)
final and GDS                     6 min                    6 min
================================= ======================= =======================

The flow to the GDS took 96 minutes in run 27 and 76 in run 28, counting run 27's first five minutes for its
unchanged stages. On the slower machine of release 1.0's rebuild the same flow took 2 h 53 min, 1.8 times run 27's;
at that ratio run 28's flow would take about 2 h 18 min there, over the 2 h 10 min wanted. Detailed routing and the ECO's route of the 3,169 nets
with extended wire ends remain the largest terms.

Not run or open
---------------

* Run 28 is not a release run: it is ``make final`` on a checkout whose first stages came from run 27's build folder
  (the same content), and its sign-off run left out drc, lvs, gatesim, the function and logic checks, the record
  check and ``--release``. Release 1.1 needs ``make signoff`` from a clean checkout.
* Three clock targets are missed (spread 0.504 ns, tree power 3.010 mW, 13 single-load buffers), as above.
* The builder bounds capacitance, not wire resistance (design review U4). Sign-off's clock slew items pass in run 28.
* The ECO still routes again about 3,200 nets per routed round; run 28's flow is estimated at 2 h 18 min on the
  slower machine.
* The hold cell after ``u_suppressor.step[2]`` remains, from the ECO's raised SRAM hold uncertainty.
* The six proposed gates are not built, and the flip-flops' power is unchanged (sinks behind group gates 4.469 mW in
  run 28 against 4.494 mW).
* Run 28 at ``05d479b``, the first attempt, was stopped during its ECO once the review showed the scan output stages'
  port skew (U1); its figures are not used.
