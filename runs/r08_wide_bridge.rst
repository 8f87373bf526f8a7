Run 08: a 160 um bridge
=======================

Run 07's global route overflowed 6,092 times because about a hundred nets between the two logic channels found no
track in the 100 um bridge and were routed up the gaps beside the west and east pads. Run 08 widens the bridge to
160 um (``BRIDGE_WIDTH`` in ``flow/config.mk``) on the same netlist. The core becomes 60 um wider, and the 52% rule then
makes the channels lower, since the bridge counts as free area.

.. code-block:: text

   floorplan: cells 895356 um2, free 1728400 um2, utilization 51.8%, channels 311.7 um
   floorplan: die 3050.00 um square, core 2320.32 x 2169.72 um at (364.80, 438.48)
   Metal2          483789        128315           26.52%             0 /  0 /  0
   Metal3          618298        176104           28.48%             1 /  0 /  2
   Metal4         1183670        139840           11.81%             0 /  1 /  7
   Metal5         1170130        175038           14.96%             1 /  0 /  2
   Total          3455887        619297           17.92%             2 /  1 / 11
   wns max -0.95

The bridge and the pad ring show no overflow now. The 11 left lie where the west pads' nets enter the core
(x 320 to 380 um, y 1,165 to 1,200 um), one track each, which detailed routing is expected to absorb. The worst setup
path after placement is again the double-talk decision (WNS -0.17 ns).

====================================== ================ ================
figure                                 run 07           run 08
====================================== ================ ================
bridge (um)                            100              160
die (um, square)                       2,990            3,050
channel height (um)                    340.1            311.7
utilization at the floorplan           51.9%            51.8%
WNS / TNS after placement (ns)         -0.21 / -2.15    -0.17 / -1.24
global route overflow                  6,092            11
WNS at global route (ns)               -6.60            -0.95
====================================== ================ ================

Hold at fast is +0.03 ns with ideal clocks. No clock tree exists yet, so hold and the macro clock skew remain to be
judged after the tree.

``make macro-slack`` on this placement gives 0.751 ns for the worst capture of a macro output
(``coef_b2_lo`` to its capture register) and 3.444 ns for the worst path into a macro, against the 0.5 ns that the
specification asks of the functional macro paths.
