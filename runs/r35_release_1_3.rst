Run 35: release 1.3
===================

Run 35 is ``make signoff NUM_CORES=10`` from a clean clone of ``0dbcb6f`` beside the locked limits, with an empty build
folder, from 03:01:30 to 06:03:34 (3 h 2 min), with no change to the checkout during the run. It first builds release
1.2's final database with ``f1f1ac0``'s own Makefile in a clone at that commit (``make base``), which in turn builds
release 1.1 from ``ae3d302``, then patches the mu-law compressor in metal alone (``flow/law_patch.tcl``), and signs off.
``signoff run signoff/musselshell.toml --release`` followed on the same checkout and build.

The base
--------

``make base`` ended with ``md5sum -c flow/release_1_2.md5``: ``6_final.odb: OK`` and ``6_final.v: OK``, so the patch
starts from run 33's final database and netlist to the byte. The patch stage with 10 threads gave the database of run
34's patch stage with 8 threads, also to the byte (MD5 ``bc4425be``).

========================================== =============== =====================================================
stage (10 threads)                         time            result
========================================== =============== =====================================================
release 1.1's flow, inside the base        60 min 26 s     its final GDS
release 1.2's synthesis, patch, repair     16 min 37 s     6_final.odb and 6_final.v with run 33's MD5 sums
round, fill and GDS, inside the base
synthesis of the fixed RTL                 1 min 14 s
patch                                      5 min 57 s      14 pins moved, 2 spares used, 0 routing violations,
                                                           0 antenna nets
repair round                               2 min 35 s      copied unchanged (setup, hold and capacitance met)
fill and final database                    2 min 18 s      0 fill cells added
GDS                                        2 min 26 s
views                                      2 min 32 s
sign-off run                               76 min 40 s     ``SIGNOFF OPEN``, 28 passed (drc 4,564 s)
own checks                                 11 min 19 s     14 pass, the clock report fails on 3 targets
total                                      3 h 2 min 4 s
========================================== =============== =====================================================

On the slower machine of release 1.0's rebuild, with run 27's ratio of 1.8 for the flow and release 1.0's 156 minutes
for the sign-off run there, ``make signoff`` would take about 5 h 46 min: 2 h 19 min for the base's two flows, 31
minutes for the synthesis, the patch, the other stages and the views, 20 for the own checks and 2 h 36 min for the
sign-off run. That is an estimate, not a run there, and it is 46 minutes over the 5 hours wanted. The base alone is 77
minutes of the 3 h 2 min here.

Sign-off
--------

``SIGNOFF OPEN``: 28 checks pass, open only routing and electrical under their 'tool:' rows; rebuilt, levels, faults
and record not applicable in this run. frozen 12 of 12 (ports, base layers, pins, pin order, outline, clock tree, and
the masks Metal5, Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2 with 0 changes), with cells_added, cells_removed,
cells_resized and cells_moved 0 and nets_rerouted 36. equiv 6 of 6 against the resynthesised fixed RTL, rtl 7 of 7
against the fixed RTL (one compare point, ``u_dt_seq.near_end``, rests on 20,000 random cycles, as in release 1.2),
bench 17 of 17 on the regenerated cases, coverage 99.3% and 98.4%, mutants 26 of 30 and 16 of 20, gatesim 24 of 24,
slack 78 of 78, clocks 32 of 32, lvs 25 of 25, drc 3 of 3, ir 2 of 2 and goals 3 of 3.

The 36 rerouted nets, from the start and final DEF that the frozen check wrote, are those of run 34: 30 nets whose pins
changed (23 old and new nets of the moved pins, 3 more nets that the spares' inputs join, and 4 of na03's 5 tie
nets), the two
new nets of the spares (``law_patch_magnitude0_n``, ``law_patch_biased1``), the three nets of the gates left without a
load (``_080885_``, ``_080917_``, ``_080927_``, removed), and ``out_sample[10]``, whose 1 um Metal2 jog beside the bit
7 gate ``_162983_`` was made again over Metal3 and Metal4 when A1 of that gate took its new net.

