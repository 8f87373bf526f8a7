Run 33: release 1.2
===================

Run 33 is ``make signoff NUM_CORES=10`` from a clean checkout of ``f1f1ac0`` with an empty build folder, in a clone
that sits beside the locked limits, from 22:27:57 to 01:11:22 (2 h 43 min 25 s), with no change to the checkout during
the run: ``make base`` (release 1.1's final database, built by the Makefile of ``ae3d302`` from that commit's files),
the synthesis of the fixed RTL, the patch, the repair round, fill and the GDS, the views, the whole sign-off run with
``--record`` and the project's own checks. ``signoff run signoff/musselshell.toml --release`` then ran once on the same
checkout and build, with its own ``--out`` (below).

The base
--------

``make base`` rebuilt run 29's database exactly. Every stage database of ``build/base/flow`` has the size in bytes of
run 29's, but for ``5_1_grt.odb`` (73,793,830 against 73,793,818 bytes, a different MD5 sum), and from ``5_2_route.odb``
on the databases have run 29's MD5 sums: ``5_2_route.odb``, ``5_3_eco.odb``, ``5_4_eco.odb``, ``6_final.odb`` and
``6_final.v`` alike. The final GDS has run 29's size (221,170,840 bytes) but not its bytes: the dates in its headers
differ, and the top cell holds the same 3,531,405 elements in another order (compared element by element, each
structure as a multiset, with the dates set aside). ``make clock-report`` on the base's and on run 29's
``6_final.odb`` gives the same report line for line (median 2.861 ns, spread 0.335 ns and 13 single-load buffers at
placement parasitics). The base's frozen start is therefore release 1.1's final database.

======================================== ================ ================ ==========================================
database                                 run 29 (bytes)   run 33 (bytes)   content
======================================== ================ ================ ==========================================
``1_synth.odb`` to ``4_2_cts.odb``       as run 33        as run 29        same sizes; ``1_synth.odb`` same MD5
``5_1_grt.odb``                          73,793,818       73,793,830       differs by 12 bytes
``5_2_route.odb``                        104,181,997      104,181,997      same MD5
``5_3_eco.odb``, ``5_4_eco.odb``         145,890,794      145,890,794      same MD5
``6_final.odb``                          165,305,490      165,305,490      same MD5
``6_final.gds``                          221,170,840      221,170,840      same elements, other order and dates
======================================== ================ ================ ==========================================

The patch
---------

The patch stage of run 33 wrote a ``6_1_patch.odb`` with the MD5 sum of run 32's, and its final database has run 32's
MD5 sum too, so run 32's account of the patch holds for the release (``r31_patch_release_1_2.rst``): the cone of
``u_dt_seq.pending_frame`` (31 gates), ``_206027_`` removed, 42 spare clusters with 756 spares and 210 tie cells,
0 routing violations and 0 antenna nets after the detailed route, setup +0.055 ns and hold +0.058 ns at slow in the
flow's extraction. The repair round found no violation and copied the patched database unchanged.

Stage times
-----------

================================= ============ ========================================
stage (10 threads)                minutes      end of stage
================================= ============ ========================================
base: release 1.1's flow          57.8         23:25:42 (``make base``)
  synthesis to power grid         1.1          22:29:05
  global placement                3.1          22:32:11
  scan, repair, detailed place    1.9          22:34:02
  clock trees and their repair    0.7          22:34:41
  global route and repair         3.0          22:37:43
  detailed route                  23.5         23:01:14
  ECO round                       14.6         23:15:49 (one detailed route)
  second ECO round                5.2          23:21:00 (input copied unchanged)
  final and GDS                   4.7          23:25:42
ECO: synthesis of the fixed RTL   1.2          23:26:51
ECO: patch, spares and routes     8.3          23:35:06 (with its extraction and timing)
ECO: repair round                 2.5          23:37:33 (input copied unchanged)
final and GDS                     4.5          23:42:01
views                             1.9          23:43:56
sign-off run                      76.5         01:00:27 (drc 4,589 s, lvs 1,576 s)
own checks                        10.9         01:11:22
================================= ============ ========================================

