Run 29: release 1.1
===================

Run 29 is ``make signoff NUM_CORES=10`` from a clean checkout of ``ae3d302`` with an empty build folder, from 12:59:35
to 15:30:24 (2 h 30 min 49 s): every stage from synthesis to the GDS, the views, the whole sign-off run with
``--record`` and the project's own checks. ``signoff run signoff/musselshell.toml --release`` then ran once on the same checkout and build,
with its own ``--out`` (below). ``ae3d302`` has the same flow, constraints and RTL as ``d206108``, run 28's commit; the
commits between them change the runs record, the documents, the own-check list and the clock report's targets only.
Run 29 repeated run 28 exactly: every stage's database, the final one included, has the same size in bytes as run
28's, and the clock report on run 29's sign-off run gives run 28's figures to the last digit.

Sign-off verdict
----------------

``SIGNOFF OPEN musselshell (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, rebuilt,
levels, faults, record``.

Passed: lock, design, placement, size, bench (17 of 17), antenna, structure, grid, parasitics, corners, equiv, slack
(78 of 78; setup +0.055 ns at slow, ``u_canceller.align_base[0]`` to ``u_canceller.u_aligner.samples[23]``; hold
+0.059 ns, ``tdm_sin`` in shift and capture at slow), macros, crossings (16), clocks (32 of 32), constrained,
sdc (40 of 40), exceptions, coverage (lines 99.3%, branches 98.4%), gatesim (24 of 24), power (11.961 mW), mutants (26
of 30 and 16 of 20), ir, rtl (7 of 7), lvs (25 of 25, 1,584 s), drc (3 of 3, 4,489 s) and goals (frame cycles 9,898,
die area, power 11.961 against the goal of 12.5 mW). Electrical is open under the capacitance 'tool:' row alone (the
three tri-state pads at 10.25 pF in each of its 12 capacitance items), routing under the top_layer 'tool:' row alone
(the 24 bond-pad ports). The record was written (``runs/signoff.csv``): against run 26's row, power falls from 14.332
to 11.961 mW, cell area from 1,200,910 to 1,159,370 um2, wire length from 4,377,300 to 4,275,200 um, setup slack rises
from 0.037 to 0.055 ns and hold slack falls from 0.079 to 0.059 ns.

The two 'tool:' rows were tried again: ``signoff run --only electrical,routing`` on run 29's build from a copy of the
checkout with ``signoff/pending`` emptied failed the same 24 ports and, in each capacitance item, the three pads alone.

``signoff run signoff/musselshell.toml --release`` ran once on run 29's checkout and build, from 15:31:39 to 16:03:08
with its own ``--out``, beside the end of run 29's own checks: ``SIGNOFF FAIL musselshell (not signed off): 28 passed;
failed: routing, electrical; not applicable: frozen, rebuilt, levels, faults``. The release holds the two 'tool:' rows
as failures. Record passed (16 of 16) against the row that run 29's ``--record`` had written (drc 1,885 s in this
run).

Own checks
----------

================= ====== ===================================================================================
check             result figures
================= ====== ===================================================================================
scan chains       PASS   2,084, 2,085, 2,084 and 2,084 flip-flops; two lockup latches on chains 0 and 1
scan shift        PASS   every chain shifts on the final netlist (78 s)
macro slack       PASS   worst 0.838 ns (a path of ``u_suppressor.syn``); run 26: 0.780 ns
utilization       PASS   52.4% at the start, 59.9% final (+7.5 points; bound +10.0); run 26: 62.1% (+9.6)
route layers      PASS
pad load          PASS
idle power        PASS   0.405 of 9.117 mW at typical, 4.4%; run 26: 0.978 of 11.547 mW, 8.5%
current density   PASS
clock report      FAIL   three of four release 1.1 targets unmet (below)
================= ====== ===================================================================================

