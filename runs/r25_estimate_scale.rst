Runs 25 and 26: the ECO's estimates at sign-off's corner scales
================================================================

Run 25 is the ECO stage of commit ``6bdc927`` on run 23's routed database (4 threads), with the final stage and a
sign-off run of slack and electrical. Run 26 is ``make signoff NUM_CORES=10`` on a clean checkout of ``6bdc927``, the
release run.

Cause of run 23's setup miss
----------------------------

Run 23's ECO repaired setup to +0.067 ns before its routes, and its own extraction after them read -0.149 ns, as did
sign-off, at ``u_suppressor.out_sample[3]`` to ``u_dt_seq.sout_code[0]``. The repair had swapped the two B inputs of
``_164746_`` (``sg13g2_a22oi_1``), so the net from ``_164744_`` (``sg13g2_nand3_1``), 711 um of half perimeter across
from the suppressor's logic to the bridge, lost its extracted parasitics and was estimated from placement. Timed on run
23's final database with every net estimated from placement, the path reads +0.078 ns and the net 126 fF (1.373 ns);
extracted at sign-off's slow corner it reads 145 fF (1.584 ns).

Sign-off reads slow with the typical extraction's wire capacitance scaled by 1.12, and fast by 0.88 (the flow reads
its own extraction at the same scales, ``flow/scenes.tcl``). The placement estimate used the platform's 0.173 fF/um at
both corners. On run 23's final database, the 7,866 signal nets of 100 um or more of half perimeter read 1.093 times
their placement estimate at slow in total (median 1.089, 80th percentile 1.185, 90th 1.257): about the corner scale
itself. The nets between the channels read more (up to 1.86 times, ``trunk_enable`` 1.81 times), since they run round
the macro rows.

Run 23 also left ``trunk_enable`` over its driver's limit, hidden under the capacitance 'tool:' row: 321 fF extracted
against 300 fF on an ``sg13g2_inv_1`` 875 um from the trunk clock gate, estimated at 178 fF from placement.

Fix (``6bdc927``)
-----------------

* The ECO estimates the nets that its repairs change with each corner's scale: 0.1938 fF/um at slow and 0.1523 fF/um
  at fast for signal wires, the clock wires alike.
* A cell still over its capacitance limit at slow after the design repair takes the next drive strength of its family
  whose limit keeps the load under four fifths of it.
* A second ECO round whose input already meets setup, hold and the capacitance limits copies it unchanged, since each
  round's routes take 35 to 55 minutes for the wires to the off-grid macro and pad pins.

Run 25: the ECO of ``6bdc927`` on run 23's routed database
----------------------------------------------------------

================================ ===================== =====================================================
figure                           run 23                run 25
================================ ===================== =====================================================
setup before the ECO's routes    +0.067 ns             +0.054 ns
setup after its routes (ECO)     -0.149 ns             +0.037 ns
setup at sign-off, slow          -0.149 ns, 1 ep       +0.037 ns, every slack item passes but the setup
                                                       'pending' row, which sign-off asks to remove
hold at sign-off                 +0.092 ns             +0.079 ns
capacitance at slow              3 pads and            the 3 pads only
                                 ``_207932_/Y``
utilization, final               62.1%                 62.1% (``scripts/check_utilization.tcl``)
ECO round time                   22 min (10 threads)   61 min (4 threads, three detailed routes, two for
                                                       antennas)
================================ ===================== =====================================================

The path's worst endpoint is the same, and its net from ``_164744_`` is still routed into 145 fF (1.585 ns); the
repair, which now saw that net's delay, made the logic ahead of it faster, so that ``_164733_`` switches at 10.842 ns
against 11.022 ns in run 23:

.. code-block:: text

     1    6.1684    0.1115    0.0804   10.8415 ^ _164733_/Y (sg13g2_nand4_1)
     1  145.0426    1.9598    1.5845   12.4259 v _164744_/Y (sg13g2_nand3_1)
     1    7.1779    0.4140    0.5823   13.0083 ^ _164746_/Y (sg13g2_a22oi_1)
    ...
                                          0.0370   slack (MET)

The design repair buffered ``trunk_enable`` (``wire41599``, an ``sg13g2_buf_8``), and the new upsizing step found no
cell over its limit (``eco: 0 drivers over their capacitance limit upsized``), so that step has not yet changed a
cell in any run. The sign-off run of slack and electrical lists three pins over their capacitance at slow, the three
tri-state pads under the 'tool:' row. The setup row was removed from ``signoff/pending`` afterwards (``e6bc526``).