The base took 57.8 minutes against run 29's 63.6 for the same stages, the ECO from the fixed RTL to the repair round
12.0 minutes, and the flow with its views 76.0 minutes. On the slower machine of release 1.0's rebuild, run 27's flow
took 1.8 times as long as here; at that ratio run 33's flow with its views would take about 2 h 17 min there, and with
release 1.0's sign-off run there (about 156 minutes; the sign-off run is the command's and does not change with the
flow) and the own checks at the same ratio (about 20 minutes), ``make signoff`` would take about 5 h 13 min there:
13 minutes over the 5 hours wanted. The base alone, which is release 1.1's flow, and the sign-off run take about 4 h
20 min of it. The ratio is one measurement on another day's load, so this is an estimate, not a run.

Sign-off verdict
----------------

``SIGNOFF OPEN musselshell (not signed off): 28 passed; open: routing, electrical; not applicable: rebuilt, levels,
faults, record``.

Passed: lock (3 of 3; the locked limits beside the clone, against which runs 30 to 32 were not checked), design,
placement, bench (17 of 17), size, antenna, structure, grid (11 of 11), parasitics, corners, slack (78 of 78; setup
+0.055 ns at slow in func, hold +0.058 ns in shift and capture at slow), equiv (6 of 6, against the resynthesised fixed
RTL), macros, clocks (32 of 32), constrained, sdc (40 of 40), exceptions, crossings (16), coverage (lines 99.3%,
branches 98.4%), frozen (7 of 7), mutants (26 of 30 and 16 of 20), gatesim (24 of 24), power (11.962 mW), ir (0.114%,
1.365 mV), rtl (7 of 7, against the fixed RTL; one compare point, ``u_dt_seq.near_end``, on random cycles), lvs (25 of
25, 1,576 s), drc (3 of 3, 4,589 s) and goals (3 of 3). Electrical is open under the capacitance 'tool:' row alone and
routing under the top_layer 'tool:' row alone, as in run 29. The record was written (``runs/signoff.csv``).

``signoff run signoff/musselshell.toml --release`` ran once on run 33's checkout and build, from 01:11:34 to 01:43:21
with its own ``--out``: ``SIGNOFF FAIL musselshell (not signed off): 29 passed; failed: routing, electrical; not
applicable: rebuilt, levels, faults``. Lock (3 of 3) and frozen (7 of 7) passed again. The release holds the two
'tool:' rows as failures. Record passed (16 of 16) against the row that run 33's ``--record`` had written (drc 1,894 s
and lvs 1,623 s in this run, beside the tool rows' retry).

The two 'tool:' rows were tried again on release 1.2's final database: ``signoff run --only routing,electrical`` on run
33's build, from a copy of the checkout with ``signoff/pending`` emptied, failed top_layer on the same 24 bond-pad ports
on TopMetal2 and each of the 12 capacitance items on the three tri-state pads alone (10,250 fF at slow against 10,000
fF), as on run 29. Both rows stay, and their stand-in checks (``scripts/check_route_layers.tcl`` and
``scripts/check_pad_load.tcl``) pass on run 33.

Before and after
----------------

=============================================== ========================== ==========================
figure                                          release 1.1 (run 29)       release 1.2 (run 33)
=============================================== ========================== ==========================
frozen: cells added, removed, resized, moved    not applicable             997, 1, 0, 0
frozen: nets rerouted                           not applicable             286
setup at slow, func                             +0.055 ns                  +0.055 ns
hold, every mode and corner                     +0.059 ns                  +0.058 ns
clock-to-out at slow, sign-off: tdm_sout,       8.148, 8.001, 7.712 ns     8.148, 8.002, 7.717 ns
tdm_rout, spi_miso (budget 12 ns)
macro paths at slow                             0.838 ns                   0.838 ns
power at full load, sign-off, typical           11.961 mW                  11.962 mW (goal 12.5 mW)
standard-cell power, full load and idle         9.117 and 0.405 mW, 4.4%   9.119 and 0.405 mW, 4.4%
static IR drop                                  0.114%                     0.114%
utilization, start to final                     52.4% to 59.9%             52.4% to 60.5% (spares +0.54
                                                                           points)