``make signoff`` therefore ended with status 2, after the sign-off run, on the clock report's check. ``make
check-views`` on run 29's views passed: the Liberty clock-to-out of ``tdm_sout``, ``tdm_rout`` and ``spi_miso`` agrees
with sign-off's port figures at each corner (slow: 7.465, 7.290 and 6.982 ns in the model, 8.148, 8.001 and 7.712 ns
at sign-off), the netlists and every corner's SPEF read with no unannotated net, and its planted mismatch case failed
as meant. The pad list was regenerated from run 29's final database (no change) and the layout picture redrawn from
it.

Before and after
----------------

Release 1.0 is run 26 for the sign-off figures and run 27, its rebuild with the same figures, for the clock report and
the cell counts (``r27_clock_trees.rst``). Clock arrivals are at slow in func from sign-off's timing session, each the
mean of the late and early arrival.

=========================================== ============================ ============================
figure                                      release 1.0 (runs 26, 27)    release 1.1 (run 29)
=========================================== ============================ ============================
power at full load, typical (goal 12.5 mW)  14.332 mW                    11.961 mW
sign-off power: clock, sequential, pads     not in this record           3.110, 4.615, 2.747 mW
clock network buffers and delay cells       5.340 mW                     3.010 mW (target 2.585 mW)
clk registers, min to max                   4.592 to 5.818 ns            3.111 to 3.615 ns
median (target 4.0 ns)                      5.150 ns                     3.249 ns
spread (target 0.5 ns)                      1.226 ns                     0.504 ns
SRAM clock pins (planned 0.4 ns early)      3.939 to 4.867 ns            2.761 to 2.978 ns
registers ahead of the trunk gate           5.115 to 5.817 ns (15)       1.819 to 2.046 ns (11)
(planned about 1.2 ns early)
tdm_clk registers                           2.128 to 2.790 ns            1.997 to 2.324 ns
tree cells only for delay                   160 delay cells              no delay cell; 13 buffers
                                                                         with one load within 50 um
tree buffers                                2,317                        1,404
setup at slow, hold                         +0.037 ns, +0.079 ns         +0.055 ns, +0.059 ns
clocks (port skew, slew)                    passes                       32 of 32
idle against full load                      0.978 of 11.547 mW, 8.5%     0.405 of 9.117 mW, 4.4%
utilization, start to final (bound +10.0)   52.4% to 62.1%               52.4% to 59.9%
macro paths at slow (at least 0.5 ns)       0.780 ns                     0.838 ns
drc, lvs                                    3 of 3, 25 of 25             3 of 3, 25 of 25
frame cycles (at most 13,000)               9,898                        9,898
scan chains                                 2,084, 2,085, 2,084, 2,084   2,084, 2,085, 2,084, 2,084
make signoff, clean checkout                3 h 26 min (run 26's         2 h 31 min (this machine)
                                            machine)
=========================================== ============================ ============================

Release 1.0's clock figures are run 27's, the rebuild of ``d1813a0`` whose sign-off figures equal run 26's; its
registers ahead of the trunk gate were 15 (11 since the scan output stages moved behind the trunk gate).

The clock report on run 29's sign-off run (``scripts/clock_report.tcl`` of ``3d9455a`` with
``CLOCK_REPORT_SIGNOFF``; the release checkout's own check ran the same script before its power split and its table
by gate were added):

.. code-block:: text

   clock      group                 sinks      min   median      max   spread
   clk        registers              7195    3.111    3.249    3.615    0.504
   clk        latches                   2    3.742    3.770    3.798    0.056
   clk        macros                   40    2.761    2.835    2.978    0.217
   clk        ahead of trunk gate      11    1.819    2.025    2.046    0.226
   spi_sclk   registers                48    1.042    1.190    1.402    0.360
   tdm_clk    registers              1083    1.997    2.169    2.324    0.326

   tree cells: pad 3, buffer 1404, trunk gate 1, group gate 69, mux 2
   tree cells that serve only as delay (delay cells and clock_balance cells): 0
   tree buffers with one load within 50 um: 13
   clock network buffers and delay cells: 3.010 mW

   target clk register median at most 4.0 ns               met    3.249
   target clk register spread at most 0.5 ns               UNMET  0.504
   target no tree cell only for delay                      UNMET  13
   target tree buffers and delay cells at most 2.585 mW    UNMET  3.010

