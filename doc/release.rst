Musselshell-EC release notes
============================

A release hands Musselshell-EC, the 32-channel G.168 line echo canceller die on IHP SG13G2, to chip integration and to
the test house. It is one commit of the repository together with the views that ``make views`` builds from that
commit's final database. Everything in it can be rebuilt from a clean checkout with the installed tools.

Release 1.3
-----------

Release 1.3 is commit ``0dbcb6f``. Its release run is run 35, ``make signoff NUM_CORES=10`` from a clean checkout of
``0dbcb6f`` with an empty build folder, beside the locked limits, with no change to the checkout during the run
(``runs/r35_release_1_3.rst``). It took 3 h 2 min: 77 minutes for ``make base`` (release 1.2's final database, built by
the Makefile of ``f1f1ac0`` in a clone at that commit, which builds release 1.1 from ``ae3d302`` in turn), 17 for the
synthesis of the fixed RTL, the patch, the repair round, fill, the GDS and the views, 77 for the sign-off run and 11
for the project's own checks. The base is release 1.2's to the byte: ``make base`` checks ``6_final.odb`` and
``6_final.v`` against run 33's MD5 sums.

Release 1.3 makes mu-law compression follow the G.711 reference encoder, which takes the one's complement of a
negative value (Musselshell-EC specification, Law conversion). Up to release 1.2, 508 of the 65,536 sample values were
coded one step away from the reference encoder (Musselshell-EC integration notes, Law conversion). The fix is made in
the metal layers alone on release 1.2's routed database (design review L1 to L10): 14 input pins of the compressor's
gates move onto nets that release 1.2 already forms, the ``xor2`` and ``xnor2`` spares of cluster ``na03`` make the two
missing terms of the low bits, three gates are left without a load with their inputs driven, and only the nets whose
pins changed are routed again. No cell is added, removed, resized or moved, and the masks from Via4 up are release
1.2's. The fix changes seven masks: Metal1 to Metal4 and Via1 to Via3. The constraints, the pads, the floorplan, the
power grid and the clock trees are those of release 1.1.

The design is not signed off in the sign-off command's terms: its verdict is ``SIGNOFF OPEN``, not ``SIGNOFF PASS``. 28
checks pass, lock, frozen (with the layers Metal5, Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2), equiv and rtl
(against the fixed RTL), slack (setup +0.055 ns at slow, hold +0.058 ns), clocks, drc, lvs, power, ir, gatesim and goals
among them, and the only open items are the two 'tool:' rows of release 1.0, which the stand-in checks pass. ``signoff
run signoff/musselshell.toml --release`` on the same checkout and build gave ``SIGNOFF FAIL``: 29 passed, frozen and
lock among them; failed: routing and electrical, the two 'tool:' rows, which the release holds as failures; record
passed (16 of 16) against the row that run 35's ``--record`` had written.

=============================================== ========================== ==========================
figure                                          release 1.2 (run 33)       release 1.3 (run 35)
=============================================== ========================== ==========================
cells added, removed, resized, moved (frozen)   997, 1, 0, 0               0, 0, 0, 0
nets rerouted (frozen)                          286                        36
masks changed                                   every layer                Metal1 to Metal4, Via1 to
                                                                           Via3
compressor paths, worst setup at slow           +0.164 ns                  +0.584 ns
power at full load, sign-off, typical           11.962 mW                  11.957 mW (goal 12.5 mW)
standard-cell power, full load and idle         9.119 and 0.405 mW, 4.4%   9.105 and 0.405 mW, 4.5%
setup at slow, hold                             +0.055 ns, +0.058 ns       +0.055 ns, +0.058 ns
macro paths at slow                             0.838 ns                   0.838 ns
IR drop                                         0.114%                     0.114%
spares used and left                            0 and 756                  2 and 754
farthest logic cell from a complete cluster     258.55 um                  298.82 um (bound 300 um)
=============================================== ========================== ==========================

The 36 rerouted nets are the 30 whose pins the patch changes, the spares' two output nets, the three nets of the gates
left without a load, and ``out_sample[10]``, a 1 um jog beside a changed gate (``runs/r35_release_1_3.rst``). The
compression test (``tests/law_compress``) passes on release 1.3's final netlist on all 65,536 inputs of both laws and
fails on release 1.2's RTL and final netlist on 508 mu-law inputs, as meant. The full-load power figures moved with
the bench's workload, whose regenerated codes follow the new rule: release 1.2's netlist gives the same 9.105 mW on
it. The overrun test still passes on the final netlist and fails on release 1.1's. The clock report's three misses of
release 1.1 stay, and its own check fails on them, so ``make signoff`` ended with status 2. Every other project check
passes.

