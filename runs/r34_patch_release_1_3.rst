Run 34: the mu-law fix as a metal-only patch on release 1.2
============================================================

Run 34 builds release 1.3's flow on release 1.2's final database: the fixed RTL of ``355d4ea`` synthesised,
``flow/law_patch.tcl``, the repair round (which may only copy), fill, GDS and views, with ``make views NUM_CORES=8`` in
a scratch clone of the working tree of ``0dbcb6f``, followed by sign-off of the logic, timing and layout checks but
``drc``, ``lvs``, ``power`` and ``ir`` (``signoff run --only``). It is not the release run: the base database was run
33's final database (release 1.2's release run), linked in place of ``make base``. The patch stage ran three times on
the same base, once with the router's layer range lowered to Metal4 (stopped, below) and twice to the end; the last
two gave the same database to the byte.

Finding the patch
-----------------

The compressor lies between the registers ``u_suppressor.out_sample[15:2]`` and the D inputs of
``u_dt_seq.sout_code[7:0]``: 267 cells of release 1.2's final netlist, buffers included. A simulation of that netlist
over all 16,384 values of ``s = out_sample[15:2]`` in each law, with the out_valid path selected, gave release 1.2's
rule exactly, and labelling each net by its function showed how synthesis built the negation. For bits 2 to 12 it
forms ``n[i] = s[i] ^ sign`` with an ``xor2`` on each bit, and then the two's complement bit from ``n[i]`` and the
borrow chain ``o[i] = s[0] | ... | s[i-1]``. For bit 9, for example, ``_162880_`` is
``a21oi(A1 = o[9], A2 = ~n[9], B1 = ~o[10])``.

The reference encoder needs ``n[i]`` itself, so each such gate takes the net on its A2 pin on B1 as well and passes
``n[i]``. Bits 11 and 12 are ``xnor2`` gates of ``s[i]`` and ``sign & o[i]``, and their second input moves to a
buffered copy of the sign. Bit 7 enters the limit logic at ``_162983_``, whose A1 takes ``n[7]`` (its A2,
``nand2(o[7], ~n[7])``, is 1 whenever ``n[7]`` is). Bit 13 of the one's complement is always 0, so the limit flag's
``nand2`` takes its other input on both pins. Bits 0 and 1 meet the bias of 33 in an adder that release 1.2 merged with
the negation: the carry into bit 2 needs ``~(s[0] ^ sign)`` and bit 1 of the biased magnitude needs ``s[0] ^ s[1]``,
which no net carries. The ``xor2`` and ``xnor2`` spares of cluster na03, 34.6 um from the compressor's gates, make them
from the inverted sign and the inverted ``s[0]``, so that the sign's two buffered copies end with 8 loads each. The
same simulation with these edits gave the reference encoder's code for every mu-law value and release 1.2's code for
every A-law value.

======================== ======== =========================================== ====================================
gate                     pin      from (release 1.2)                          to
======================== ======== =========================================== ====================================
``_162986_`` o21ai       B1       ``_080809_``                                ``_080852_`` (``n[2]``)
``_162900_`` o21ai       B1       ``_080813_``                                ``_080859_`` (``n[3]``)
``_162990_`` o21ai       B1       ``_080817_``                                ``_080856_`` (``n[4]``)
``_162912_`` a21oi       B1       ``_080871_``                                ``_080869_`` (``~n[5]``)
``_162931_`` o21ai       B1       ``_080821_``                                ``_080890_`` (``n[6]``)
``_162983_`` a21oi       A1       ``_080825_``                                ``_080900_`` (``n[7]``)
``_162937_`` a21oi       B1       ``_080827_``                                ``_080896_`` (``~n[8]``)
``_162880_`` a21oi       B1       ``_080839_``                                ``_080837_`` (``~n[9]``)
``_163018_`` a21o        B1       ``_080882_``                                ``_080906_`` (``~n[10]``)
``_162926_`` xnor2       B        ``_080885_`` (``sign & o[11]``)             ``net36968`` (sign)
``_162958_`` xnor2       A        ``_080917_`` (``sign & o[12]``)             ``net36969`` (sign)
``_162968_`` nand2       B        ``_080927_`` (``~m[13]``)                   ``_080924_`` (its pin A)
``_162888_`` a21oi       B1       ``_080847_`` (``~s[0]``)                    spare_na03_xor2_0 (``~(s[0]^sign)``)
``_164733_`` nand4       B        ``_080805_`` (``s[0] | s[1]``)              spare_na03_xnor2_0 (``s[0]^s[1]``)
======================== ======== =========================================== ====================================

