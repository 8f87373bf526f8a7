Run 19: an empty bridge with repeaters at its mouths
====================================================

Run 19 is the flow of commit ``3c54a34`` on the netlist of ``cd5cffd`` (the RTL is unchanged), on this machine with
10 threads from the floorplan on. Its reference is the rebuild of ``cd5cffd`` (run 17's flow) on the same machine with
8 threads, called the rebuild below.

Cause
-----

Between channel N and channel S a net can only pass the bridge, up to 800 um aside from the straight line over the
macros that the placement estimate takes. The rebuild shows how far the estimate and the route part:

=========================================== ============ ==========
stage of the rebuild                        worst setup  TNS
=========================================== ============ ==========
placed, placement parasitics                +0.02 ns     0
clock trees, placement parasitics           -0.03 ns     -0.14 ns
global route, global-route parasitics       -1.69 ns     -53.5 ns
routed, extracted with sign-off's scaling   -3.53 ns     -131.8 ns
=========================================== ============ ==========

The resizer repaired the crossing nets for a third to a half of their routed capacitance, and each ECO round on the
routed database repaired the same nets again from placement estimates.

First attempt
-------------

Each crossing net got three repeaters: one at each bridge mouth and one in the middle of the bridge, and a second
global placement with the repeaters held drew the crossing logic towards the mouths. The placed slack became honest
(-0.60 ns) but the global route overflowed 23,246 times in the band (``grt`` with five congestion iterations):

.. code-block:: text

   Metal2          739655        209637           28.34%             1 /  8 / 6082
   Metal3          853556        243760           28.56%             6 /  1 / 1733
   Metal4          961571         79863            8.31%             1 /  7 / 9564
   Metal5         1188880         88616            7.45%             6 /  1 / 5867

Of the overflow, 3,478 lay on vertical tracks in the bridge and 19,466 over the macros beside it, where the router
had spilled. The bridge held 4,453 cells at 55% (the rebuild: 4,364), and the middle repeaters stood in 24 columns, so
that each column carried about 18 crossing segments against about 23 tracks. The attempt also showed a path that
crossed the bridge eight times: the first placement had split lane 0's multiplier between the channels (94 of its 544
registers in channel N).

Fix
---

* The bridge between R3 and R2 holds no cell: its 204 rows are removed after the macros stand, and the floorplan
  counts it as blocked, so the core grows to 2,313.36 um to keep 52% of the free rows in the fixed 3,050 um die.
* Each crossing net gets one repeater at each mouth, straight above each other, spread over 56 columns of the bridge
  and ten rows of each channel (``flow/bridge.tcl``).
* A second global placement holds the repeaters, and every cell keeps the channel of the first placement.
* The global route stage repairs slew, capacitance and setup at global-route parasitics before detailed routing, and
  routes the repairs incrementally. Hold is left to the ECO: at global-route parasitics the resizer legalized the
  whole placement after each hold buffer, about 8 s a buffer for 318 endpoints.

With the bridge empty the first placement cut the design differently: 358 crossing nets (421 with the bridge full),
and no cell crossed the band in the second placement. The listing of ``scripts/crossing_nets.tcl`` on the placed
database begins:

.. code-block:: text

   pair   net                                              driver                                   loads   segment
   0      net33161                                         place33162/X                                 1     810.4
   1      net32331                                         place32332/X                                 1     797.6
   5      recovery\[5\]                                    u_spi_regs.u_recovery.value\[5\]$_DFFE_PN0P_/Q     1     797.6
   crossing_nets: 14 signal nets with pins on both sides and no repeater pair
     net39244 (3 pins)
     net38532 (2 pins)
     net37759 (4 pins)
     clk_pad (124 pins)
   crossing_nets: 365 repeater pairs, band y 1135.6 to 1911.1 um

The eleven nets without a pair beside the three small ones are clock nets, whose trees are built later.

Results
-------

=========================================== ============ ========== ============
stage of run 19                             worst setup  TNS        worst hold
=========================================== ============ ========== ============
placed, placement parasitics                +0.01 ns     0          0.04 ns
clock trees, placement parasitics           -0.02 ns     -0.02 ns   0.03 ns
global route, before repair                 -1.16 ns     -24.5 ns
global route, after repair                  -0.04 ns     -0.12 ns   -1.32 ns
routed, extracted, before the ECO           -0.954 ns    16 ends    -1.504 ns
routed, after the one ECO round             -0.342 ns    7 ends     -0.010 ns
=========================================== ============ ========== ============

The last two rows are the ECO's own figures over func, shift, bist and capture at slow and fast, with sign-off's
corner scaling of the extracted parasitics; "ends" counts failing endpoints. At global-route parasitics the design
repair inserted 217 buffers in 48 s and the setup repair 61 buffers with 77 cells sized up in 55 s, against no
progress in 27 minutes in run 13. The hold misses after the global route are the scan inputs into their chains' first
flip-flops (scan_in[2] at -1.55 ns) and the shift paths, which the ECO repairs at extracted parasitics.

