Musselshell-EC verification
===========================

The RTL is verified by a self-checking top-level testbench (``tb/musselshell_tb.sv``) and by unit benches of the
canceller, suppressor, sequencer, TDM port, SPI slave and BIST engine in ``tests/unit``. The top-level bench drives the
pads as a line card would. It configures the device over SPI, plays a case of ``tests/cases`` on the TDM streams and
compares every Sout and Rout code of a mapped slot with the reference model's. In every run it also checks that
``tdm_sout`` and ``tdm_rout`` are in high impedance outside mapped slots and while a reset holds the TDM port, that
``spi_miso`` is in high impedance while ``spi_cs_n`` is high, and that ``irq`` and ``bist_fail`` stay low without a
cause. Sign-off runs every bench run of ``design.json`` on the RTL (``bench``), on the synthesised and final netlists
(``gatesim``) and against mutants of the RTL (``mutants``).

Bench runs
----------

================ =============== ==================================================================================
run (``+test=``) case            checks
================ =============== ==================================================================================
``workload``     ``workload``    all 32 channels at full load against the model, and ``FIGURE frame_cycles``
``idle``         ``idle``        every channel disabled, so Sout = Sin and Rout = Rin, and the activity for idle power
``bist``         ``bist``        BIST started over SPI under full load, Sout = Sin in the BIST frame, the result over
                                 SPI, on ``irq`` and on ``bist_fail``
``soft_resets``  ``soft_resets`` both soft resets in mid-traffic, every code against the model
``enable``       ``partial``     channels disabled and enabled while the frame before is processed
``spi``          none            reset values, read-back of every register, transfers cut after each bit, ``rst_n``
                                 in mid-transfer
``resets``       ``partial``     each reset at random cycles, alone and together, run twice (see Resets)
``reset_cycles`` ``partial``     resets in each cycle of the transfers between clocks (see Resets)
``converge``     ``converge``    160 frames of adaptation, double talk and level control against the model
``overrun``      ``workload``    full load at a fourfold ``tdm_clk``, so every frame overruns and goes out as
                                 silence, with ``FRAME_OVERRUN`` and its interrupt
``test_mode``    ``partial``     six frames with ``test_mode`` at 1 and ``scan_en`` at 0 (see Test mode)
================ =============== ==================================================================================

The ``workload``, ``idle``, ``bist`` and ``spi`` runs and the second ``resets`` run (``+seed=2``) use the specified
122.07 ns ``tdm_clk``. The others use 30.52 ns, four times faster, so that they stay short.

Resets
------

The device has four resets: ``rst_n``, the TDM port reset (``CONTROL`` bit 0), the core datapath reset (``CONTROL``
bit 1) and the clear of the SPI slave's bit counter and shift register while ``spi_cs_n`` is high. ``rst_n`` must be low
for at least 500 ns. The soft resets have no stated minimum, and the shortest that SPI can give is two writes in a row,
about 1.3 us at 20 MHz. ``spi_cs_n`` stays high for at least 100 ns between transfers.

The runs cover the reset cases as follows. A frame handover is the transfer of a received frame from the TDM side to
the core at a frame pulse. The send decision is the transfer of the frame complete flag from the core to the TDM side,
which the TDM side takes at bit period 1020.

