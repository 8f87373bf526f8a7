Runs 13 and 14: port budgets at the pad, propagated clocks and idle power
=========================================================================

Runs 13 and 14 take the RTL of commit ``a360737`` (the aligner base reset, from the sign-off ``rtl`` item of run 12)
through the flow. Run 13 stopped at global routing, and run 14 is run 13 with the clock-power changes below.

Port budgets
------------

Run 12 failed the sdc check on every port: the SDC stated the port delays against the mean register clock arrival,
while the limits of pad ports are against the clock pin. Run 12's outputs in shift read:

.. code-block:: text

   fail output_delay/shift: the outputs lie at [-4.866, 23.13] ns against the pin edge

The SDC now gives each port delay with a plain ``-clock``. A sign-off sdc check of the new SDC on run 12's database
passed every item but the negative output delay of ``irq``, ``bist_fail`` and the scan outputs in func and bist, which
no limit can state. With the budgets at the pad, the 2 ns input hold must cover the capturing clock's latency, about
5 ns on ``clk``, so hold repair pads the ``scan_in`` paths.

Ideal clocks after the tree
---------------------------

The SDC leaves the clocks ideal, and only ``flow/clock_balance.tcl`` set them propagated. The repair after the tree,
the routed reports, the Liberty views and the macro-path check therefore timed ideal clocks in run 12. Read with
propagated clocks, run 13's tree before repair gave:

.. code-block:: text

   worst slack max -0.80
   worst slack min -2.83
   u_dt_seq.group[1].channel[3].recov_count[6]$_DFFE_PP_/SCD    5.13    2.37   -2.76 (VIOLATED)

The worst hold path runs from ``scan_in[0]`` into a register behind a gate, 5.13 ns down the tree. Every stage after
the tree now sets the clocks propagated. The repair at the tree then ended at -0.01 ns of setup and -0.00 ns of hold,
with 1,047 hold buffers.

Clock leaves
------------

The tree builder places its buffers before legalisation, and buffers that fall on the macro band move up to 380 um to
one side of it. In run 12 that left leaf nets of up to 1,230 um and 46 register clock pins over 150 ps of slew. After
the first legalisation, ``repair_clock_nets -max_wire_length 800`` now buffers long trunk wires, every clock pin more
than 200 um from its driver gets a buffer beside it, and a clock net with more than 8 loads is split. Run 13's tree
took 138 leaf buffers and 12 splits.

Global routing and repair
-------------------------

Run 13 repaired slew, capacitance and timing at global-route parasitics. ``repair_design`` stayed in its first
iteration for 27 minutes, with all 76,190 nets left, and the run was stopped. Repair on the routes' parasitics is now
done at extracted parasitics in an ECO stage after detailed routing. Global routing itself ended with no overflow.

.. code-block:: text

   Metal2          739669        207760           28.09%             0 /  0 /  0
   Metal3          853542        242039           28.36%             0 /  0 /  0
   Total          3743662        615142           16.43%             0 /  0 /  0

Idle power
----------

On run 12's final netlist the idle-power script gave 3.59 mW against 17.38 mW at full load, 20.6%. The split by cell
group put 3.26 mW in the ``clk`` network ahead of the gates: 1.76 mW in the trunk, leaf and register-tree buffers (58
``sg13g2_buf_16``), 1.11 mW in the latency delay cells and 0.29 mW in their drivers. Of the delay cells, 109 stood ahead
of gate clock inputs. Run 14 halves every tree buffer that no gate lies ahead of (136 buffers) and moves the delay
cells ahead of each gate behind it as far as the enable's setup slack allows with 0.3 ns to spare (104 cells).

Results
-------

========================================= =================== ===================
figure                                    run 13              run 14
========================================= =================== ===================
latest clk group after the tree           5.13 ns             5.24 ns
delay cells, moved behind gates           246, none           246, 104
tree repair: setup, hold, hold buffers    -0.01, -0.00, 1,047 -0.03, -0.02, 988
global route: setup, TNS, hold            -1.76, -, -1.17     -1.69, -53.52, -0.91
========================================= =================== ===================
detailed routing (5_2)                    not run             0 violations after 8 iterations, 2 antenna nets
ECO, extracted before repair: setup, hold -                   -2.05 slow, -0.86 slow, -0.44 fast
ECO, after repair and routing             -                   setup -1.19, TNS -91.42, hold -0.04 (flow)
ECO routing                               -                   0 violations, 0 antenna nets
========================================= =================== ===================

Run 14's ECO stage (``flow/eco.tcl``) took 71 minutes on 12 threads: 2 minutes of extraction, 5 of repair, and four
detailed routes of 11 to 26 minutes, the first for the repaired nets and three for antenna rounds. It left the
database with no routing violation and no antenna net. The setup misses left at slow are on the canceller's square-sum
registers (``u_canceller.square_old[21]`` worst), where the repair could not recover the detours that routing added.
Sign-off was not run on run 14's GDS within the session, so its figures are the flow's own.
