Runs 30 and 31: the overrun fix as a functional patch on release 1.1
======================================================================

Runs 30 and 31 build release 1.2's flow on release 1.1's final database: the resynthesised RTL of ``e5ffecb`` (the
overrun handover fix), ``flow/patch_cone.tcl`` and ``flow/patch.tcl`` (the changed register's fan-in cone copied in,
the dead gate removed, 42 spare clusters placed, the changed nets routed), the repair round ``6_2_eco``, fill, GDS,
views, the whole sign-off run and the project's own checks. Neither is the release run of release 1.2: both took the
base database from run 29's build folder (release 1.1's release run, built by ``ae3d302``'s own Makefile) in place of
``make base``, so the base was not rebuilt and its sizes were not compared.

Run 30 is ``make signoff NUM_CORES=8`` in the working tree at ``e1cd6f3``. Its sign-off run was stopped after the ir
check, because the spares' supply pins were on no net (below). Run 31 is ``make signoff NUM_CORES=8`` in a clone of
``d8a9e59`` with an empty build folder apart from the base, from 20:02:08 to 21:50:17 (1 h 48 min), and ``make signoff`` exited with status 2 on the utilization and clock
report checks (below). Run 32 is the patch stage alone, in a scratch folder on run 29's final database, with the pin
access rule of ``233995b``, followed by fill and sign-off's frozen check.

The patch
---------

``u_dt_seq.pending_frame`` is the only register whose next state the fix changes. Its cone in the resynthesised
netlist has 31 gates once the synthesis buffers are taken as wires (six ``sg13g2_nor4_1`` and seven
``sg13g2_nand2_1`` among them, for ``|remaining``) and 36 inputs: ``frame_start``, ``pending_frame``, ``state[1:0]``
and the 32 ``remaining`` registers. The patch connects each input to the register's output net or to the buffered copy
of it driven nearest the patched register, so ``frame_start`` arrives through its bridge repeaters. One old gate,
``_206027_`` (``sg13g2_a21oi_1``), lost its last load and was removed. The other five gates of the old cone drive
other logic too.

In run 30's first attempt every new gate stood beside ``pending_frame``, 200 to 300 um from the ``remaining``
registers, whose nets then carried that wire, and the routed patch read -0.472 ns of setup at slow. Each gate is now
moved to the mean place of the pins that it connects to before legalisation, and the routed patch reads +0.053 ns of
setup and +0.058 ns of hold at slow, against run 29's +0.055 and +0.059 ns at sign-off. The repair round found no
violation and copied the patched database unchanged.

====================================== ============================ ============================
stage (run 31, 8 threads)              time                         result
====================================== ============================ ============================
synthesis of the fixed RTL             1 min                        as run 30's, to the byte
patch, spares and routes               11 min 42 s                  0 routing violations,
                                                                    0 antenna nets
repair round                           4 min 14 s                   copied unchanged
fill, final views, GDS                 4 min 20 s
views at three corners                 1 min 52 s
sign-off run                           72 min (drc 4,319 s, lvs
                                       1,457 s)
own checks                             13 min
====================================== ============================ ============================

Frozen figures
--------------

Sign-off's frozen check compares the final database with run 29's and keeps ports, placement, pins, pin order,
outline and the clock tree. Run 31: frozen passes 7 of 7, with ``_206027_`` and the 42 spare flip-flops under ``except``. The first try of the table left the spare flip-flops out of
``except``, and clock_tree counted all 42 as added flip-flops (run 30); they stand there now with their reason.

================ ============ =========================================================================
figure           run 31       made of
================ ============ =========================================================================
cells_added      997          31 patch gates, 756 spares, 210 tie cells
cells_removed    1            ``_206027_``
cells_resized    0
cells_moved      0
nets_rerouted    916          241 new nets (31 of the patch, 210 tie nets), 44 nets whose pins changed,
                              630 nets whose pins did not change, and the removed gate's net
================ ============ =========================================================================

The 630 unchanged nets missed the target of the changed nets and a listed few. In incremental detailed routing the
router first routes only the new nets and takes kept wires as obstacles, and most new pins had a kept Metal2 wire over
them: in run 30, 782 of 1,596 spare inputs, 107 of 210 tie outputs and 51 of 99 patch pins had a used Metal2 track in
their row. The new vias landed on those wires (1,994, 2,127 and 2,386 violations, mostly Metal2 shorts, in the first
three iterations), and from the fourth iteration the router cleared the shorts by routing the neighbours again. Of the
630 nets, 594 lost a shape over a new cell's outline and 545 had a Metal2 wire over a new cell's signal pin. Every
cluster took part (4 to 26 nets each), the patch gates 23 and the five antenna diodes that the long tie nets needed 19.

``233995b`` places spares, tie cells and patch gates only where every Metal2 track over each connected pin is free of
kept routes within the cell's row, and ties the spares' inputs in groups of nearby pins with the tie cell in the middle
(the rule is in the floorplan document, Spare cells). Run 32 gives:

============================================ ===================== =====================
figure                                       run 30 and 31         run 32
============================================ ===================== =====================
nets_rerouted (frozen)                       916                   286
new nets (tie nets and patch nets)           241                   241
existing nets with changed pins              44                    39
existing nets with unchanged pins, rerouted  630                   5
router violations, iterations 0 to 3         1,994, 2,127, 2,386,  382, 43, 17, 0
                                             115
antenna diodes added                         5                     0
setup and hold at slow (flow)                +0.053, +0.058 ns     +0.055, +0.058 ns
farthest spare from its cluster's centre     29.1 um               42.6 um
farthest logic cell from a complete cluster  257.1 um              258.6 um
patch stage                                  12 to 14 min          9 min
============================================ ===================== =====================