cell area, sign-off                             1,159,370 um2              1,169,965 um2
wire length, sign-off                           4,275,200 um               4,282,737 um
logic cells (sign-off size figure)              54,365                     54,241
frame cycles at full load                       9,898                      9,898
scan chains                                     2,084, 2,085, 2,084, 2,084 2,084, 2,085, 2,084, 2,084
clk register spread, tree buffer power,         0.504 ns, 3.010 mW, 13     0.504 ns, 3.011 mW, 13
single-load tree buffers (clock report)
drc, lvs                                        pass, pass                 pass, pass
overrun test on the final netlist               fails (frame 15 processed  passes
                                                twice on channel 4, frame
                                                14 skipped)
=============================================== ========================== ==========================

Sign-off's size figure of logic cells falls by 124 from run 29's, although the patch adds 30 logic gates net; how the
command counts it was not analysed. The spare report counts 54,400 logic cells by the rule of the floorplan document.

Frozen figures
--------------

================ ============ =========================================================================
figure           run 33       made of
================ ============ =========================================================================
cells_added      997          31 patch gates, 756 spares, 210 tie cells
cells_removed    1            ``_206027_``, the gate that the patch leaves without a load
cells_resized    0
cells_moved      0
nets_rerouted    286          241 new nets (31 of the patch, 210 tie nets), 39 nets whose pins the patch
                              changes, the removed gate's net, and 5 listed nets with a short jog moved
                              beside a tie net (``_033379_``, ``_044734_``, ``_080381_``, ``_104283_``,
                              ``net3569``; their reasons in ``r31_patch_release_1_2.rst``)
================ ============ =========================================================================

The nets on SRAM and pad pins that every routed ECO round rerouted up to release 1.1 (about 3,200) are not among them:
``flow/keep_wires.tcl`` keeps those wires (``r31_patch_release_1_2.rst``).

Own checks
----------

================= ====== ===================================================================================
check             result figures
================= ====== ===================================================================================
scan chains       PASS   2,084, 2,085, 2,084 and 2,084 flip-flops, the 42 spare flip-flops outside the chains
scan shift        PASS
macro slack       PASS   0.838 ns (``u_suppressor.syn`` ``A_DOUT[2]`` to ``u_suppressor.dt_gain[2]``)
utilization       PASS   52.4% to 60.5% (+8.0 points, bound +10.0); spares +0.54 points
route layers      PASS
pad load          PASS
idle power        PASS   0.405 of 9.119 mW at typical, 4.4%
current density   PASS
spares            PASS   42 clusters complete, 756 spares (1.39% of 54,400 logic cells), 210 tie cells;
                         farthest logic cell ``_215091_`` 258.55 um from cluster ``nbr`` (bound 300 um)
overrun gate      PASS   on run 33's final netlist: 9 trials, 87 turns, 29 takes, 9 of a waiting frame
overrun base      PASS   the base's final netlist (release 1.1) fails with ``FAIL: frame 15 processed twice
                         on channel 4, frame 14 skipped`` and ten more lines, as meant
overrun release   PASS   release 1.1's RTL fails the same way, as meant
clock report      FAIL   median 3.249 ns (met), spread 0.504 ns, 13 single-load buffers, tree buffers
                         3.011 mW: the three misses of release 1.1, unchanged
================= ====== ===================================================================================

``make signoff`` therefore ended with status 2, after the sign-off run, on the clock report's check. ``make
check-views`` on run 33's views passed: the Liberty clock-to-out of ``tdm_sout``, ``tdm_rout`` and ``spi_miso`` agrees
with sign-off's port figures at each corner (slow: 7.465, 7.291 and 6.987 ns in the model, 8.148, 8.002 and 7.717 ns at
sign-off), every corner's SPEF reads with no unannotated net, and its planted mismatch case failed as meant. The
layout picture in the README was drawn from run 33's final database with the spare cells highlighted
(``IMAGE_HIGHLIGHT='spare_*' make image IMAGE_ODB=build/flow/6_final.odb``).

Not run or left open
--------------------

* The two 'tool:' rows stay open (above).
* The clock report's three misses of release 1.1 stay.
* The estimate for the slower machine, about 5 h 13 min, is over the 5 hours wanted and is not measured.
* The ECO still raises the SRAM hold uncertainty to 0.25 ns, although its reason no longer holds (README).
