Run 03: setup lost in legalization
==================================

Run 02 repaired setup at the global placement estimate (WNS -0.02 ns, hold +0.03 ns at fast), but legalization then
moved cells up to 394 um and the slow-corner WNS fell to -1.35 ns (TNS -12.91 ns):

.. code-block:: text

   max displacement          394.2 u
   Startpoint: u_suppressor.dt_gain[5]$_DFF_P_
   Endpoint: u_dt_seq.recov_new[5]$_DFFE_PN0P_
      1.90    8.98 v _192845_/Y (sg13g2_nand4_1)
     -1.35   slack (VIOLATED)

Two causes show in the path. The global placer leaves some cells inside the macro halos, which are hard blockages,
and the legalizer moves them to the nearest free row, up to 394 um away. A small gate then drives a long wire (1.90 ns
in ``sg13g2_nand4_1``). The path also has about 30 logic levels from the gain word to the recovery counter in one
cycle, which is close to the period before any wire.

The detailed placement stage now repairs setup once more on the legal placement and legalizes again. The logic depth
of the double-talk decision is a matter for the RTL and is not fixed by the flow.

The figures after the change are in the run table. Hold is judged with ideal clocks only, since no clock tree
exists at this stage.
