Run 14's sign-off and run 15's second ECO round
===============================================

Run 14 (RTL ``a360737``, flow scripts of ``54bdecb``) was signed off whole with ``signoff run
signoff/musselshell.toml --record`` (configuration and pending list of ``78f1c60``), and the project's own checks
ran on the same database. Run 15 restarts from run 14's ECO database (``5_3_eco.odb``) with a second ECO round; it
did not reach a GDS within the session.

Run 14 at sign-off
------------------

The run took 8,498 s in ``drc`` and about 3,200 s in ``lvs``; every other check ended within 1,900 s.

.. code-block:: text

   SIGNOFF FAIL musselshell (not signed off): 19 passed; failed: rtl, routing, antenna, drc, lvs, parasitics,
   slack, clocks, sdc; open: electrical

``rtl``, ``antenna`` and ``drc`` failed only on pending rows that nothing fails under any more: the aligner fix of
``a360737`` leaves no difference from the RTL in 64 random runs, no net breaks an antenna rule, and the kit's deck
finds no marker outside the pads (711 Pad.fR markers inside the kit's pad cells are not counted). Those rows are
removed. The items that fail:

.. code-block:: text

   fail opens: 218 of 76920 signal nets open: net35039 (_118080_/A on Metal1 at 1966.075 1283.105 um does not
        reach _117956_/A), net35148 (rebuffer35149/X ...
   fail slow_1p08V_125C: 218 of 76640 loaded nets have no or partial parasitics (unrouted or open?)
   fail setup/func/slow_1p08V_125C: -1.9705 ns (at least 0), u_dt_seq.turn_channel[4]$_DFFE_PN0P_/Q to
        u_dt_seq.group[1].channel[3].recov_count[5]$_DFFE_PP_/D; 449 of 18489 endpoints miss, by 422.3 ns in all
   fail hold/shift/slow_1p08V_125C: -2.142 ns (at least 0), tdm_fs to u_tdm_port.fs_sample$_DFF_PN0_/D;
        288 of 18486 endpoints miss, by 110.7 ns in all
   fail recovery/func/slow_1p08V_125C: -0.64818 ns (at least 0), u_datapath_reset_sync.stage2$_DFF_PN0_/Q to
        u_dt_seq.recov_next[8]$_DFFE_PN0P_/RESET_B; 49 of 1436 endpoints miss, by 13.14 ns in all
   fail output_setup/shift/slow_1p08V_125C: -0.60805 ns (at least 0), u_canceller.hist_capture0[54]$_DFF_P_/Q to
        scan_out[1]; 4 of 9 endpoints miss, by 1.202 ns in all
   fail port_skew/shift/slow_1p08V_125C/clk: 1.4978 ns (at most 1.2), u_spi_regs.command[0]$_DFF_P_/CLK at
        3.599, mean 5.097; 2 of 20 port registers over
   fail slew/func/slow_1p08V_125C: 93 pins over; worst place31292/A 3.979 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 54 pins over; worst place31293/X 604.8 fF (at most 300)

Own checks on run 14's final database:

========================================= ==================================== ========
check                                     result                               verdict
========================================= ==================================== ========
scan chains (``check_scan_chains.py``)    2,083, 2,082, 2,083, 2,082 flops     PASS
scan shift on the final netlist           every chain                          PASS
macro paths at slow (``macro_slack.tcl``) 0.294 ns out, 0.359 ns in            FAIL
utilization (``check_utilization.tcl``)   64.3% of the free core               FAIL
idle power (``idle_power.sh``)            3.313 of 17.518 mW, 18.9%            FAIL
current density (``current_density.py``)  0.543 of 2 mA/um worst (Metal5)      PASS
========================================= ==================================== ========

Idle power fell from run 12's 20.6% with the halved trunk buffers and the delay cells behind the gates; the estimate
before the run was 15.5%.

Diagnosis
---------

Nets without a wire. All 218 open nets had neither a wire nor a global-route guide in ``5_3_eco.odb``; 183 of them
were created by the ECO's repair (hold, rebuffer, repeater and slew buffers), and the rest had their pins changed.
The incremental global route routed none of them, and the detailed router skips a net without a guide without a
violation, so the ECO reported no routing violation. A probe on run 14's database showed that the incremental
global route leaves such nets alone even when every pin is reconnected between ``-start_incremental`` and
``-end_incremental``, and even when they already carry a guide.

Corner scaling. Sign-off's parasitics at slow carry ``*C_UNIT 1.12 PF`` and at fast ``*C_UNIT 0.88 PF`` over the same
typical extraction. On run 14's final database the flow's unscaled parasitics gave -1.07 ns of setup at slow;
sign-off's parasitics read in the flow's own timer gave -2.06 ns, and the flow's extraction with the 1.12 and 0.88
scales gave -2.062 ns at slow and -2.142 ns of hold in capture, sign-off's figures. The cut resistances that sign-off
sets before extraction (20 ohm for Via1 to Via4, where the platform's setRC.tcl leaves 2 in the database) made no
difference: every net's resistance agreed between the flow's and sign-off's parasitics.

Modes. The flow timed func only. In shift and capture the core clock reaches the TDM and SPI registers through the
test clock muxes, so the input ports and the SPI data into clk-domain registers get hold checks with about 5 ns of
clock latency on the capturing side. The SPI tree in those modes arrives 1.5 ns before the mean of the port
registers.

Long nets. On run 14's final database, nets estimated above 0.2 pF from placement carried 1.5 times the estimate once
extracted, and up to 3 times; they cross the macro rows and detour round the macros. The resizer estimates every net
that it changes from placement, so its repairs of such nets fall short (run 14's worst path: a sg13g2_nor2b_2 driving
0.43 pF with a 2.8 ns slew; the reset tree's buf_1 fanout buffers driving 0.28 pF).

Run 15: the second ECO round
----------------------------

``flow/eco.tcl`` gained a second round (``5_4_eco``, ``ECO_ROUND=2``) that reads round 1's routed database, and both
rounds now time func, shift, bist and capture at both corners (``flow/scenes.tcl``) with the scaled parasitics. Run
15 tried it in three forms, each from run 14's ``5_3_eco.odb``:

======== ========================================== ====================================== ========================
attempt  changes                                    after repair (flow, at the scales of   routing
                                                    each attempt)
======== ========================================== ====================================== ========================
15a      long-net drivers strengthened (198 nets),  setup +0.12 ns, hold -0.20 ns in       incremental global route
         SPI test clock delay, every mode, one      capture (unscaled)                     stopped after 69 min;
         scale                                                                             bounded to 10 iterations
                                                                                           1,004 overflows, about
                                                                                           1,900 shorts after 14
                                                                                           detailed iterations,
                                                                                           stopped
15b      SPI test clock delay, every mode, one      setup -0.32 ns, hold -0.15 ns in       124 violations after 60
         scale                                      capture (unscaled)                     detailed iterations,
                                                                                           stopped at landing
15c      as 15b with the 1.12 and 0.88 scales       from -2.06 to -0.54 ns of setup; hold  stopped before detailed
                                                    from -2.14 to -0.29 ns in capture      routing, for the probe
======== ========================================== ====================================== ========================

The SPI test clock delay moved ``u_spi_regs.command[0]``'s clock in shift from 3.68 to 4.87 ns (15b). The repair in
every mode put the shift and capture hold misses from -1.92 to -0.15 ns (15b, unscaled) in one pass.

Why the routes of 15b kept their violations: round 1 had left 218 nets without a guide, and round 2 gave them guides
over their pins' box. A probe that routed only those nets on run 14's database with such guides ended with 457
violations after four iterations, 412 of them shorts; 168 were ``net34837`` against VSS on Metal4 and 205 were
``net34881`` against VDD and VSS. Both nets were made by round 1's repair (``wire34838``, ``load_slew34882``) and run
from the lower logic channel to the upper one (y = 847 to 1,939 um); their box lies over the coefficient macros,
whose Metal4 supply pins then stand in the way. Box guides serve the short nets behind hold and rebuffer cells, not
nets that cross the macro rows.

Open after run 15
-----------------

* New nets that cross the macro rows need a real global route in the ECO; neither the incremental global route nor
  box guides give one.
* Setup at the scaled slow corner stays near -0.5 ns after the ECO's repair, on nets that cross the macro rows.
* Run 15 has no GDS, so the sign-off figures of the README are run 14's.
