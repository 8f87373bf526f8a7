Runs
====

Each row is one pass of the flow on the full RTL of its day, at the slow corner in func mode. Up to run 11 the clocks
are ideal and the parasitics estimated from placement. Run 12's figures come from the sign-off run on its routed
database, with propagated clocks and extracted parasitics. WNS and TNS are in ns. Hold is the worst hold slack at the
fast corner. Area is the standard-cell area at the floorplan, tie cells included. Overflow is from global routing where
it was run, and DRC is the detailed router's count.

===== ====================== ======== ======== ======= ========== ===== ============ =======================
run   stage reached          WNS      TNS      hold    overflow   DRC   area (um2)   record
===== ====================== ======== ======== ======= ========== ===== ============ =======================
01    synthesis (failed)                                                              r01_memory_limit.rst
02    detailed placement     -0.77    -14.80   0.03    not run          904,622      r02_tie_fanout.rst
03    detailed placement     -1.35    -12.91   0.03    not run          971,386      r03_legalization.rst
04    power grid (failed)                                                971,386      r04_grid_check.rst
05    global placement, CI   -1.27    -27.50   -0.69   not run          973,707      this table
06    detailed placement     -0.02    -0.02    0.03    not run          973,707      this table
07    global route           -0.21    -2.15    0.01    6,092            895,356      r07_two_lanes.rst
08    global route           -0.17    -1.24    0.03    11               895,356      r08_wide_bridge.rst
09    detailed placement     -0.11    -0.63    0.03    not run          895,924      this table
10    clock tree (stopped)                                               1,017,183    r10_first_full_stages.rst
11    global route (stopped) -0.14    -0.29    0.03                      1,014,614    r10_first_full_stages.rst
12    GDS, sign-off          -2.73    -98.27   -0.28   0          10    1,014,614    r12_first_gds.rst
13    global route (stopped) -1.76             -1.17   0                1,014,614    r13_propagated_clocks.rst
14    GDS, no sign-off       -1.19    -91.42   -0.04   0          0     1,014,614    r13_propagated_clocks.rst
14    sign-off, whole        -1.97    -422.30  -0.054  0          0     1,014,614    r15_sign_off_run_14.rst
15    ECO round 2 (stopped)  -0.54                                124   1,014,614    r15_sign_off_run_14.rst
16    sign-off, whole        -1.75    -47.21   -0.017  0          0     1,014,614    r16_modes_and_eco_rounds.rst
17    sign-off, no drc       -1.74    -25.70   met     0          0     1,014,614    r16_modes_and_eco_rounds.rst
18    ECO round 4 (failed)                                                1,014,614    r16_modes_and_eco_rounds.rst
19    sign-off, no drc       -0.342   -0.844   -0.010  0          0     1,015,574    r19_bridge_repeaters.rst
20    sign-off, timing only  -0.201   -0.510   -0.012  0          0     1,014,544    r20_trunk_gate.rst
21    make signoff, whole    -0.026   -0.034   -0.038  0          0     1,014,544    r21_release_run.rst
22    ECO of 50fc100 on 21   -0.031   -0.052   -0.034  0          0     1,014,544    r23_release_run.rst
23    make signoff, whole    -0.149   -0.149   met     0          0     1,014,544    r23_release_run.rst
25    ECO of 6bdc927 on 23   +0.037   0.000    +0.079  0          0     1,014,544    r25_estimate_scale.rst
26    make signoff, whole    +0.037   0.000    +0.079  0          0     1,014,544    r25_estimate_scale.rst
27    rebuild of d1813a0     +0.037   0.000    +0.079  0          0     1,014,544    r27_clock_trees.rst
28    sign-off, no drc, lvs  +0.055   0.000    +0.059  0          0     1,014,544    r27_clock_trees.rst
29    make signoff, whole    +0.055   0.000    +0.059  0          0     1,014,544    r29_release_1_1.rst
30    patch, sign-off        +0.053            +0.058  0          0     1,014,544    r31_patch_release_1_2.rst
      (stopped)
31    patch, make signoff    +0.053   0.000    +0.058  0          0     1,014,544    r31_patch_release_1_2.rst
32    patch stage, frozen    +0.055            +0.058  0          0     1,014,544    r31_patch_release_1_2.rst
33    make signoff, whole    +0.055   0.000    +0.058  0          0     1,014,544    r33_release_1_2.rst
34    patch, sign-off, no    +0.055   0.000    +0.058  0          0     1,014,544    r34_patch_release_1_3.rst
      drc, lvs, power
35    make signoff, whole    +0.055   0.000    +0.058  0          0     1,014,544    r35_release_1_3.rst
===== ====================== ======== ======== ======= ========== ===== ============ =======================

Run 14's second row is its whole sign-off run, at the slow corner with sign-off's scaled wire capacitance; its hold
column gives func at fast (shift and capture miss by 2.14 ns at slow). Run 15 restarts from run 14's first ECO round:
its WNS is attempt 15c's after repair and before routing, and its DRC count attempt 15b's after 60 detailed-routing
iterations, when it was stopped (``r15_sign_off_run_14.rst``).