Where the tree's power goes
---------------------------

The clock report now splits each tree buffer's power from the power check's instance file: its internal power, and its
switching power shared over the wire, the sinks' clock pins and the next tree cells' inputs in proportion to their
capacitance at sign-off's slow corner. It also sums the buffers by the gate ahead of them. On run 29:

.. code-block:: text

   cell                                  cells  internal      wire sink pins tree pins  wire_pF  sink_pF  tree_pF
   buf_16                                   63     0.380     0.580     0.013     0.082     9.66     0.18     1.55
   buf_2                                   166     0.054     0.054     0.063     0.005     2.48     2.32     0.27
   buf_4                                  1025     0.440     0.402     0.313     0.030    24.11    19.81     1.92
   buf_8                                   149     0.218     0.284     0.041     0.050     9.07     1.08     2.33
   total                                  1404     1.093     1.320     0.429     0.167    45.32    23.40     6.06
   of which nets whose farthest load stands over 400 um from the driver, by stage:
   reach > 400 um: clk below group gate     37     0.121     0.183     0.004     0.023     5.65     0.09     0.67
   reach > 400 um: clk below root            3     0.040     0.116     0.000     0.007     0.86     0.00     0.05
   reach > 400 um: clk below trunk gate     13     0.130     0.232     0.005     0.031     2.55     0.05     0.33

   clock      gate                                                        cells       mW  wire_pF
   clk        u_suppressor.u_gate_engine.u_cell                             124    0.600     2.91
   clk        u_trunk_gate.u_cell                                            25    0.588     3.56
   clk        u_dt_seq.u_run_gate.u_cell                                     40    0.396     1.88
   clk        u_canceller.u_gate_lane.u_cell                                 50    0.389     1.75
   clk        u_canceller.u_gate_align.u_cell                                31    0.270     1.29
   clk        (root)                                                          6    0.209     1.02
   clk        u_canceller.g_side\[0\].u_gate_side.u_cell                     22    0.090     0.76
   clk        u_canceller.g_side\[1\].u_gate_side.u_cell                     22    0.086     0.77
   ...
   clk        u_canceller.g_state\[0\].u_gate_state.u_cell                   72    0.001     2.49

Of the 3.010 mW, 0.429 mW charges the sinks' own clock pins (23.4 pF), which no tree can avoid, and the 1,025
``sg13g2_buf_4``, most of which drive sinks, take 1.186 mW. The rest follows the gates' activity, as ``make
gate-activity`` measured it on the power workload (the run of ``r27_clock_trees.rst``): the four state gates open in
0.12% of the clk cycles, so their 8.25 pF of wire costs 0.004 mW, while the trunk gate's own branch, open in 66.5% of
the cycles, takes 0.588 mW for 25 buffers and 3.56 pF of wire, and the run, lane and align gates (open in 66.4, 60.6
and 60.6% of the cycles) take 1.055 mW for 684 sinks, against 0.600 mW for the engine gate's 854 sinks (43.2% open).
The run gate's 222 sinks and the lane gate's 288 lie on both sides of the macro band (82 and 31 of them across it at
the tree stage), so their branches cross it. The target of 2.585 mW needs 0.425 mW less, 23% of the 1.824 mW that the
tree's cells other than the ``sg13g2_buf_4`` take.

