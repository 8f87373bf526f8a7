Runs 16 and 17: every net routed, and the modes' clocks propagated
===================================================================

Run 16 restarts from run 14's first ECO database (``5_3_eco.odb``) with the second ECO round of commit ``9ea0291``,
takes it to a GDS and signs it off whole. Run 17 adds a third ECO round (commit ``3bdba68``) to run 16's
``5_4_eco.odb``. Both ran in the session of 2026-12-23.

Run 16: nets without a guide
----------------------------

Run 14's ECO left 218 nets without a wire: nets created by the repair before ``global_route -start_incremental`` had
no guide, and the incremental router takes only nets that change while it runs. In run 16 each signal net without a
guide and without a wire is made again after ``-start_incremental`` under its own name, with its pins moved over, as
the resizer does when it splits a net while the router runs (``recreate_net`` in ``flow/eco.tcl``).

.. code-block:: text

   eco: 251 changed nets connected again, 380 nets without a guide made again
   [INFO GRT-0009] rerouting 528 nets.
   eco: 0 nets without a guide given guides over their pins
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 signal nets without a wire
   eco: 0 antenna nets
   eco: 0 routing violations

The detailed routes converged in four iterations each (4,084, 326, 190, 0 violations on the first). The antenna loop
spent two further detailed routes after ``repair_antennas`` had returned true with no violation found
(``GRT-0012 Found 0 antenna violations``); the loop now follows ``check_antennas`` (commit ``5a0f203``).

Run 16 at sign-off
------------------

``signoff run signoff/musselshell.toml --record -j 10`` on run 16's final database, with the configuration of
``9ea0291`` and the pending list of ``37fd7c7``:

