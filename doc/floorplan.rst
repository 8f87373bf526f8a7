Musselshell-EC floorplan
========================

The die is one flat level. Twelve SRAM macros stand in four rows of three, with their pins facing two horizontal logic
channels, and a vertical bridge between the lo and hi macros of each coefficient bank joins the two channels. The pad
ring carries twelve pads on each side. Figures marked as estimates rest on planning figures, chiefly a cell area of 0.85 to
0.9 mm2, and will be replaced by those of the first synthesis and the first full pass.

Macros
------

The sizes and pins below are taken from the kit's LEF views.

================================== ==================== ================================================================
macro                              size (um)            pins
================================== ==================== ================================================================
RM_IHPSG13_2P_1024x32_c2_bm_bist   685.49 x 385.37      signal pins on Metal2 along the bottom edge (R0), obstructions
                                                        on Metal1 to Metal4 over the whole outline
RM_IHPSG13_1P_1024x64_c2_bm_bist   784.48 x 336.46      as above
================================== ==================== ================================================================

Both macros bring ``VDD!``, ``VDDARRAY!`` and ``VSS!`` out as upright Metal4 stripes over their full height. Over a macro
only Metal5 (horizontal) is free for signals, so no signal can cross a row except through the bridge.

Rows and orientation
--------------------

The macros are never rotated, so their pin edges stay horizontal and their Metal4 supply stripes stay upright under the
Metal5 straps. A row is 385.37 um high, set by the two-port macros. Every macro is aligned to the far edge of its row,
which leaves the pin edge of each 1P macro 48.91 um back from the channel. The pocket in front of those pins belongs to the
channel and holds that macro's capture registers.

================ ============ ============================================================================
row, from north  orientation  west to east
================ ============ ============================================================================
R1               R0, pins S   ``ana``, ``coef_b2_lo``, bridge, ``coef_b2_hi``
channel N                     suppressor and level controller, double talk and sequencer, registers, BIST
                              controller, TDM port at the west end, bank 2 and 3 capture registers with
                              their 2:1 read mux, bank 2 and 3 address and write registers
R2               MX, pins N   ``syn``, ``coef_b3_lo``, bridge, ``coef_b3_hi``
R3               R0, pins S   ``hist0``, ``coef_b0_lo``, bridge, ``coef_b0_hi``
channel S                     tap lanes on both sides of the bridge, final read mux, write-back drivers,
                              history aligner, bank 0 and 1 capture, address and write registers
R4               MX, pins N   ``hist1``, ``coef_b1_lo``, bridge, ``coef_b1_hi``
================ ============ ============================================================================

R1 is placed against the north core edge and R4 against the south core edge, and R2 and R3 stand back to back. The west
and east macros of every row are flush with the core's west and east edges, so that no narrow strip without taps or
access is left beside them. A placement halo of 10 um is kept on every macro edge that faces a channel or the bridge, and
none on edges that touch the core boundary or another macro.

Core and die size
-----------------

The core width is the row width. The planning figures below use the plan's 100 um bridge, 784.48 + 2 x 685.49 + 100 =
2,255.46 um, rounded up to the site grid of 0.48 um, which gives 2,255.52 um. The 160 um bridge of the implementation
adds 60 um (core 2,320.32 um wide in run 08). The core height is four rows and two channels, 4 x 385.37 + 2h = 1,541.48 + 2h.

The standard cells must fill 52% of the area that the macros and their halos leave free. That free area consists of the
following parts.

============================================ =================== =================================================
part                                         area (um2)          derivation
============================================ =================== =================================================
channels                                     2,255.52 x 2h       full core width
pockets in front of the 1P pins              153,476             4 x 784.48 x 48.91
bridge                                       154,148             100 x 4 x 385.37
halos on pin edges                           -86,218             4 x (784.48 + 2 x 685.49) x 10
halos on bridge edges                        -30,830             2 x 4 x 385.37 x 10
============================================ =================== =================================================

With the cell area estimate of 0.9 mm2 the free area must be 0.9 / 0.52 = 1.731 mm2, so 2h = (1,730,769 - 190,576) /
2,255.52 = 682.9 um. Each channel is rounded up to 91 rows of 3.78 um, 343.98 um.