.. list-table::
   :header-rows: 1
   :widths: 22 20 18 40

   * - case
     - reset
     - run
     - what is checked
   * - alone, in mid-traffic
     - ``rst_n``
     - ``resets``, ``reset_cycles``
     - outputs in high impedance during the reset, register reset values after it, then the case configured again
       while frames run and compared with the model
   * -
     - TDM port reset
     - ``soft_resets``, ``resets``, ``reset_cycles``
     - codes against the model (``soft_resets``), Rout = Rin of the frame two before after the reset, no frame overrun
   * -
     - core datapath reset
     - ``soft_resets``, ``resets``
     - codes against the model with every channel fresh after the reset (``soft_resets``), set in mid-processing
       (``resets``)
   * -
     - ``spi_cs_n``
     - ``spi``
     - writes cut after each of bits 1 to 23 leave the register unchanged, and reads cut after each of bits 1 to 31
       leave the next write and read intact
   * - access in the first cycle after the reset ends
     - ``rst_n``
     - ``spi``, ``resets``, ``reset_cycles``
     - SPI read of ``ID`` 100 ns after ``rst_n`` rises, the earliest that the interface allows (all three). A frame
       pulse at the first ``tdm_clk`` edge after the TDM port leaves reset starts reception, and the next pulse hands
       a frame over (``reset_cycles``, ``FRAME_CYCLES`` read after each pulse)
   * -
     - TDM port reset
     - ``reset_cycles``, ``resets``
     - the reset cleared in each of eight core cycles up to the latest that still lets the next frame pulse start
       reception, and Rout of that frame compared (``reset_cycles``), and together with the core datapath reset
       (``resets``)
   * -
     - core datapath reset
     - ``resets``
     - the reset cleared just ahead of a frame handover, within the write's own latency, and the case compared with
       the model from that frame
   * -
     - ``spi_cs_n``
     - ``spi``, ``resets``
     - a whole transfer 100 ns after each cut one
   * - minimum length, alone
     - ``rst_n``
     - ``spi``, ``resets``, ``reset_cycles``
     - 500 ns with traffic, at the 122.07 ns ``tdm_clk`` in the second ``resets`` run and at 30.52 ns in the first and
       in ``reset_cycles``, and at 122.07 ns without traffic in ``spi``
   * -
     - soft resets
     - ``resets``, ``reset_cycles``
     - each set and cleared by two writes in a row
   * - minimum length, together
     - both soft resets
     - ``resets``
     - set and cleared together by two writes, released for a frame pulse at the earliest cycle, case compared after
   * -
     - ``rst_n`` and both soft resets
     - ``resets``
     - 500 ns of ``rst_n`` in a frame handover while both soft resets are set and a read is cut short
   * - from a random start state
     - all
     - sign-off ``gatesim``
     - every bench run on the synthesised and final netlists from three random starts and from all ones, memories
       included (run 17, with the bench runs of that time). ``tests/xprop`` starts the RTL from unknown values.
   * - in each cycle of a transfer between clocks
     - core datapath reset
     - ``resets``, ``reset_cycles``
     - set in each of 12 core cycles of a frame handover (``resets``) and of the send decision (``reset_cycles``)
   * -
     - TDM port reset
     - ``reset_cycles``
     - set in each of 12 core cycles of a frame handover and in each bit period from 1016 to 1022 around the send
       decision, no frame overrun after either
   * -
     - ``rst_n``
     - ``resets``, ``reset_cycles``
     - in each of 10 core cycles after the 24th edge of a write (``resets``), after the eighth edge of a read, and
       asserted and released in each of 12 core cycles of a frame handover (``reset_cycles``)
   * -
     - ``spi_cs_n``
     - ``spi``
     - a transfer cut after every bit, as above

The register file is reset by ``rst_n`` alone, so the soft resets have no case at the SPI transfers.

The RTL runs start from zeros, so a random start is covered by ``gatesim`` on the netlists alone. From a random start
the turn spacing assertion in ``ec_canceller`` can fire at the first clock edge, before ``rst_n`` has been asserted. The
``reset_cycles`` and ``test_mode`` runs and the second ``resets`` run have not yet been through ``gatesim``.

Test mode
---------

In the ``test_mode`` run only channel 3 of the ``partial`` case is processed, and ``test_mode`` is held at 1 with
``scan_en`` at 0 from frame 4 to frame 10. The TDM port then runs on ``clk`` through its clock mux and ``tdm_clk`` is
held low, as in scan, so a frame lasts 1,024 core cycles. That leaves time for one turn but not for a suppressor block,
and channel 3's blocks fall in frames 3 and 11 (counted from the first frame pulse), outside that window. ``test_mode``
is set and cleared in mid-frame while ``clk`` and ``tdm_clk`` are both low. Every Sout and Rout code of those frames is
compared with the model, so the run checks normal operation with every clock gate open and every domain on ``clk``. SPI
is not used while ``test_mode`` is set, because the SPI slave then runs on ``clk`` and ``spi_cs_n`` no longer clears it.