Runs 16 and 17 restart from run 14's first ECO round. Run 16 is its second round with every net routed, signed off
whole; run 17 adds a third round on run 16's result, timed with every mode's clocks propagated (up to run 16 the
flow's ECO timed func, shift and bist with ideal clocks), and was signed off without ``drc``. Run 18 tried a fourth
round and stopped on a resizer error (``r16_modes_and_eco_rounds.rst``).

Run 19 is the flow of ``3c54a34`` on the netlist of ``cd5cffd``: an empty bridge with a repeater at each mouth for
every net between the channels, repair at global-route parasitics and one ECO round. Its figures come from its partial
sign-off run, every check but ``drc``. Run 20 is the flow of ``55fd12f`` on the RTL with the trunk clock gate
(``ad6a7b1``), routed with one ECO round and signed off for slack, clocks and electrical limits only. Both records give
the stage times or the routing times of their runs. The rebuild of ``cd5cffd`` on the same machine, which ``r19_bridge_repeaters.rst`` compares with, was
stopped in its first ECO round.

Run 21 is ``make signoff NUM_CORES=10`` from a clean checkout of ``eba57bf``: every stage from synthesis, the views,
the whole sign-off run with ``--record`` and the project's own checks (``r21_release_run.rst``, with its stage times).
Run 20b, in the same record, is the ECO of ``eba57bf`` on run 20's routed database.

Run 22 is the ECO stage of ``50fc100`` on run 21's routed database, with the final stage and a sign-off run of slack,
clocks and electrical. Run 23 is ``make signoff NUM_CORES=10`` from a clean checkout of ``fab27fe``, the release run
until run 26 (``r23_release_run.rst``, with its stage times), and run 24 a second ECO round on run 23's routed result, recorded in
the same file.

Run 25 is the ECO stage of ``6bdc927`` on run 23's routed database, with the final stage and a sign-off run of slack
and electrical. Run 26 is ``make signoff NUM_CORES=10`` from a clean checkout of ``6bdc927`` (moved to ``e6bc526``,
which changes only ``signoff/pending``, before its sign-off run), the release run, with ``SIGNOFF OPEN``
(``r25_estimate_scale.rst``, with its stage times). Hold in both rows is the worst over every mode and corner.

Run 27 rebuilds release 1.0 from a clean checkout of ``d1813a0`` as the clock report's baseline, and run 28 is the flow
of ``d206108`` with its own clock trees and a partial sign-off run (``r27_clock_trees.rst``). Run 29 is ``make signoff
NUM_CORES=10`` from a clean checkout of ``ae3d302``, the release run of release 1.1, with ``SIGNOFF OPEN``
(``r29_release_1_1.rst``, with its stage times); it repeats run 28's flow exactly. Runs 30 to 32 carry the overrun fix
into run 29's final database as a functional patch with spare cells (``r31_patch_release_1_2.rst``): run 30's sign-off
run was stopped after ir, run 31 is ``make signoff NUM_CORES=8`` in a clone of ``d8a9e59`` with ``SIGNOFF OPEN``, and
run 32 is the patch stage alone with the pin access rule of ``233995b``. Their WNS and hold are the flow's at slow
(runs 30 and 32) and sign-off's (run 31), hold at slow in shift. None of them is a release run. Run 33 is ``make signoff
NUM_CORES=10`` from a clean checkout of ``f1f1ac0`` beside the locked limits, the release run of release 1.2, with
``SIGNOFF OPEN`` (``r33_release_1_2.rst``, with its stage times): ``make base`` rebuilt run 29's final database with the
same MD5 sum, and the patch gave run 32's database to the byte. Its hold is sign-off's at slow in shift.

Run 34 is release 1.3's metal-only patch (``flow/law_patch.tcl``) on run 33's final database, ``make views
NUM_CORES=8`` in a scratch clone of ``0dbcb6f``'s working tree, with sign-off of the logic, timing and layout checks
but ``drc``, ``lvs``, ``power`` and ``ir`` (``r34_patch_release_1_3.rst``): no cell added, removed, resized or moved,
36 nets rerouted, and the compressor paths' worst setup at slow from +0.164 to +0.584 ns.

Run 35 is ``make signoff NUM_CORES=10`` from a clean checkout of ``0dbcb6f`` beside the locked limits, the release run
of release 1.3, with ``SIGNOFF OPEN`` (``r35_release_1_3.rst``, with its stage times): ``make base`` rebuilt run 33's
final database and netlist with the same MD5 sums, and the patch gave run 34's database to the byte.

Runs 05 and 06 are one pass on the same netlist. Run 05 is the CI flow, which stops at global placement before any
repair, so its slack is the unrepaired figure. In run 06 the core is 2,260.32 x 2,294.46 um and the die 3,020 um
square. The utilization at the floorplan is 52.1% of the free rows (55.0% after global placement), the channels are
374.1 um high, and the power grid check on the legal placement connects every shape of VDD and VSS. The CI checks
passed in func, shift and bist, and the floorplan check passed. The early sign-off run on the same database passed
its lock, constrained and exceptions checks and failed its sdc check, because the limits give no port entry for the
scan ports in func and bist, for the functional ports in shift, for irq and bist_fail, or for the clk and rst_n
drivers. Global routing for congestion has not been run yet.

Run 09 is run 08's floorplan on the RTL of commit ``a4976dc``, which adds the TDM port's overrun fix. It was placed
only, with no global route.
