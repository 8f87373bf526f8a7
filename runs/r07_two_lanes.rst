Run 07: two tap lanes, placement and the first global route
===========================================================

The first synthesis gave 50,589 cells at four lanes and 40,550 at two (Yosys with the hierarchy kept, SRAMs as black
boxes). Two lanes come nearest the planned 32,000 cells, so ``LANES`` is 2 from this run on. The flat flow synthesis of
the two-lane RTL holds 102,967 cells, of which 53,873 are ABC buffers that the floorplan removes, and 8,353
flip-flops. At the floorplan 54,320 instances remain before the tie cells (one ``sg13g2_tiehi`` for each flip-flop
without a reset). The frame takes 9,898 cycles at full load (bench ``+test=workload``), against 13,000.

.. code-block:: text

   floorplan: cells 895356 um2, free 1726377 um2, utilization 51.9%, channels 340.1 um
   floorplan: die 2990.00 um square, core 2260.32 x 2226.42 um at (364.80, 381.78)
   Startpoint: u_suppressor.dt_gain[1]$_DFF_P_
   Endpoint: u_dt_seq.recov_new[1]$_DFFE_PN0P_
             -0.21   slack (VIOLATED)

Placement met the target of the trial netlist: WNS -0.21 ns and TNS -2.15 ns at slow in func with ideal clocks, and
hold +0.01 ns at fast. The worst path is the double-talk decision in turn cycle 2, from the captured gain word through
the sum of 16 gains and the hold-off compare into the recovery counter.

The global route of the placed design (``make congestion``, layer adjustments 0.65, 0.5, 0.15 and 0.15 on Metal2 to
Metal5) finished with congestion after 50 extra iterations and 31 minutes:

.. code-block:: text

   Metal2          439973        149668           34.02%             1 /  2 / 50
   Metal3          567731        189516           33.38%             2 /  1 / 4840
   Metal4         1081621        144281           13.34%             1 /  3 / 206
   Metal5         1076807        167850           15.59%             2 /  1 / 996
   Total          3166132        651315           20.57%             6 /  7 / 6092
   wns max -6.60

Of the 6,092 overflows, 5,609 lie in gcells of the west and east pad ring, which have no capacity, and most of the
rest at the north mouth of the bridge (x 1,700 to 2,000 um, y 1,800 to 1,900 um). About a hundred nets between the
two logic channels found no track in the 100 um bridge and were routed up the 40 um gaps between the core and the
west and east pads, which also explains the 6.6 ns loss of slack at global route. This confirms the track count of the
floorplan document (about 306 crossing nets against about 250 upright tracks after the adjustments).

The fix for run 08 widens the bridge to 160 um (about 385 tracks), which makes the core and the die 60 um wider.

==================================== ================ ================
figure                               run 06, 4 lanes  run 07, 2 lanes
==================================== ================ ================
cell area at the floorplan (um2)     973,707          895,356
die (um, square)                     3,020            2,990
WNS / TNS after placement (ns)       -0.02 / -0.02    -0.21 / -2.15
global route overflow                not run          6,092
==================================== ================ ================