Where a gate's enable is a pure power condition, its test enable stuck at 0 cannot be seen at the pins in this run or in
any other run on the RTL. The history aligner's gate (mutant survivor 17 of the sign-off draw) is such a gate. Its
``samples`` registers load at every edge, but the lanes and the power terms read them only when a word is at stage 4,
one cycle after an edge with a word at stage 3, which opens the gate. Its other registers load only under their own
conditions, which the gate's enable contains. With the mutant in place the ``test_mode`` run passes, as do all the
others. The test enables are exercised on the netlist by the scan shift simulation (``tests/scan_shift``), where a gate
that stayed closed would stop its flip-flops from shifting.

Overrun handover
----------------

``tests/overrun`` checks the rule of the frames section of the specification for a frame handed over during an
overrun. Its bench drives the pins with ``tdm_clk`` at the core clock's period and a fixed phase, so that one line bit is
one core cycle, and places each frame pulse at a chosen bit. Channels 4 to 6 are mapped, and every slot of line frame
``f`` carries Rin ``f`` and Sin ``f ^ 0x5A``. At every turn it records the channel and the codes that the sequencer hands
to the canceller, and it fails when a channel reads a frame twice, reads frames out of order, or reads Rin and Sin of two
frames. A calibration trial gives the cycle in which a waiting frame is taken, and the later trials hand the next frame
over two cycles before to two cycles after it, between the turns, in the last launch cycle and in the cycle after it.
The run fails if no take of a waiting frame met a ``frame_start`` in the first sweep cycle.

The test runs on the RTL in ``make test``, on release 1.1's RTL (``make overrun-release``, which must fail) and on a
final netlist (``make overrun-gate``, with the kit's cell models and 1 ns on every register output). On release 1.1's
RTL and on its final netlist it prints ``FAIL: frame 15 processed twice on channel 4, frame 14 skipped`` and ten more
such lines. On release 1.2's final netlist, from its release run (run 33), it passes: 9 trials, 87 turns, 29 takes,
9 of them of a waiting frame. ``tests/overrun/mutants.sh`` applies five mutants to the sequencer's condition for keeping a frame, and the
test must fail each of them. The test covers three channels, mu-law and the chip's default lanes only, and does not
check Sout and Rout at the pins.

Law compression
---------------

``tests/law_compress`` compares the compressor with the compression rule of the specification on all 65,536 inputs in
both laws, and checks the seven worked mu-law values of that section. The bench writes the rule out in functions of
its own. On the RTL it drives ``ec_law_compress`` alone under Icarus. On a netlist it holds the whole chip with its
clocks stopped, forces the outputs of the registers that feed the compressor in ``u_dt_seq`` and reads the D pins of
the eight ``u_dt_seq.sout_code`` flip-flops, so no clock edge is needed. The forced registers are
``u_suppressor.out_sample[15:2]``, ``u_suppressor.out_channel``, ``u_suppressor.out_valid`` (held at 1), every bit of
``u_dt_seq.law_q`` (the law under test) and ``u_dt_seq.state``, which steps through every state but SWEEP while the
channel steps through all 32. ``tests/law_compress/prepare.py`` finds these instances and their nets in the netlist,
and fails when a bit is missing or found twice. With ``+old_rule`` the bench compares with the rule of release 1.2, in
which a negative mu-law value took the negation of ``x >>> 2``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - design
     - command
     - result
   * - RTL of the working tree
     - ``make law-compress``
     - passes, build 0 s, run 1 s
   * - release 1.2's RTL (``f1f1ac0``)
     - ``make law-compress-release``
     - fails as meant, on mu-law only
   * - release 1.2's final netlist
     - ``make law-compress-base PATCH_BASE=...``
     - fails as meant, on mu-law only, and passes with ``+old_rule``, each run 5 to 6 s to build and 18 to 20 s to
       simulate
   * - synthesised netlist of the fixed RTL (``build/flow/1_synth.v``)
     - ``make law-compress-gate LAW_NETLIST=...``
     - passes, build 6 s, run 18 s, and fails with ``+old_rule``
   * - release 1.3's final netlist (run 35, and run 34's trial patch)
     - own check ``law_compress_gate`` of ``make signoff``
     - passes, 65,536 inputs of each law, none differ, build 5 s, run 19 s
   * - five mutants of the mu-law magnitude, bias and limit
     - ``make law-compress-mutants``
     - all five caught, 6 s