``make mask-diff``'s comparison of the two GDS files (fill included) gives the fix's mask cost: Metal1, Via1, Metal2,
Via2, Metal3, Via3 and Metal4 differ, and Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged
(``scripts/mask_diff.py`` on the two final GDS files of run 35, 3 min 52 s).

========================================== ======================== ========================
figure                                     release 1.2 (run 33)     release 1.3 (run 35)
========================================== ======================== ========================
cells added, removed, resized, moved       997, 1, 0, 0             0, 0, 0, 0
nets rerouted                              286                      36
compressor paths, worst setup at slow      +0.164 ns                +0.584 ns
setup at slow, hold                        +0.055 ns, +0.058 ns     +0.055 ns, +0.058 ns
power at full load, sign-off, typical      11.962 mW                11.957 mW (goal 12.5 mW)
standard-cell power, full load and idle    9.119 and 0.405 mW, 4.4% 9.105 and 0.405 mW, 4.5%
macro paths at slow                        0.838 ns                 0.838 ns
IR drop                                    0.114%                   0.114%
cell area, wire length (sign-off)          1,169,965 um2,           1,169,965 um2,
                                           4,282,737 um             4,282,783 um
logic cells of the synthesised netlist     54,241                   54,090
farthest logic cell, complete cluster      258.55 um                298.82 um (bound 300)
compression test on the final netlist      fails (508 mu-law)       passes
========================================== ======================== ========================

The compressor figures come from ``make compressor-slack`` on the sign-off output of runs 33 and 35; the worst path is
``u_suppressor.out_sample[3]`` to ``u_dt_seq.sout_code[4]`` in both. The full-load figures moved because the bench's
workload changed: its regenerated Rin and Sin codes follow the new compression rule. ``scripts/idle_power.sh`` on
release 1.2's final netlist and parasitics with the new cases gives the same 0.405 and 9.105 mW (4.5%) as on release
1.3's, so the ratio's move from 4.4% to 4.5% is the workload's and not the patch's. The logic-cell figure is that of the
synthesised netlist (``files.synth``), the resynthesis of each release's RTL, which explains its fall from run 29's
54,365 in run 33 too.

Own checks
----------

Fourteen pass: scan chains (2,084, 2,085, 2,084 and 2,084) and shift, macro paths (0.838 ns), utilization, routing
layers, pad load, idle power (4.5%, limit 15%), current density, spares (2 used, 754 left, 41 complete clusters,
farthest logic cell 298.82 um from na02), the compression test on the final netlist (65,536 inputs of each law, none
differ) and on release 1.2's (fails on mu-law alone and follows the old rule exactly), and the overrun test on the final
netlist and on release 1.1's RTL and netlist (which fail as meant). The clock report fails on release 1.1's three
targets (spread 0.504 ns, tree buffers 3.011 mW, 13 single-load buffers), so ``make signoff`` exited with status 2.

Release run and open rows
-------------------------

``signoff run signoff/musselshell.toml --release``, once, on the same checkout and build, from 06:04:53 to 06:37:04
(32 min): ``SIGNOFF FAIL``, 29 passed, lock, frozen and record (16 of 16, against the row that run 35's ``--record``
had written) among them; failed: routing and electrical, the two 'tool:' rows, which the release holds as failures.
Its drc took 1,917 s. ``make check-views`` on run 35's views passed, with the slow clock-to-out of ``tdm_sout``,
``tdm_rout`` and ``spi_miso`` at 8.148, 8.002 and 7.717 ns at sign-off, release 1.2's figures.

The two 'tool:' rows were tried again on run 35's final database with ``signoff/pending`` emptied in a scratch copy
(``--only routing,electrical``, 5 min 10 s): top_layer fails on the same 24 bond-pad ports on TopMetal2, and each of
the 12 capacitance items fails on the three tri-state pads' pins alone (10,250 fF at slow against 10,000 fF). Both rows
stay.