The nets in the from column of the first nine rows are terms of the borrow chain. The gates ``_162924_``,
``_162956_`` and ``_162966_`` lose their last load; they stay in place with their inputs driven and their outputs open.

Routing
-------

The first attempt lowered the router's top layer to Metal4 so that Metal5 could not change, and detailed routing
stopped at once on the kept guides: ``[ERROR DRT-0155] Guide in net _000143_ uses layer Metal5 (10) that is outside the
allowed routing range``. The stage now keeps the layer range and gives Metal5 no capacity in the incremental global
route (adjustment 0.99), so the changed nets are guided on Metal2 to Metal4. With 8 threads the edits took 10 s,
incremental global routing 7 s and detailed routing 4 minutes, 1 min 44 s of it pin access; 0 routing violations, 0
antenna nets. The stage took 6 min 31 s with its extraction, the repair round 2 min 33 s (copied unchanged), fill and
the final database 2 min 14 s, the GDS 2 min 23 s and the views 2 min 3 s.

Results
-------

========================================= ======================== ========================
figure                                    release 1.2 (run 33)     run 34
========================================= ======================== ========================
cells added, removed, resized, moved                               0, 0, 0, 0
nets rerouted (frozen)                                             36
compressor paths, worst setup at slow     +0.164 ns                +0.584 ns
setup at slow, hold (sign-off)            +0.055 ns, +0.058 ns     +0.055 ns, +0.058 ns
farthest logic cell, complete cluster     258.55 um                298.82 um (bound 300)
compression test on the final netlist     fails (508 mu-law)       passes (65,536 x 2)
========================================= ======================== ========================

The compressor figures come from ``make compressor-slack`` on the sign-off output of each run (release 1.2's from run
33's ``--release`` run). Both have ``u_suppressor.out_sample[3]`` to ``u_dt_seq.sout_code[4]`` as their worst path.
In release 1.2 it ran through the borrow chain and the bit 12 borrow gate, which the patch leaves without a load; in
run 34 it still runs through the chain, into pins that no longer change the output (design review L2).

Sign-off (``--only`` of 13 checks, 295 s): frozen 12 of 12 (ports, base layers, pins, pin order, outline, clock tree,
and the masks Metal5, Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2 with 0 changes), equiv 6 of 6 against the
resynthesised fixed RTL, rtl 7 of 7, structure 7 of 7, crossings 16 of 16, size, placement, antenna, parasitics,
slack 78 of 78 and clocks 32 of 32 passed; electrical and routing were open on their 'tool:' rows alone.

The 36 rerouted nets, from the start and final DEF that the frozen check wrote: 30 whose pins changed, the two new
nets of the spares, the three nets of the gates left without a load (removed), and ``out_sample[10]``, whose 1 um
Metal2 jog beside the bit 7 gate ``_162983_`` was made again over Metal3 and Metal4. The shapes that changed lie on
Metal1 to Metal4 and Via1 to Via3, so the fix changes those seven masks.

The compression test passed on run 34's final netlist (build 5 s, run 20 s), and the spare report passed: 2 spares
used (na03's ``xor2`` and ``xnor2``), 754 left, 41 complete clusters, farthest logic cell
``u_suppressor.dt_gain[61]`` at 298.82 um from na02.

Not run on run 34: ``drc``, ``lvs``, ``power``, ``ir``, ``gatesim`` and the function checks, and the project's other
own checks. The release run covers them.
