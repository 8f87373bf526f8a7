Run 02: one tie cell drove 8,093 pins
=====================================

The first pass to detailed placement met setup after repair (WNS 0.00 ns at the global placement estimate) but
reported large slew violations that repair did not touch:

.. code-block:: text

   u_canceller.hist_capture1[0]$_DFF_P_/RESET_B    2.51  207.15 -204.65 (VIOLATED)
   Net _113858_
    Number of loads: 8093
    _228281_/L_HI output (sg13g2_tiehi)

Every flip-flop of the kit has a reset pin, so each register without a reset is tied high, and synthesis had left one
``sg13g2_tiehi`` for all of them and for the macros' ``A_DLY`` and BIST mask pins. The resizer does not buffer tie
nets. The floorplan stage now runs ``repair_tie_fanout`` for both tie cells, which gives each load its own tie, and
the core sizing counts the tie cells as they will be after that step.

The cell area at the floorplan rose from 904,622 to 971,386 um2, and the channels from 343.9 to 372.2 um. The RTL
also changed between the two runs, so the area figures do not isolate the tie cells.

============================== ================= =================
figure                         before            after
============================== ================= =================
cells at the floorplan (um2)   904,622           971,386
channel height (um)            343.9             372.2
core (um)                      2,260.32 x        2,260.32 x
                               2,233.98          2,290.68
die (um, square)               2,990             3,020
worst slew (ns)                207.15 (tie net)  9.27 (test_mode)
WNS after detailed placement   -0.77             -1.35
============================== ================= =================

Setup after detailed placement got worse, for the reason in run 03. The worst slew left is on the net from the
``test_mode`` pad to the 280 clock gates' ``SCE`` pins, which the resizer skips while the net is held by case analysis.
The repair stage now lifts the case analysis of ``test_mode`` and ``scan_en`` around ``repair_design``.
