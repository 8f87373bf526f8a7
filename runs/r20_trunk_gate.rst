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

Routed result
-------------

The detailed route took 98 minutes on 4 threads, one antenna round of it spent after ``repair_antennas`` had found no
violation (the flow now follows ``check_antennas``' count). The ECO round ran on 10 threads from the routed database,
in 32 minutes. Before it, at extracted parasitics, setup was -0.670 ns at 8 endpoints and hold -1.847 ns at 665; after
it -0.201 ns at 3 and -0.012 ns at 2. Sign-off of the final database, in part (``--only
parasitics,corners,slack,clocks,electrical``, the pending list of ``55fd12f``):

.. code-block:: text

   FAIL  slack        72 of 79 items passed, 119 s
   fail hold/func/fast_1p32V_m40C: -0.011789 ns (at least 0), u_suppressor.write_e[11]$_DFFE_PP_/Q to
        u_suppressor.ana.u_macro/A_DIN[59]; 2 of 18502 endpoints miss, by 0.02328 ns in all
   fail setup/func/slow_1p08V_125C: -0.20074 ns (at least 0), u_dt_seq.rd_channel[0]$_DFF_PN0_/Q to
        u_dt_seq.rout_code[2]$_DFFE_PN0P_/D; 3 of 18511 endpoints miss, by 0.5104 ns in all
   FAIL  clocks       22 of 32 items passed, 183 s
   fail port_skew/func/slow_1p08V_125C/clk: 2.9183 ns (at most 0.5), scan_out_stage_2/CLK at 2.088, mean 5.006
   OPEN  electrical   21 of 37 items passed, 118 s
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_canceller.hist0.u_macro/A_DIN[47] 0.6081 ns (at most 0.5952)

Output setup passes, ``irq`` and ``bist_fail`` among them, with their registers ahead of the balance. The port skew
misses are those registers and the scan output stages, as in run 19; the flow after run 20 balances them again. Two
macro input pins exceed the slew limit by 13 ps and less, and the pads' 0.25 pF stands as in run 19.

The idle power of record, ``scripts/idle_power.sh`` on the final netlist with its extracted parasitics at typical:

============================== ============== ==============
figure                         run 19         run 20
============================== ============== ==============
idle, standard cells           3.002 mW       0.897 mW
full load, standard cells      15.400 mW      14.126 mW
ratio (limit 15%)              19.5%, FAIL    6.3%, PASS
clock network in idle                         0.726 mW
============================== ============== ==============