At the tree stage (run 28's placement, slow corner, placement parasitics), ``flow/clock_tree.tcl`` with a copy of
each group gate for its loads across the band (not committed) copied eight gates; the tree took 1,341 buffers against
1,404, six buffers drove a single load within 50 um against 13, and the clk registers arrived at 2.570 to 2.941 ns
(spread 0.371 ns) against 2.756 to 3.092 ns (0.336 ns). Six of the eight gates copied are open in under 1% of the
cycles, where a copy saves little power, and the change was not carried further: its power
could not be judged before a routed run with a sign-off power check, and release 1.1's run had started.

Hold repair
-----------

Counted on the final databases (``r27_clock_trees.rst`` gives run 27's):

=========================================== ============================ ============================
cells                                       run 27 (release 1.0)         run 29 (release 1.1)
=========================================== ============================ ============================
hold cells (named ``hold*``)                1,179, 19,253 um2            594, 9,700 um2
delay cells (``sg13g2_dlygate4sd3_1``)      1,339, 21,865 um2 (160 in    594, 9,700 um2 (all hold
                                            the trees)                   cells)
buffers named ``place*``                    6,540, 51,431 um2            6,540, 51,386 um2
=========================================== ============================ ============================

The ``place*`` buffers are the placement stage's design repair (slew, capacitance and fanout), made before any clock
tree, so the tree does not change them.

Stage times
-----------

From the stage logs' and databases' times (15 cores, 10 threads):

================================= ============ ========================================
stage                             minutes      end of stage
================================= ============ ========================================
synthesis to power grid           1.3          13:00:51
global placement                  3.2          13:04:05
scan, repair, detailed placement  1.9          13:06:00
clock trees and their repair      0.7          13:06:41
global route and repair           3.4          13:10:07
detailed route                    26.7         13:36:52
ECO round                         18.2         13:55:07 (one detailed route)
second ECO round                  2.8          13:58:01 (input copied unchanged)
final and GDS                     5.2          14:03:12
views                             2.8          14:06:02
sign-off run                      74.9         15:20:53 (drc 4,489 s, lvs 1,584 s)
own checks                        9.5          15:30:24
================================= ============ ========================================

The flow to the GDS took 63.6 minutes (run 28: 76, run 27: 96). On the slower machine of release 1.0's rebuild, run
27's flow took 1.8 times as long as here; at that ratio run 29's flow with its views would take about 2 h 0 min there,
under the 2 h 10 min wanted. With release 1.0's sign-off run and own checks there (about 156 and 20 minutes; the
sign-off run is the command's and does not change with the flow), ``make signoff`` would take about 4 h 56 min there,
within the 5 hours wanted. The ratio is one measurement on another day's load, so this is an estimate, not a run.

Not run or open
---------------

* Three clock targets of release 1.1 are missed: spread 0.504 ns (0.5 ns), tree buffers 3.010 mW (2.585 mW), and 13
  buffers with a single load within 50 um (no tree cell only for delay). The clock report's own check fails on them,
  so ``make signoff`` ends with status 2. The gate copies across the macro band were tried at the tree stage only.
* The ECO still destroys and reroutes the nets whose wires end on SRAM and pad pins in every round that routes
  (``r27_clock_trees.rst``); run 29's single ECO route took 18 minutes.
* The hold cell after ``u_suppressor.step[2]`` remains (``hold41178``), from the ECO's raised SRAM hold uncertainty.
  Timed in run 29's sign-off sessions of func, it stands only on the paths to ``A_ADDR[0]`` of ``u_suppressor.ana``
  and ``A_ADDR[2]`` of ``u_suppressor.syn``: hold +0.670 and +0.90 ns at fast, setup 6.68 and 5.71 ns at slow. The
  path to ``ana`` passes a second hold cell (``hold41179``); the two give it 0.576 ns at fast. ``step[2]``'s worst
  setup path (+0.71 ns at slow, to ``u_suppressor.mul_a_left[3]``) passes no hold cell, so run 22's case of a hold
  cell at the head of the worst setup path is not repeated here, but the SRAM inputs are padded beyond sign-off's need.
* The six proposed clock gates are not built (design review G1 to G4).
* The slower machine's time is estimated from run 27's ratio, not measured.