On release 1.2's RTL and on its final netlist the test prints the same lines::

    FAIL: mu-law worked value -7291 gives 0x22 against 0x23
    FAIL: mu-law worked value -1 gives 0x7e against 0x7f
    FAIL: mu-law 508 of 65536 inputs differ, first -31612 gives 0x00 against 0x01
    A-law: 65536 inputs, none differ

That the netlist matches the rule of release 1.2 on every input of both laws shows that the harness reads the
compressor and not some other logic. The mutants are the old negation, no magnitude at all, a bias of 32 or 34 and a
limit of 4095. A limit anywhere from 7903 to 8191 gives the same codes, because every biased magnitude from 7936 up
lands on segment 7 and mantissa 15, so such a mutant cannot be caught and none is drawn. On release 1.3's final netlist,
the metal-only patch of release 1.2's, the test passes (run 35), and with ``+old_rule`` it fails on the same 508
mu-law inputs (first -31612, 0x01 against the old rule's 0x00), with A-law unchanged.

Suppressor saturation
---------------------

The suppressor limits four results to -32768..32767 with ``sat16``: the band values of e and of x after analysis, the
synthesis values and the overlap-add sums. The suppressor's unit bench (``tests/unit/ec_suppressor_tb.sv``) ends with
48 frames on eight fresh channels with adaptation off and gain floor 0, so that every coupling factor stays at 32767.
Their e and x repeat the 32-sample periods of ``tests/cases/suppressor_saturation``:

============ ========= ======================================================================================
pattern      channels  e and x
============ ========= ======================================================================================
A            3, 10     found by a hill-climbing search over the band path with a fixed seed, so that a synthesis
                       value reaches 43,730
B            12, 21    pattern A negated (``-v - 1``)
C            25, 30    a full-scale 1500 Hz square wave on e and the same wave 1.2 rad later on x
D            7, 16     the full-scale sign of band 0's table row on both, so that band 0 of x reaches 52,720 and
                       its gain depends on the limit
============ ========= ======================================================================================

``model/saturation_patterns.py`` writes the periods and ``--check`` fails when the case file differs from it. The
bench's reference counts every value past a limit, and the bench fails when any of the eight limits (four steps, two
signs) is never passed. With ``+quiet_patterns`` the bench halves every pattern value. That run plays the first 48
frames unchanged, and in it the analysis and synthesis steps pass no limit and the overlap-add passes each limit once.

``tests/unit/suppressor_mutants.sh`` applies six mutants to ``rtl/ec_suppressor.v`` and runs the bench under Icarus
on each: ``sat16`` without its value above 32767 (an empty statement in its place), ``sat16`` without its value below
-32768, and each of the four steps taking its low 16 bits with no limit.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - run
     - command
     - result
   * - unit bench, Icarus and Verilator
     - ``make unit`` (``tests/unit/run_suppressor.sh``)
     - passes, 1,290 output samples and 1,246 double-talk reads compared; past the limits: analysis of e 6 above and
       3 below, analysis of x 6 and 4, synthesis 2 and 2, overlap-add 8 and 8; 88 s for its three runs
   * - patterns against their generator, halved patterns, six mutants
     - ``make suppressor-mutants``
     - the case file matches; with halved patterns the bench fails on 6 of the 8 limits; all six mutants caught
       (2 to 71 error lines each); 49 s

The bench runs of ``design.json`` were not run with these mutants. The test checks the suppressor at its own ports,
not at the chip's pins.