The rebuild of ``cd5cffd`` read -3.53 ns over 186 endpoints at the same point before its ECO, and run 17, after three
ECO rounds, -1.742 ns over 40. Before the ECO the design had 88 slew violators and no capacitance violator (run 17
after three rounds: 50 and 29), and 3 slew violators after it. The one ECO round routed every net with no violation
and no antenna net, and took 32 minutes, of which three detailed routes of about 9 minutes each (the repairs and two
antenna rounds), each after destroying about 3,300 wires that reach off-grid macro and pad pins.

The macros' signal pins stand at a pitch of 0.51 um (the kit's LEF), against the 0.48 um of the upright tracks that
the cells need, so no macro origin puts more than about one pin in eight on a track: the router reaches the rest
off the grid, with the wire extensions that make the ECO destroy those wires (DRT-1010). This is left as it is.

Sign-off
--------

Run 19's final database was signed off with every check but ``drc`` and the checks of the sources and bench, which CI
runs (``signoff run signoff/musselshell.toml --only gatesim,size,equiv,rtl,structure,crossings,frozen,placement,
macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,
goals``, 31 minutes):

.. code-block:: text

   PASS  gatesim      18 of 18 items passed, 447 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  lvs          25 of 25 items passed, 1813 s
   OPEN  electrical   25 of 37 items passed, 199 s
   FAIL  slack        72 of 79 items passed, 208 s
   fail setup/func/slow_1p08V_125C: -0.34209 ns (at least 0), u_suppressor.out_sample[3]$_DFFE_PP_/Q to
        u_dt_seq.sout_code[6]$_DFFE_PN0P_/D; 7 of 18493 endpoints miss, by 0.8441 ns in all
   fail hold/func/fast_1p32V_m40C: -0.009969 ns (at least 0), u_canceller.hist_mask[1]$_SDFFCE_PN1P_/Q to
        u_canceller.hist0.u_macro/A_BM[10]; 9 of 18483 endpoints miss, by 0.05078 ns in all
   FAIL  clocks       22 of 32 items passed, 269 s
   fail port_skew/func/slow_1p08V_125C/clk: 2.0541 ns (at most 0.5), scan_out_stage_1/CLK at 2.452, mean 4.506
   OPEN  routing      5 of 6 items passed, 870 s
   SIGNOFF FAIL musselshell (not signed off): 18 passed; failed: slack, clocks, goals; open: routing, electrical

Every slew limit and every capacitance limit but the three tri-state pads' is met, and output setup passes (run 17:
-0.592 ns to ``scan_out[1]``). The ``goals`` check stopped because the bench, which measures the frame cycles, was
left out; its die area item passed at 9,302,500 um2. The port skew misses come from the scan output stages, which
the flow kept ahead of the latency balance so that ``scan_out`` would launch early; the limit holds every port
register of a clock within 0.5 ns of their mean, so the flow balances them again. The project's own checks on the
final database:

==================== ========= ==========================================================================
check                verdict   figure
==================== ========= ==========================================================================
scan chains          PASS      2,084, 2,083, 2,084 and 2,083 flip-flops, each ending on its output stage
scan shift           PASS      every chain, final netlist
macro paths          FAIL      0.049 ns out of ``coef_b0_lo`` (clock pin 0.97 ns after the capture
                               register's), at least 0.806 ns into every macro
utilization          FAIL      52.5% at start, 65.0% final, against start + 10 points
route layers         PASS      every signal wire and via on Metal1 to Metal5
pad load             PASS      9 output pads reach only their bond pads, outputs loaded with 10 pF
idle power           FAIL      3.002 of 15.400 mW, 19.5%
current density      PASS      every wire and via within the technology LEF's limits
==================== ========= ==========================================================================

Stage times
-----------

Minutes on this machine, with the threads given.

==================================== ================== ==================
stage                                rebuild (8)        run 19 (10)
==================================== ================== ==================
synthesis                            1.5                as the rebuild
floorplan, macros, power grid        0.2                0.1
global placement                     2.0                4.0 (two passes)
scan stitch, repair, legalization    1.6                2.2
clock trees and their repair         2.4                2.8
global route (and its repair)        3.7                4.5
detailed route with antenna rounds   50.6               44.1
ECO rounds                           three, stopped     one, 32
fill, extraction, final reports                         3
GDS with seal ring and fill                             6
==================================== ================== ==================

The rebuild's first ECO round was still in its detailed routes after 62 minutes when it was stopped to free the
machine for runs 19 and 20.
