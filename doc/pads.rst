Musselshell-EC pad list
=======================

The die has 48 pads, twelve on each side, in the kit's 3.3 V I/O cells. On every side six signal pads stand in the middle,
with an I/O supply pad on each side of them and a core VDD and VSS pair at each end. The pads are listed in ring order,
counterclockwise from the north end of the west side. Centres are given along the side in die coordinates, with the origin
at the south-west corner of the 2,980 um die, and the pad pitch is 180 um.

=== ===== =========== =============== ================ ======================
pad side  centre (um) port or net     direction        pad cell
=== ===== =========== =============== ================ ======================
1   west  y = 2480    VSS             supply           sg13g2_IOPadVss
2   west  y = 2300    VDD             supply           sg13g2_IOPadVdd
3   west  y = 2120    IOVSS           supply           sg13g2_IOPadIOVss
4   west  y = 1940    ``tdm_clk``     in               sg13g2_IOPadIn
5   west  y = 1760    ``tdm_fs``      in               sg13g2_IOPadIn
6   west  y = 1580    ``tdm_rin``     in               sg13g2_IOPadIn
7   west  y = 1400    ``tdm_sin``     in               sg13g2_IOPadIn
8   west  y = 1220    ``tdm_sout``    out, three-state sg13g2_IOPadTriOut16mA
9   west  y = 1040    ``tdm_rout``    out, three-state sg13g2_IOPadTriOut16mA
10  west  y = 860     IOVDD           supply           sg13g2_IOPadIOVdd
11  west  y = 680     VDD             supply           sg13g2_IOPadVdd
12  west  y = 500     VSS             supply           sg13g2_IOPadVss
13  south x = 500     VSS             supply           sg13g2_IOPadVss
14  south x = 680     VDD             supply           sg13g2_IOPadVdd
15  south x = 860     IOVSS           supply           sg13g2_IOPadIOVss
16  south x = 1040    ``scan_in[0]``  in               sg13g2_IOPadIn
17  south x = 1220    ``test_mode``   in               sg13g2_IOPadIn
18  south x = 1400    ``clk``         in               sg13g2_IOPadIn
19  south x = 1580    ``rst_n``       in               sg13g2_IOPadIn
20  south x = 1760    ``scan_en``     in               sg13g2_IOPadIn
21  south x = 1940    ``scan_in[1]``  in               sg13g2_IOPadIn
22  south x = 2120    IOVDD           supply           sg13g2_IOPadIOVdd
23  south x = 2300    VDD             supply           sg13g2_IOPadVdd
24  south x = 2480    VSS             supply           sg13g2_IOPadVss
25  east  y = 500     VSS             supply           sg13g2_IOPadVss
26  east  y = 680     VDD             supply           sg13g2_IOPadVdd
27  east  y = 860     IOVSS           supply           sg13g2_IOPadIOVss
28  east  y = 1040    ``scan_in[2]``  in               sg13g2_IOPadIn
29  east  y = 1220    ``scan_in[3]``  in               sg13g2_IOPadIn
30  east  y = 1400    ``scan_out[0]`` out              sg13g2_IOPadOut16mA
31  east  y = 1580    ``scan_out[1]`` out              sg13g2_IOPadOut16mA
32  east  y = 1760    ``scan_out[2]`` out              sg13g2_IOPadOut16mA
33  east  y = 1940    ``scan_out[3]`` out              sg13g2_IOPadOut16mA
34  east  y = 2120    IOVDD           supply           sg13g2_IOPadIOVdd
35  east  y = 2300    VDD             supply           sg13g2_IOPadVdd
36  east  y = 2480    VSS             supply           sg13g2_IOPadVss
37  north x = 2480    VSS             supply           sg13g2_IOPadVss
38  north x = 2300    VDD             supply           sg13g2_IOPadVdd
39  north x = 2120    IOVSS           supply           sg13g2_IOPadIOVss
40  north x = 1940    ``bist_fail``   out              sg13g2_IOPadOut16mA
41  north x = 1760    ``irq``         out              sg13g2_IOPadOut16mA
42  north x = 1580    ``spi_miso``    out, three-state sg13g2_IOPadTriOut16mA
43  north x = 1400    ``spi_mosi``    in               sg13g2_IOPadIn
44  north x = 1220    ``spi_cs_n``    in               sg13g2_IOPadIn
45  north x = 1040    ``spi_sclk``    in               sg13g2_IOPadIn
46  north x = 860     IOVDD           supply           sg13g2_IOPadIOVdd
47  north x = 680     VDD             supply           sg13g2_IOPadVdd
48  north x = 500     VSS             supply           sg13g2_IOPadVss
=== ===== =========== =============== ================ ======================

Supplies
--------

======= ========================= ===== ========= ===============================================================
net     pad cell                  pads  nominal   feeds
======= ========================= ===== ========= ===============================================================
VDD     ``sg13g2_IOPadVdd``       8     1.2 V     core ring and core grid, macros, the core side of every I/O cell
VSS     ``sg13g2_IOPadVss``       8     0 V       as VDD
IOVDD   ``sg13g2_IOPadIOVdd``     4     3.3 V     the pad ring's output drivers and input buffers
IOVSS   ``sg13g2_IOPadIOVss``     4     0 V       as IOVDD
======= ========================= ===== ========= ===============================================================

All four nets run around the whole ring through the pad cells, fillers and corners by abutment, so every signal pad draws
its I/O supply from the nearest IOVDD and IOVSS pads and its core supply from the ring. Every VDD and VSS pad also joins
the core ring on TopMetal1 and TopMetal2.

Signal pads
-----------

Inputs use ``sg13g2_IOPadIn``. ``irq``, ``bist_fail`` and the scan outputs use ``sg13g2_IOPadOut16mA``. ``tdm_sout``,
``tdm_rout`` and ``spi_miso`` use ``sg13g2_IOPadTriOut16mA`` and are in high impedance outside their mapped slots or
while ``spi_cs_n`` is high, so that other devices can share the lines. Every output drives a board load of 10 pF.
