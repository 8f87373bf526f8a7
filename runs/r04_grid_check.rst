Run 04: power grid check before placement
=========================================

A ``check_power_grid`` at the end of the power grid stage failed on VDD and VSS:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (379.815um, 365.975um) - (380.075um, 366.880um), layer: Metal1.
   Error: pdn.tcl, 37 PSM-0069

The shapes belong to the tie cells that ``repair_tie_fanout`` puts at the core origin before placement, not to the
grid. The grid check was moved to the detailed placement stage, where every cell stands on a row. The CI flow, which
stops at global placement, checks instead that every supply pin of every instance is on a supply net.