Run 26: the release run
-----------------------

Run 26 is ``make signoff NUM_CORES=10`` on a clean checkout of ``6bdc927`` with an empty ``build/`` and an empty
``HOME``, started at 21:11:05. At 22:31, during its first ECO round and after run 25's sign-off run, the checkout moved
to ``e6bc526``, which removes the setup row from ``signoff/pending`` and changes no other file; the views, the sign-off
run and the own checks read that commit. Its ECO round is run 25's, line for line (+0.054 ns before its routes, 675
changed nets, +0.037 ns after), so run 23's flow up to detailed routing repeated exactly.

============================= =========== =====================================================
stage                         minutes     end of stage
============================= =========== =====================================================
synthesis to power grid       2           21:12
global placement to scan      5           21:17
repair and detailed placement 2           21:19
clock trees and their repair  3           21:22
global route and repair       7           21:29
detailed route                40          22:09
ECO round                     32          22:41 (three detailed routes, two for antennas)
second ECO round              1           22:42, input copied unchanged
final and GDS                 9           22:51
views                         2           22:53
sign-off run                  about 100   drc 5,238 s, lvs 1,866 s, beside the ``--release`` run from 00:18
own checks                    about 15    00:36, with the second ECO round made again (below)
============================= =========== =====================================================

The whole ``make signoff`` took 3 h 26 min (21:11:05 to 00:36:48).

The second ECO round ran twice. Its copy of ``5_3_eco.odb`` kept the source's time to the second (22:39:28.000 against
22:39:28.769), so make took ``5_4_eco.odb`` as out of date when the own checks asked for the final GDS, and ran the
round again at 00:21 (4 minutes; it copied the same database again, and the final database, newer than both, was not
made again). The round now stamps its copy with the time of the copy; that change came after the release commit.

Sign-off verdict
~~~~~~~~~~~~~~~~

``SIGNOFF OPEN musselshell (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, rebuilt,
levels, faults, record``.

Passed: lock, design, placement, size, bench (17 of 17), structure, antenna, grid, parasitics, macros, equiv, corners,
slack (78 of 78; setup +0.037 ns, hold +0.079 ns), crossings, clocks (32 of 32), constrained, exceptions, sdc (40 of 40),
coverage, gatesim (24 of 24), power (14.332 mW), mutants, ir, rtl, lvs (25 of 25), drc (3 of 3) and goals. Electrical
is open under the capacitance 'tool:' row alone (3 pins over at slow, the tri-state pads), routing under the top_layer
'tool:' row alone. Record was written (``runs/signoff.csv``).

Own checks
~~~~~~~~~~

================= ====== ===================================================================================
check             result figures
================= ====== ===================================================================================
scan chains       PASS   2,084, 2,085, 2,084 and 2,084 flip-flops; two lockup latches on chains 0 and 1
scan shift        PASS   every chain shifts on the final netlist (121 s)
macro slack       PASS   worst 0.780 ns (``hist1`` input); run 23: 0.717 ns
utilization       PASS   52.4% at the start, 62.1% final (+9.6 points: clock buffers 2.57, repair buffers 4.63,
                         antenna diodes 1.26, hold buffers 1.00, delay cells 0.14)
route layers      PASS
pad load          PASS   9 output pads reach only their bond pads or ports
idle power        PASS   0.978 of 11.547 mW at typical, 8.5%
current density   PASS
================= ====== ===================================================================================

Views and the release run
~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` on run 26's views passed: the Liberty clock-to-out of tdm_sout, tdm_rout and spi_miso agrees with
sign-off's port figures at each corner (slow: 8.184, 7.998 and 7.341 ns in the model, 8.908, 8.712 and 8.088 ns at
sign-off), the netlists and every corner's SPEF read with no unannotated net, and its planted mismatch case failed as
meant. The pad list was regenerated from run 26's final database (no change) and the layout picture redrawn from it.

``signoff run signoff/musselshell.toml --release`` ran once on run 26's checkout and build, from 00:18 to 01:00 with
its own ``--out``, beside the end of run 26's sign-off run: ``SIGNOFF FAIL musselshell (not signed off): 28 passed;
failed: routing, electrical; not applicable: frozen, rebuilt, levels, faults``. The release holds the two 'tool:' rows
as failures. Record passed (16 of 16) against the row that run 26's ``--record`` had written (drc 2,536 s).