================================ ========================= =====================================
result                           value                     basis
================================ ========================= =====================================
core                             2,255.52 x 2,229.44 um    estimate
free area                        1.742 mm2                 estimate
utilization of the free area     48.8 to 51.7%             cell area 0.85 to 0.9 mm2, estimate
die                              2,980 x 2,980 um          estimate
cell area from first synthesis   0.895 mm2, run 08             core 2,320.32 x 2,169.72 um, die 3,050 um
================================ ========================= =====================================

Each side of the die carries, from the die edge inward, 70 um for the seal ring, the 70 um bond pads, the 180 um pad cells
and about 40 um for the core ring and the pad signals' entry into the core. The die is therefore 2,255.52 + 2 x 360 =
2,975.5 um at least, and 2,980 um square is used. Between the corner cells each pad row is 2,980 - 2 x 140 - 2 x 180 =
2,340 um long, of which the twelve pad cells take 960 um, so the die is set by the core and never by the pads.

Bridge track budget
-------------------

The bridge is the only path between channel N and channel S. Signals run through it upright on Metal2 and Metal4, both at a
pitch of 0.48 um, and the segment through R2 and R3 carries every net that passes between the channels. The segments
through R1 and R4 carry only the north and south pads' nets into their channels.

======================================================================= ======
supply in a 100 um bridge                                               tracks
======================================================================= ======
Metal2 and Metal4, 208 each                                             416
less one TopMetal1 strap pair with its via stacks, 12 on each layer     392
after the global-route adjustment of 0.65 on Metal2 and 0.15 on Metal4  235
======================================================================= ======

The demand below is counted from the module port lists, with each unit in the channel of the table above and the south
BIST generator placed in channel S.

=================================================================== ========= ======
group                                                               direction nets
=================================================================== ========= ======
read bus of banks 2 and 3 after their own mux                       N to S    64
turn inputs of the canceller, ``turn_start`` to ``frame_count``     N to S    33
frame parameters ``turn_mu``, ``turn_delta`` and ``turn_floor``     N to S    48
adapt decision (``adapt_valid``, ``adapt``)                         N to S    2
BIST start and background                                           N to S    4
clock trunk, resets, ``test_mode``, ``scan_en``, scan chain links   both      9
write-back bus of banks 2 and 3 with its write enable and valid     S to N    66
residual to the suppressor (``res_*``)                              S to N    40
``p_active``                                                        S to N    32
canceller idle                                                      S to N    1
south BIST mismatch bits and done                                   S to N    7
total                                                                         306
=================================================================== ========= ======

The plan's figure of about 150 nets counted only the buses, a few controls and the BIST signals. With the port lists as
they stand, a 100 um bridge carries 306 nets on 235 tracks (130%). At two lanes the read and write-back buses of banks 2
and 3 carry 32 bits, which takes the count to about 242, still over the supply once repair buffers and the clock trunk
are added. The global route of run 07 confirmed it: with a 100 um bridge it overflowed 6,092 times, mostly nets that left
the bridge for the gaps beside the west and east pads. The bridge is therefore 160 um wide, which gives
(333 - 12) x 1.2 = 385 tracks, and the global route of run 08 shows no overflow in the bridge (11 overflows in all, at
the west pad entry). The core and the die are 60 um wider for it.

Between R3 and R2 the bridge holds no standard cell: its rows are removed once the macros stand (``flow/macros.tcl``),
so that every track through it serves the nets that cross. In run 19's first attempt, a bridge filled with cells to
55% overflowed the global route 23,246 times in the band, and the bridge without cells routed with no overflow.

A crossing net runs up to 800 um aside to reach the bridge, while the placement estimate takes the straight line over
the macros, so the resizer would size it for a third to a half of its routed capacitance. After the first global
placement each net between the channels therefore gets a repeater at the bridge mouth on its driver's side and one at
the far mouth, straight above each other, and the far repeater drives the far loads (``flow/bridge.tcl``). The pairs
are spread over the bridge's width and over ten rows into each channel. A second global placement, with the repeaters
held, draws the crossing logic towards the mouths, and cells keep the channel that the first placement gave them. Scan
links that the stitch adds across the band get their pairs at the repair stage. Clock nets are left to the tree
builder, and nets of more than 24 loads to the buffer trees of the design repair.

