Run 20: the trunk clock gate and the SRAM clock gates
=====================================================

Run 20 is run 19's flow on the RTL of ``ad6a7b1``, which puts a clock gate ahead of the whole clk tree and one ahead
of each SRAM, with the macros balanced one delay cell ahead of the latest register group. It ran from synthesis with 4
threads, beside run 19's routing, on the flow of ``92a4f1c``. At global route the outputs ``irq`` and ``bist_fail``
missed their 12 ns budget by 0.77 and 0.62 ns, since their registers now sit behind the trunk gate and were balanced
to the latest group, and the trunk gate, placed by the logic it drives, sat 1.6 ns of wire from the clk pad. The run
was restarted at the clock trees on the flow of ``55fd12f``, which moves the trunk gate to the core edge in front of
the clk pad and keeps the registers that drive pads ahead of the balance. The move did not hold: the core edge in
front of the south pads belongs to the R4 macros, and the clock-tree database has the gate at (1545, 1119) um in
channel S, so the move was taken out of the flow again. Run 19's sign-off then showed that the
latter breaks the port skew limit, so the flow after run 20 balances them again.

Cause
-----

Run 17's final netlist drew 3.330 mW in idle against 17.553 mW at full load (19.0%, limit 15%). The split of run 12 in
``doc/clocking.rst`` put 1.76 mW in the ungated clk trunk and 1.40 mW in the latency delay cells ahead of the group
gates, against 0.17 mW in all flip-flops: in idle the clock network ahead of the gates ran in every cycle although the
gated groups opened for well under 1% of the cycles.

Fix
---

The trunk gate opens for a frame toggle, the sweep and the turns, an SPI request, the BIST and any unit still busy,
with a hang-over of three cycles, and eleven flip-flops stay on the ungated clock (``doc/clocking.rst``). On the RTL and
the synthesised netlist the trunk opens for 44 of the 13,000 cycles of an idle frame. The change was reviewed before it
was built; the review's four findings are T1 to T4 in ``doc/design_review.rst``. In the flow the trunk gate's output
counts as a clock root for the latency balance, so no delay cell goes ahead of it.

Results
-------

``scripts/idle_power.sh`` at typical on the clock-tree database, with parasitics estimated from placement. Both runs
share the flow; run 19 has the RTL without the trunk gate.

============================== ============== ==============
figure                         run 19         run 20
============================== ============== ==============
idle, standard cells           2.068 mW       0.637 mW
full load, standard cells      13.157 mW      12.567 mW
ratio (limit 15%)              15.7%, FAIL    5.1%, PASS
clock network in idle          1.809 mW       0.466 mW
sequential cells in idle       0.189 mW       0.106 mW
============================== ============== ==============

The figure of record is measured on the final netlist with extracted parasitics. These estimates at the clock-tree
stage are not that figure; the table's run 20 column is from the flow of ``92a4f1c``, before the restart. The clock
tree of the restarted run puts its latest register group at 5.57 ns at slow (run 19: 4.94 ns), with 151 delay cells
(run 19: 227). At global route after its repair, setup was -0.40 ns at one endpoint and hold was left to the ECO.