.. code-block:: text

   PASS  lock, design, size, bench, placement, antenna, coverage, grid, corners, constrained, exceptions, macros,
         mutants
   ERROR rtl, structure, crossings, equiv, power, ir, gatesim: final.v:263281: ERROR: Cannot add cell
         `\test_clock_delay35586' because a signal with the same name was already created
   OPEN  parasitics: 1 of 76796 loaded nets have no or partial parasitics: test_clock_delay35586
   FAIL  slack: setup/func/slow_1p08V_125C: -1.7547 ns, u_canceller.word_first[4]$_DFF_P_/Q to
         u_canceller.square_old[21]$_DFFE_PP_/D; 122 of 18489 endpoints miss, by 47.21 ns in all
         hold/func/slow_1p08V_125C: -0.30911 ns, scan_in[0] to
         u_dt_seq.group[2].channel[3].hold_count[10]$_DFFE_PP_/SCD; 1 of 18479 endpoints
         hold/func/fast_1p32V_m40C: -0.017387 ns, u_canceller.g_side[1].addr[0][6]$_DFF_P_/Q to
         u_canceller.coef_b3_lo.u_macro/A_ADDR[6]
         output_setup/func/slow_1p08V_125C: -0.59939 ns, u_canceller.hist_capture0[54]$_DFF_P_/Q to scan_out[1]
   OPEN  electrical: slew/func/slow_1p08V_125C: 47 pins over; worst
         u_tdm_port.g_tx[5].g_entry[4].rout_word[4]$_DFFE_PP_/SCD 3.901 ns (at most 2.507)
         capacitance/func/slow_1p08V_125C: 32 pins over; worst scan_lockup_1_3/Q 595.6 fF (at most 300)
   FAIL  routing: 5 of 7 items; only the stale opens row and the top_layer row (the pads' TopMetal2 terminals)
   FAIL  lvs: 25 of 26 items; only the stale opens row
   FAIL  clocks: 32 of 33 items; only the stale port_skew row

Against run 14: every net is routed (``routing`` opens and ``lvs`` pass), recovery passes (worst 0.98 ns), the SPI
tree's port skew in shift passes after the two delay cells on the SPI test clock mux, setup went from -1.97 ns and
449 endpoints (TNS -422.3 ns) to -1.75 ns and 122 endpoints (TNS -47.2 ns), and the hold misses in shift and capture
went from 288 endpoints and -2.14 ns to two endpoints and -0.31 ns.

The ERROR rows come from one name: ``insert_buffer`` appends the same number to the buffer's and the net's names, and
the SPI test clock delay gave both the name ``test_clock_delay35586``. The netlist readers of sign-off and of the
project's scan shift and idle power benches refuse a cell and a signal of one name, and the SPEF's entry for the net
did not load. Since ``3bdba68`` the ECO gives inserted nets names of their own and renames any net named like a cell.

Own checks on run 16's final database: scan chains PASS (2,083, 2,082, 2,083, 2,082); utilization 64.5% of the free
core, FAIL; macro paths 0.295 ns out and 0.329 ns in, FAIL; scan shift and idle power did not run (their netlist
build stopped on the same name).

Diagnosis: the modes' clocks
----------------------------

Run 16's ECO reported -1.02 ns of setup in func at slow; sign-off found -1.75 ns on the same database. A probe on
``5_4_eco.odb`` with the ECO's scaled parasitics read -1.02 ns with ``clock network delay (ideal)`` on every func path.
``set_mode`` does not set the command mode: after it, ``sta::cmd_mode_name`` still gave ``capture`` (the last SDC
read) and ``all_clocks`` gave capture's one clock, so ``set_propagated_clock`` reached capture only, and the case
analysis of test_mode and scan_en, freed for the design repair, was freed in capture only. ``sta::set_cmd_scene``
with the mode's slow scene does set it. With every mode's clocks propagated the probe read:

.. code-block:: text

   func_slow setup -1.755 hold -0.309
   capture_slow setup 1.381 hold -0.309
   func_fast setup 2.253 hold -0.017

which are sign-off's figures: -1.7547 ns of setup, -0.30911 ns of hold at slow and -0.017387 ns at fast. The repairs
of runs 15 and 16 in func, shift and bist therefore worked with ideal clocks. ``flow/scenes.tcl`` now switches modes
with ``use_mode``, which fails unless the command mode is the one asked for.

The worst setup path runs through ``_182460_`` (sg13g2_nor2b_2), which drives 480 fF with a 3.08 ns slew at slow:
a net from the lower logic channel across the macro rows. ``repair_design`` finds such nets (46 slew and 58
capacitance violations in run 17's first design repair) and inserts almost nothing, since it re-estimates each net
from placement, and the detour round the macros is not in that estimate.

Run 17: third ECO round
-----------------------

Run 17 (commit ``3bdba68``) reads run 16's ``5_4_eco.odb`` and repairs with the modes' clocks propagated; the hold
endpoints that the repair leaves (RSZ-0064) get delay cells on their own pins (``mend_hold``).

.. code-block:: text

   eco: func slow worst setup -1.755 ns, worst hold -0.309 ns        (before, extracted)
   eco: func slow worst setup -1.330 ns, worst hold 0.095 ns         (after repair, before routing)
   eco: hold at u_dt_seq.group[2].channel[3].hold_count[10]$_DFFE_PP_/SCD -0.309 ns: 1 delay cells   (probe)

After routing (three detailed routes: the first and two for six and one antenna nets; 0 violations, 0 nets without a
wire) and extraction the ECO read -1.742 ns of setup at slow, 40 failing endpoints and no hold miss. The repairs of
the long nets were mostly undone by their routed detours. Run 17's final database was then signed off in part,
without ``drc`` (about 2.5 hours) and with the other checks whose inputs changed since run 16
(``--only rtl,structure,crossings,equiv,gatesim,power,ir,parasitics,slack,clocks,electrical,routing,antenna,lvs``):

.. code-block:: text

   PASS  structure, antenna, equiv, crossings, gatesim (18 of 18)
   FAIL  parasitics: 3 of 4 items; only the stale pending row (every loaded net has parasitics)
   FAIL  clocks: 32 of 33 items; only the stale port_skew row
   FAIL  slack: setup/func/slow_1p08V_125C: -1.7423 ns, u_canceller.word_first[4]$_DFF_P_/Q to
         u_canceller.square_new[20]$_DFFE_PP_/D; 40 of 18489 endpoints miss, by 25.7 ns in all
         output_setup/func/slow_1p08V_125C: -0.59174 ns, u_canceller.hist_capture0[54]$_DFF_P_/Q to scan_out[1]
         no hold item fails, in any mode or corner; the recovery row is stale
   OPEN  electrical: slew/func/slow_1p08V_125C: 50 pins over, worst 3.889 ns (at most 2.507);
         capacitance/func/slow_1p08V_125C: 29 pins over, worst scan_lockup_1_3/Q 593.9 fF (at most 300)
   PASS  power, rtl (7 of 7), ir
   FAIL  routing: 5 of 7 items; only the stale opens row and the top_layer row
   FAIL  lvs: 25 of 26 items; only the stale opens row


Own checks on run 17's final database:

========================================= ==================================== ========
check                                     result                               verdict
========================================= ==================================== ========
scan chains (``check_scan_chains.py``)    2,083, 2,082, 2,083, 2,082 flops     PASS
scan shift on the final netlist           every chain, 0 mismatches            PASS
macro paths at slow (``macro_slack.tcl``) 0.297 ns out, 0.679 ns in            FAIL
utilization (``check_utilization.tcl``)   64.5% of the free core               FAIL
idle power (``idle_power.sh``)            3.330 of 17.553 mW, 19.0%            FAIL
========================================= ==================================== ========

Run 18: round 4
---------------

A probe of round 4 (``strengthen_long_nets 0.15 2.0 -0.1`` ahead of the repair) on run 16's ECO database sized up
37 drivers and buffered 24 nets; slew violators fell from 50 to 29 and capacitance violators from 29 to 14, with the
changed nets estimated from placement.

Run 18 (commit ``c754e16``) ran round 4 on run 17's ``5_5_eco.odb``. It stopped at the first driver that it sized
up:

.. code-block:: text

   long net net30468: 0.765 pF of wire, slew 0.69 ns, slack -0.68 ns, driver place30469 sg13g2_buf_4
   [ERROR EST-0104] inconsistent parasitics state

The ECO session estimates placement parasitics before it reads the extracted ones; the probe on run 16's database,
which read the extracted parasitics only, ran through. The cause has not been settled, and round 4 was taken out of
the Makefile's chain: ``make final`` ends with round 3.