Pin edges and logic placement
-----------------------------

Every macro output is captured by a register beside its pins. The read path leaves little for wire, so the capture
registers of each macro are placed in the channel directly in front of that macro's pins, and its address, enable and
write registers with them. The bank 2 and 3 read mux sits in channel N next to the bridge's north mouth, so that one
registered 64-bit bus enters the bridge. The lanes sit in channel S on both sides of the bridge's south mouth, and the
history aligner lies between ``hist0`` and ``hist1``, whose pins face channel S from R3 and R4. The double-talk decision
starts beside the ``syn`` pins at the west end of channel N and reaches the lanes through its transport registers.

The TDM port and the level controller sit at the west end of channel N, beside the west pads. The registers and the BIST
controller sit below the north pads' entry at the bridge's north end, and the clock and reset nets enter channel S
through the bridge's south end from the mid-edge south pads. The east pads (scan) enter both channels at their east ends.

Pad ring
--------

The pads, their cells and their order are listed in the pad list. Each side holds twelve pad cells of 80 x 180 um at a
pitch of 180 um, centred on the side, with a corner cell of 180 x 180 um at each corner. An I/O filler is placed between
every two pads, because some of the kit's supply pads break its rules where they abut another pad. Each pad cell carries a
70 x 70 um bond pad on its outer edge.

Power grid
----------

The core supply enters through the eight VDD and eight VSS pads, two of each on every side. The I/O supply (four
``iovdd`` and four ``iovss`` pads) stays in the pad ring.

=============== ============ =========================================================================================
layer           direction    use
=============== ============ =========================================================================================
TopMetal1       upright      core ring (5 um) and core straps of 2.2 um at a pitch of 75.6 um, one strap pair
                             centred on the bridge
TopMetal2       across       core ring (5 um) and core straps of 2.2 um at a pitch of 75.6 um
Metal5          across       straps over each macro row, joined to the macros' Metal4 ``VDD!``, ``VDDARRAY!`` and
                             ``VSS!`` stripes below and to the TopMetal1 straps above
Metal1          across       standard-cell rails, joined to TopMetal1 by via stacks
=============== ============ =========================================================================================

``VDD!`` and ``VDDARRAY!`` both connect to VDD. Signals use Metal1 to Metal5, so the Metal5 macro straps are kept to the
width that the macros' current needs and leave the rest of Metal5 over the rows to signals.

IR-drop budget
--------------

Static IR drop must stay within 3% on each rail (VDD and VSS). The design is flat, so this one level takes the whole 3%.
The share below is a planning budget for each part of the path from the pads.

========================================== ========== =============
part of the supply path                    share      at 1.08 V
========================================== ========== =============
pad cells and core ring                    0.8%       8.6 mV
TopMetal1 and TopMetal2 mesh               1.0%       10.8 mV
Metal5 macro straps and their vias         0.6%       6.5 mV
Metal1 rails and via stacks                0.6%       6.5 mV
total                                      3.0%       32.4 mV
========================================== ========== =============

The supply current is estimated at 50 mA at full load. This takes 20 to 25 mW for the standard cells and about 27 mW for
the macros while a pass runs. The macro figure takes the kit's access energies at typical (48 pJ for a 2P read, 59 pJ for
a 2P write, 92 pJ for a 1P read) and two coefficient reads, two write-backs and half a history read per cycle. Both
figures are estimates.

Spread evenly over the core (about 10 mA/mm2), this current gives a TopMetal1 strap fed from both ends a drop of about
4.5 mV at the centre of the core, and the two mesh directions together about half of that, well within the mesh share.
The lanes draw several times the average density, so the mesh share leaves room for a local factor of four. Each VDD pad
carries about 6.3 mA. A TopMetal1 strap carries under 1 mA against its DC limit of 33 mA (15 mA/um at 2.2 um), and a
Metal1 rail a few microamperes against 0.44 mA. The first limits to check in the sign-off current files are therefore the
Via4 and TopVia1 cuts on the macro straps (0.4 and 1.4 mA per cut).

