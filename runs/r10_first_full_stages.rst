Runs 10 and 11: the first passes through scan, clock trees and routing
======================================================================

Run 10 takes run 09's netlist (RTL ``a4976dc``) through the new stages: scan flip-flops swapped in before the
floorplan, chains stitched after global placement, timing repair, clock trees and routing. Run 11 repeats it on the RTL
with the double-talk compare registered in its own cycle (``2a4cab5``). Neither reached routing, and both were stopped
once their faults were known.

Rebuffer chains
---------------

After legalization, the second setup repair strung single-fanout ``rebuffer`` cells along a side path of a lane
multiplier and then gave up on it. Removing every rebuffer cell that another one drives alone took the placed design
from -1.23 ns to -0.15 ns at once. ``flow/rebuffer_chains.tcl`` now does this after each setup repair, and a second
repair follows without buffering.

.. code-block:: text

   0.11    9.04 ^ rebuffer35575/X (sg13g2_buf_1)
   0.11    9.15 ^ rebuffer35574/X (sg13g2_buf_1)
   ...
   worst slack max -1.23
   remove_rebuffer_chains: 192 chained rebuffer cells removed
   worst slack max -0.15

Scan chain order
----------------

Run 10 ordered the trees so that a chain passed from the SPI tree to the TDM tree. The functional constraints bound no
path between those two clocks, so its lockup latch was timed against a 2,075 ns common period and failed by 2.28 ns.
Run 11 ordered the trees so that every change of tree is one between ``clk`` and another clock, which the constraints
already bound, but one chain then began on a TDM flip-flop and another ended on one. Outside shift, ``scan_in`` is timed
against ``clk`` at 104 MHz, and that path missed by 1.29 ns. It also put the one falling-edge flip-flop at the head of
chain 0, where ``scan_in`` had only the first half of the shift period. The stitch now starts and ends every chain on a
``clk`` flip-flop, puts the SPI and TDM trees in the middle of chains 0 and 1, and places a lockup latch ahead of the
falling-edge flip-flop.

Clock tree builder
------------------

``clock_tree_synthesis`` stopped on its dummy loads (``CTS-0118 No phyiscal master cell found for dummy cell
sg13g2_inv_1``), so the trees are built with ``-dont_use_dummy_load``.

============================== ============== ============== ==============
figure                         run 09         run 10         run 11
============================== ============== ============== ==============
RTL                            a4976dc        a4976dc        2a4cab5
flip-flops (all scan)          8,354 plain    8,354          8,334
cell area at floorplan (um2)   895,924        1,017,183      1,014,614
placed WNS / TNS (ns)          -0.11 / -0.63  not reached    -0.14 / -0.29
stage reached                  placement      clock tree     global route (stopped)
============================== ============== ============== ==============

Run 11's global route was stopped after 50 minutes of overflow iterations. Run 12 shares its netlist, floorplan and
global placement, and its record gives the cause.