The five nets left in run 32 are listed with their reason: ``_033379_`` (its Metal3 jog moved 0.84 um for the tie nets
of ``sa09``), ``_044734_``, ``_104283_`` and ``net3569`` (a horizontal Metal2 jog crossed by a tie net of ``nb01``,
``nb06`` and ``na08``, which became Metal3) and ``_080381_`` (its own pin via moved 25 nm beside a tie net of ``sa01``).
The rule looks only at the cell's own row, so a tie route that leaves the row can still meet a kept wire. Run 32 ran
the patch stage and the frozen check only, with no sign-off run, and its stamps were copied from run 31's folder
after their inputs were checked against them.

Up to release 1.1, each routed ECO round destroyed every wire with an explicit extension, the Metal2 stubs that end on
the SRAM and pad pins (3,274 nets on run 29's final database), because the router had stopped on such kept wires with
DRT-1010. The router's wire reader only starts a new segment at a corner when the next point is a plain point, and it
joins a corner that turns onto an extended point into one diagonal. Extraction orders every wire into long paths that
run onto those stubs. The router's own wires hold one segment, via or patch to a path, and it reads them back as they
are. The ECO's copy of the wires around extraction already restores that form, so the destroy was not needed: on a
copy of run 29's final database a round without changes rerouted 0 nets (frozen figure), against 277 with the
destroy, and run 29's first ECO round with ``keep_wires`` in its place gave setup +0.057 and hold +0.060 ns against
+0.055 and +0.059 ns. ``keep_wires`` leaves a wire in the router's form as it is and writes any other wire again one
segment, via or patch to a path, with the same shapes (no net of 74,985 changed its geometry in that test).

Sign-off verdict
----------------

``SIGNOFF OPEN musselshell (not signed off): 27 passed; open: routing, electrical; not applicable: lock, rebuilt,
levels, faults, record``. Passed among others: bench (17 of 17), coverage (lines 99.3%, branches 98.4%), mutants (26 of
30 and 16 of 20), gatesim (24 of 24), equiv (6 of 6, against the resynthesised RTL), rtl (7 of 7, one compare point,
``u_dt_seq.near_end``, on random cycles), structure, grid (11 of 11), frozen (7 of 7), slack (78 of 78; setup +0.053 ns
at slow in func, hold +0.058 ns in shift and capture at slow), clocks (32 of 32), power (11.961 mW, as release 1.1;
goal 12.5 mW), ir (0.114%), lvs (25 of 25), drc (3 of 3) and goals (3 of 3). Electrical and routing are open under
their 'tool:' rows alone, as in run 29. ``runs/signoff.csv`` is run 31's ``--record`` output; against run 29's row,
cell area rises from 1,159,370 to 1,169,992 um2 and wire length from 4,275,200 to 4,286,177 um (the spares and their
ties).

Run 30's sign-off run failed grid on 1,932 supply pins of the 966 spare and tie cells, which were on no net, and ir
could not count their current: ``global_connect`` leaves dont_touch cells alone, so ``place_spares`` now connects their
supply pins itself before it marks them (``d8a9e59``). In run 31 grid passes 11 of 11.

Own checks
----------

================= ====== ===================================================================================
check             result figures
================= ====== ===================================================================================
scan chains       PASS   2,084, 2,085, 2,084 and 2,084 flip-flops, the 42 spare flip-flops outside the chains
scan shift        PASS
macro slack       PASS   0.837 ns (a path of ``u_suppressor.syn``); run 29: 0.838 ns
utilization       FAIL   the check looked for the start floorplan in the patch's own build folder; run again
                         by hand with release 1.1's floorplan: 52.4% to 60.5% (+8.0 points, bound +10.0),
                         PASS, with the spares as a class of their own (+0.54 points); the own-check line
                         now gives it that floorplan
route layers      PASS
pad load          PASS
idle power        PASS   0.405 of 9.118 mW at typical, 4.4%; run 29: 0.405 of 9.117 mW
current density   PASS
spares            PASS   42 clusters complete, 756 spares (1.39% of 54,400 logic cells), 210 tie cells;
                         farthest logic cell ``_215091_`` 257.13 um from cluster ``nbr`` (bound 300 um)
overrun gate      PASS   on run 31's final netlist
overrun base      PASS   release 1.1's final netlist fails with the repeated and the skipped frame, as meant
overrun release   PASS   release 1.1's RTL fails the same way, as meant
clock report      FAIL   median 3.250 ns (met), spread 0.504 ns, 13 single-load buffers, tree buffers 3.010 mW,
                         the three misses of release 1.1 unchanged
================= ====== ===================================================================================

The overrun test
----------------

``tests/overrun`` on release 1.1's final netlist (``make overrun-base``) and on the RTL of ``ae3d302`` fails with
``FAIL: frame 15 processed twice on channel 4, frame 14 skipped`` and ten more such lines, as meant. On run 30's and
run 31's final netlists it passes: 9 trials, 87 turns, 29 takes, 9 of a waiting frame, 1 of them with ``frame_start``
in the first sweep cycle.

Not run or left open
--------------------

``make base`` was not run, so neither run shows that a clean checkout rebuilds run 29's database byte for byte. The
lock check of run 31 found no locked limits beside its clone and was not applicable. ``signoff run --release`` was not
run. The 630 neighbour reroutes, and the SRAM hold uncertainty that the ECO still raises, stand in the README.