Spare cells
-----------

Release 1.2 adds clusters of spare cells to the free sites of release 1.1's routed layout, so that a later fix can be
made in the metal layers alone. ``place_spares`` (``flow/spares.tcl``) places them after the fill cells are removed and
before the changed nets are routed, without moving any existing cell.

Every cluster holds the same cells. Its gates are of the kinds that the design itself is made of (nand2, o21ai, a21oi,
nor2 and inverters are 62% of run 29's logic cells), and together they cover a typical late fix of up to about ten
gates: an inverted or added term in a condition, a selected data bit, a parity or compare bit, a registered signal, or a
long net that needs a stronger driver.

=================== ============ ==================================================================================
cell                per cluster  use
=================== ============ ==================================================================================
``sg13g2_inv_1``    4            inversions
``sg13g2_nand2_1``  3            two-input terms
``sg13g2_nor2_1``   2            two-input terms
``sg13g2_nand3_1``  1            three-input terms
``sg13g2_a21oi_1``  1            and-or-invert terms
``sg13g2_o21ai_1``  1            or-and-invert terms
``sg13g2_a22oi_1``  1            two-way selection in and-or form
``sg13g2_mux2_1``   1            selection of a data bit
``sg13g2_xor2_1``   1            parity and compare
``sg13g2_xnor2_1``  1            parity and compare
``sg13g2_buf_4``    1            a long or heavily loaded net
``sg13g2_dfrbp_1``  1            one register bit, with reset and without scan
``sg13g2_tielo``    5            the spares' inputs, at most eight each
=================== ============ ==================================================================================

A cluster has 38 inputs, and the constraints limit every net to a fanout of 8, so it needs five tie cells. The cells of
one cluster take 246.7 um2.

Reach of a fix
~~~~~~~~~~~~~~

A fix is planned to add at most 1 ns at the slow corner to the path that it changes. In run 29, 21,437 of the 21,563
func endpoints (99.4%) have at least that much setup slack at slow, in sign-off's own timing session. A spare's own
stage takes up to 0.4 ns (the kit's slow tables for the cells above, at 0.3 ns input slew and 20 fF), which leaves 0.6
ns of wire delay: 0.3 ns for the wire into the cluster and 0.3 ns for the wire out of it.

The 1,759 nets of run 29 that are longer than 200 um and run at least 90% on Metal2 and Metal3 read 0.195 fF and 1.29
ohm per um of routed length in its slow extraction, and their routes are as long as the distance between their pins (the
median ratio of the two-pin nets over 100 um is 1.00). At slow a ``sg13g2_buf_4`` drives like 1.09 kohm and an inverter
or nand2 of drive 1 like 4.37 kohm (the rise delay's slope between 94 and 432 fF). With the Elmore delay R (cL + 3 fF) +
rcL\ :sup:`2`/2, 0.3 ns takes a wire of 910 um behind the buffer and of 320 um behind a cell of drive 1.

The wire into the cluster hangs on the cell that drives the changed net, and 95.5% of the logic cells have drive 1, so
every logic cell must stand within 300 um of a complete cluster. That is the bound of the spare report. The wire out of
the cluster is driven by the spare, and through the cluster's buffer where it is long, so a fix can still reach loads up
to 900 um away. A nor2 or an and-or-invert gate of drive 1 rises through two devices in series (about 9 kohm) and
reaches only 150 um in 0.3 ns, so a fix on a net that such a gate drives should tap the net where its route passes
nearest to the cluster.

Number and places
~~~~~~~~~~~~~~~~~

The logic cells are the core cells less buffers, delay cells, tie cells and spares, as sign-off counts logic. Run 29's
final database holds 74,460 core cells besides fill and antenna diodes, of which 10,743 buffers, 594 delay cells and
8,753 tie cells, so it has 54,370 logic cells.

Each channel holds two lines of clusters, at a quarter and at three quarters of the height of its rows, in ten columns
of equal width over the core. The segments of the bridge through R1 and R4 hold rows with about 1,200 logic cells each
(per-channel state registers of the canceller and the double-talk unit among them), and each gets one cluster at its
centre. Two lines of seven columns would only just meet the 300 um bound. Ten columns put clusters beside every unit,
leave room when the cells of a cluster have to be spread over nearby rows, and bring the spares within the 1 to 2% of
the logic cells that release 1.2 aims at.

=================================== ======================= ============================================
clusters                            centre y (um)           centre x (um)
=================================== ======================= ============================================
``na00`` to ``na09``, channel N     2,008.12                480.82 to 2,569.10, every 232.03
``nb00`` to ``nb09``, channel N     2,199.01                as above
``sa00`` to ``sa09``, channel S     847.66                  as above
``sb00`` to ``sb09``, channel S     1,038.56                as above
``nbr``, bridge through R1          2,489.13                1,919.76
``sbr``, bridge through R4          557.55                  1,919.76
=================================== ======================= ============================================

The 42 clusters hold 756 spare cells, 1.39% of the logic cells, and 210 tie cells. They take 10,362 um2 of the core.
``place_spares`` finds the centres from the macro bands and the rows, so the figures above are those of run 29's
floorplan.

Placement and connections
~~~~~~~~~~~~~~~~~~~~~~~~~

The cells of a cluster are placed one by one, the widest first, each in the legal free site nearest the centre where the
pins that it connects are open, in rows within 40 um of it (the window widens up to 320 um if needed). A pin is open
when no kept route uses, within the cell's row, any Metal2 track over any shape of the pin, since the router keeps to
the access points that its pin access chose. A track counts as used wherever a via on it would overlap a route shape or
come within the Metal2 spacing of one, supply vias included, and a site under a Metal1 shape of a kept route counts as
occupied. Without this rule the detailed router lands the via of a new pin on a kept wire and then clears the short by
routing that neighbour again (run 30: 630 existing nets whose pins did not change were rerouted, 545 of them with a
Metal2 wire over a new cell's pin). The gates of a patch are placed by the same rule near the middle of the pins that
they connect, with all their signal pins open, so that their legalisation leaves them in place. Spares may abut existing
cells: on 30,001 of run 29's routed nets, no Metal1 enclosure of a Via1 reached outside the cell whose pin it lands on.
The cells are placed FIRM, so that the legalisation of a patch's own cells leaves them where they are.

Every input of a spare is tied low through a tie cell of its own cluster, and its outputs are left open, so their tracks
are not checked. The inputs are tied in groups of up to eight nearby pins, each group formed round the loose pin
farthest from the centre, and each tie cell is placed by the rule above at the middle of its group, which keeps the tie
nets short. The flip-flop's data, clock and reset are tied as well, so it is held in reset with its output at 0, and it
stands outside the clock trees and the scan chains. Every spare cell and tie net is dont_touch, so that timing repair
leaves them alone.
Instances are named ``spare_<cluster>_<kind>_<index>`` (``spare_sa03_nand2_1``), tie cells
``spare_<cluster>_tie_<index>`` and tie nets ``spare_<cluster>_low_<index>``.

A fix that uses a spare must first clear its dont_touch, since OpenROAD refuses to connect or disconnect a pin of a
dont_touch instance (ODB-0370). The flip-flop's clock is then connected to the nearest leaf net of the register's own
tree, and its reset to the reset net of the registers beside it.

In run 32, the patch stage alone on release 1.1's final database with its frozen check, ``place_spares`` placed every cell within 42.6 um of its cluster's
centre and ``check_placement`` passed. The spare report (``scripts/spare_report.tcl``) then found all 42 clusters
complete, and the farthest logic cell 258.6 um from the nearest one (in the bridge segment through R1). Sign-off's
frozen check counted 286 rerouted nets: the 241 new nets of the patch and the ties, the 39 nets whose pins the patch
changes, the net of the removed gate and 5 nets that were moved beside a tie net. Run 33, the release run of release 1.2,
wrote the same patched database to the byte, and its spare report and frozen check gave the same figures.