Open items of run 35 are those of runs 29 and 33 (``signoff/pending``), with the same figures: the three tri-state
pads' pins at 10.25 pF against their tables' 10 pF, and the 24 bond-pad ports on TopMetal2. Tried again on release
1.3's final database with both rows removed, sign-off failed on those alone.

The commits after ``0dbcb6f`` add run 34's and run 35's records, two report targets with their scripts (``make
compressor-slack`` and ``make mask-diff``, for the records' figures), these notes, the README, the integration notes,
a design review row's wording and the reason text of the two open rows. None of them changes a flow stage or the
sign-off configuration's checks, and the row in ``runs/signoff.csv`` is the one that the release run compared against.

Release 1.2
-----------

Release 1.2 is commit ``f1f1ac0``. Its release run is run 33, ``make signoff NUM_CORES=10`` from a clean checkout of
``f1f1ac0`` with an empty build folder, beside the locked limits, with no change to the checkout during the run
(``runs/r33_release_1_2.rst``). It took 2 h 43 min: 58 minutes for ``make base`` (release 1.1's final database, built by
the Makefile of ``ae3d302`` from that commit's files), 17 for the synthesis of the fixed RTL, the patch, the repair
round, fill and the GDS, 2 for the views, 77 for the sign-off run and 11 for the project's own checks. The base database is release 1.1's to the byte:
``6_final.odb`` and every stage database from ``5_2_route.odb`` on have the same MD5 sum as run 29's, and the GDS holds
the same elements in another order.

Release 1.2 fixes the overrun handover (design review H1 to H6): on a frame overrun a frame handed over in the cycle
in which the waiting frame is taken, or during the turns, is read once by the remaining turns and not taken again, so
each channel sees every frame at most once and in order (Musselshell-EC integration notes, Setup for operation). The
fix is made as a functional ECO on release 1.1's routed database: the fan-in cone of ``u_dt_seq.pending_frame`` is
copied from the resynthesised RTL, the one gate that it leaves without a load is removed, 42 clusters of spare cells
are added for later fixes in metal alone (Musselshell-EC floorplan, Spare cells), and only the changed nets are
routed. Sign-off's frozen check holds ports, placement, pins, pin order, outline and clock tree to release 1.1's. The
constraints, the pads, the floorplan, the power grid and the clock trees are those of release 1.1.

The design is not signed off in the sign-off command's terms: its verdict is ``SIGNOFF OPEN``, not ``SIGNOFF PASS``. 28
checks pass, lock, frozen, equiv and rtl (both against the fixed RTL), slack (setup +0.055 ns at slow, hold +0.058 ns),
clocks, drc, lvs, power, ir, gatesim and goals among them, and the only open items are the two 'tool:' rows of release
1.0, which the stand-in checks pass. ``signoff run signoff/musselshell.toml --release`` on the same checkout and build gave ``SIGNOFF FAIL``: 29
passed, frozen and lock among them; failed: routing and electrical, the two 'tool:' rows, which the release holds as
failures; record passed (16 of 16) against the row that run 33's ``--record`` had written.

=============================================== ========================== ==========================
figure                                          release 1.1 (run 29)       release 1.2 (run 33)
=============================================== ========================== ==========================
cells added, removed, resized, moved (frozen)                              997, 1, 0, 0
nets rerouted (frozen)                                                     286
power at full load, sign-off, typical           11.961 mW                  11.962 mW (goal 12.5 mW)
standard-cell power, full load and idle         9.117 and 0.405 mW, 4.4%   9.119 and 0.405 mW, 4.4%
setup at slow, hold                             +0.055 ns, +0.059 ns       +0.055 ns, +0.058 ns
macro paths at slow                             0.838 ns                   0.838 ns
utilization, start to final                     52.4% to 59.9%             52.4% to 60.5%
cell area, wire length (sign-off)               1,159,370 um2, 4,275,200   1,169,965 um2, 4,282,737 um
                                                um
=============================================== ========================== ==========================

The 286 rerouted nets are the 241 new nets of the patch and the spares' ties, the 39 nets whose pins the patch changes,
the net of the removed gate, and five nets with a short jog moved beside a tie net (``_033379_``, ``_044734_``,
``_080381_``, ``_104283_``, ``net3569``; ``runs/r31_patch_release_1_2.rst`` gives each). The overrun test
(``tests/overrun``) passes on release 1.2's final netlist and fails on release 1.1's RTL and final netlist, as meant.
The clock report's three misses of release 1.1 stay (spread 0.504 ns, tree buffers 3.011 mW against 3.010 mW, 13
single-load buffers), and its own check fails on them, so ``make signoff`` ended with status 2. Every other project
check passes, and ``make check-views`` passed on run 33's views.

Open items of run 33 are the two of run 29 (``signoff/pending``), with the same figures: the three tri-state pads'
pins at 10.25 pF against their tables' 10 pF, and the 24 bond-pad ports on TopMetal2. Tried again on release 1.2's final
database with both rows removed, sign-off failed on those alone.

The commits after ``f1f1ac0`` add run 33's record and its ``--record`` row in ``runs/signoff.csv``, these notes, the
README, the integration notes, a sentence of the floorplan document, the reason text of the two open rows, and the
highlight option of ``flow/image.tcl`` with the picture drawn by it; none of them is an input of a flow stage, and the
row in ``runs/signoff.csv`` is the one that the release run compared against.

Release 1.1
-----------

Release 1.1 is commit ``ae3d302``. Its release run is run 29, ``make signoff NUM_CORES=10`` from a clean checkout of
``ae3d302`` with an empty build folder, with no change to the checkout during the run (``runs/r29_release_1_1.rst``). It
took 2 h 31 min: 64 minutes to the GDS, 3 for the views, 75 for the sign-off run and 10 for the project's own checks.

Release 1.1 recovers power at full load. The flow builds its own clock trees (clocking document, Clock trees) in place
of the tree builder and its delay-cell balance: sinks are grouped by placement in eights, each group's buffer is sized
for its load, every branch behind the trunk gate passes the same number of cells, the SRAMs are clocked about 0.4 ns
ahead of their registers, and clock nets are routed on Metal4 and Metal5. The ECO no longer adds delay cells to SRAM
clocks or test clock muxes, and the scan output stages are clocked behind the trunk gate. The RTL, the constraints, the
pads, the floorplan and the power grid are those of release 1.0.

The design is not signed off in the sign-off command's terms: its verdict is ``SIGNOFF OPEN``, not ``SIGNOFF PASS``. 27
checks pass, slack (setup +0.055 ns at slow, hold +0.059 ns), clocks, drc, lvs, power, ir, gatesim, equiv, rtl and
goals among them, and the only open items are the two 'tool:' rows of release 1.0, which the stand-in checks pass.
``signoff run signoff/musselshell.toml --release`` on the same checkout and build gave ``SIGNOFF FAIL``: 28 passed;
failed: routing and electrical, the two rows that the release holds as failures; record passed (16 of 16) against the
row that run 29's ``--record`` had written.

=============================================== ========================== ==========================
figure                                          release 1.0 (run 26)       release 1.1 (run 29)
=============================================== ========================== ==========================
power at full load, sign-off, typical           14.332 mW                  11.961 mW (goal 12.5 mW)
standard-cell power, full load and idle         11.547 and 0.978 mW, 8.5%  9.117 and 0.405 mW, 4.4%
clock tree buffers and delay cells              5.340 mW (run 27)          3.010 mW
clk register arrival at slow, min to max        4.592 to 5.818 ns (run 27) 3.111 to 3.615 ns
setup at slow, hold                             +0.037 ns, +0.079 ns       +0.055 ns, +0.059 ns
clock-to-out at slow, sign-off: tdm_sout,       8.908, 8.712, 8.088 ns     8.148, 8.001, 7.712 ns
tdm_rout, spi_miso (budget 12 ns)
macro paths at slow                             0.780 ns                   0.838 ns
utilization, start to final                     52.4% to 62.1%             52.4% to 59.9%
hold cells                                      1,179 (run 27)             594
=============================================== ========================== ==========================

Three of release 1.1's clock targets are not met, and the clock report's own check fails on them: the clk registers
spread over 0.504 ns (target 0.5 ns), the trees' buffers take 3.010 mW (target 2.585 mW), and 13 tree buffers drive a
single load within 50 um (target: no tree cell only for delay; the trees hold no delay cell). The record of run 29 gives
where the trees' power goes. Every other project check passes.

Open items of run 29, with their figures and causes (``signoff/pending``):

* electrical capacitance ('tool:'): the three tri-state pads' pins carry 10.25 pF, the board's 10 pF and the pad's own
  0.25 pF, against their tables' 10 pF. ``scripts/check_pad_load.tcl`` stands in and passes. With the row removed,
  sign-off on run 29 lists no other pin over its limit.
* routing top_layer ('tool:'): the command counts the 24 bond-pad ports on TopMetal2. ``scripts/check_route_layers.tcl``
  stands in and passes: every signal wire and via is on Metal1 to Metal5.

Run 29's views were built, and ``make check-views`` read each of them back and passed. The commits after ``ae3d302``
add two tables to the clock report's output, with a case of its self-test, the run's record, these notes, the README,
the integration notes and the reason text of the two open rows; none of them is an input of a flow stage or of the
sign-off configuration's checks.

Release 1.0
-----------

Release 1.0 is commit ``e6bc526``, and it is still built from that commit: the flow of later commits builds release
1.1. Its release run is run 26, ``make signoff NUM_CORES=10`` from a clean checkout of commit ``6bdc927``, whose
checkout moved to ``e6bc526`` during the ECO stage, before the views and the sign-off run; the two commits differ only
in ``signoff/pending`` (``runs/r25_estimate_scale.rst``). It took 3 h 26 min. Its verdict was ``SIGNOFF OPEN`` with
the same two 'tool:' rows open, and ``signoff run signoff/musselshell.toml --release`` on the same checkout and build
gave ``SIGNOFF FAIL``: 28 passed; failed: routing and electrical; record passed (16 of 16). Commit ``e9180b3``, after
the release, changes only the time stamp of the second ECO round's unchanged copy and a comment in ``flow/eco.tcl``.

Contents
--------

The repository at a release commit holds the design and everything that builds and checks it.

======================= ===============================================================================================
folder                  content
======================= ===============================================================================================
``rtl/``                the design's Verilog, one module per file, with the SRAMs, clock gates, clock muxes and
                        synchronisers behind wrappers
``tb/``                 the self-checking top-level testbench
``model/``              the reference model and the generator of the testbench's cases
``tests/``              unit testbenches, the BIST fault run, the scan shift simulation, the four-state run and the
                        cases of the project's own checks
``constraints/``        the SDC of each mode: func, bist, shift and capture
``flow/``               synthesis settings and the floorplan, power grid, placement, scan, clock tree, routing, ECO,
                        final and view scripts
``scripts/``            the project's own checks and the pad list generator
``signoff/``            the sign-off configuration, the locked limits and the list of open items
``doc/``                the specification and the documents listed below
``runs/``               the run table and the record of each run that decided something
======================= ===============================================================================================

The views are built into ``build/views`` and are not committed, because they are derived from the release commit.

======================================== ======================================================================
view                                     files
======================================== ======================================================================
GDS, with seal ring and fill             ``musselshell.gds``
die abstract with 48 bond-pad pins       ``musselshell.lef``
timing models at slow, typical and fast  ``musselshell_slow.lib``, ``musselshell_typ.lib``, ``musselshell_fast.lib``
gate netlist, without and with supplies  ``musselshell.v``, ``musselshell_pg.v``
parasitics at slow, typical and fast     ``musselshell_slow.spef``, ``musselshell_typ.spef``, ``musselshell_fast.spef``
constraints of the four modes            ``musselshell_func.sdc``, ``musselshell_bist.sdc``, ``musselshell_shift.sdc``,
                                         ``musselshell_capture.sdc``
======================================== ======================================================================

The documents for the next level are:

==================================== ===================================================================================
document                             for
==================================== ===================================================================================
Musselshell-EC integration notes     outline, supplies, clocks, port timing, resets, power, views and known limits
Musselshell-EC pad list              the 48 pads in package order with their cells, directions and supplies
Musselshell-EC test note             scan chains, shift and capture, and the BIST procedure, for the test house
Musselshell-EC interface             ports, TDM and SPI timing, registers and resets
Musselshell-EC specification         arithmetic, frame schedule, memories and unit timing
Musselshell-EC verification          the testbench, its runs and what each covers
==================================== ===================================================================================

Building the release
--------------------

From a clean checkout of the release commit:

=============================== ========================================================================================
command                         result
=============================== ========================================================================================
``make signoff``                release 1.1's final database (``make base``, from the history of ``ae3d302``), the
                                patch and every stage after it to the GDS, the recorded sign-off run and the
                                project's own checks on the final database; the views are built first
``make check-views``            each view read back by another tool, and each timing model's clock-to-out of
                                ``tdm_sout``, ``tdm_rout`` and ``spi_miso`` compared with sign-off's port timing
``scripts/pad_list.tcl``        the pad list regenerated from the final database, run as
                                ``openroad -exit -no_init scripts/pad_list.tcl``
=============================== ========================================================================================

The tools are those that the README lists. Releases 1.0, 1.1 and 1.2 were built with signoff 1.6d, OpenROAD 26Q2, OpenSTA 3.1.0, Yosys
0.69, Verilator 5.046, Icarus Verilog 13.0 and KLayout 0.30.8, with the IHP SG13G2 kit installed in ``$PDK_ROOT``.

Verification
------------

The release run's sign-off verdict and figures are recorded in ``runs/signoff.csv`` and in the run's record in
``runs/``. What the release run does not pass stands in ``signoff/pending`` with its figure and cause, and the integration
notes list the limits that follow from it.

The simulations behind the BIST and the scan chains are listed in the test note, section Simulation. No ATPG patterns
were generated, no timing-annotated simulation was run, and no silicon has been measured.
