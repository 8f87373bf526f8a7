Musselshell-EC test note
========================

Musselshell-EC is tested in two parts. Full scan covers the standard-cell logic through four scan chains, and a march
BIST covers the twelve SRAM macros. The BIST is started and read over SPI, and its result also appears on the
``bist_fail`` pad. No ATPG patterns have been generated, so no fault coverage is known yet. The scan structure, the
shift and capture timing and the BIST procedure below are what the pattern generator and the tester need.

Pin numbers are those of the Musselshell-EC pad list.

Scan chains
-----------

Every flip-flop of the logic is a scan flip-flop (``sg13g2_sdfrbpq_1``, a few sized up to ``sg13g2_sdfrbpq_2``) in one
of four chains, the spare flip-flops aside (see Spare cells), and the chain lengths lie within 5% of each other so that
they fit the tester's four channels. The figures are those of run 29's final netlist (release 1.1), read by
``scripts/check_scan_chains.py``; run 26's (release 1.0) were the same.

===== ====================== ======================== =========== ======= ===================================
chain scan input (pin)       scan output (pin)        flip-flops  lockup  clock trees in shift order
                                                                  latches
===== ====================== ======================== =========== ======= ===================================
0     ``scan_in[0]`` (20)    ``scan_out[0]`` (30)     2,084       2       ``clk``, ``spi_sclk``, ``spi_sclk``
                                                                          falling edge, ``clk``
1     ``scan_in[1]`` (21)    ``scan_out[1]`` (31)     2,085       2       ``clk``, ``tdm_clk``, ``clk``
2     ``scan_in[2]`` (28)    ``scan_out[2]`` (32)     2,084       0       ``clk``
3     ``scan_in[3]`` (29)    ``scan_out[3]`` (33)     2,084       0       ``clk``
===== ====================== ======================== =========== ======= ===================================

A load or unload takes as many shift cycles as the longest chain has flip-flops. The chains are direct, with no
inversion between the scan input and the scan output.

Each chain ends on an output stage of its own, a flip-flop (``scan_out_stage_0`` to ``_3``) beside its ``scan_out``
pad, so that ``scan_out`` drives a short net into the pad. Its functional input is tied low, so ``scan_out`` is low
outside shift and the stage captures 0 in every capture cycle. The table counts the output stages. The stages are clocked
behind the trunk gate, which ``test_mode`` holds open, so that they stand in the balanced tree with the other port
registers.

In test mode the ``tdm_clk`` and ``spi_sclk`` trees are fed from ``clk`` through the test clock muxes, so every chain
shifts on ``clk`` alone. The names above give the tree that each part of a chain sits on. Every chain starts and ends on
the ``clk`` tree. Where a chain passes from one tree to another, a lockup latch (``sg13g2_dllrq_1``, transparent while
its clock is low) follows the last flip-flop of the tree it leaves. The SPI part of chain 0 ends with the one
falling-edge flip-flop (``spi_miso`` of the SPI slave), and its second lockup latch, on ``spi_sclk``, stands ahead of
that flip-flop, so that every flip-flop shifts as a whole stage. The chain passes from the falling-edge flip-flop back to
the ``clk`` tree without a latch. The pattern generator must model the lockup latches and the falling-edge flip-flop. A
synchroniser's first stage is always followed in its chain by its second stage.

Shift
-----

===================== =================================================================================================
pin                   state during shift
===================== =================================================================================================
``test_mode`` (16)    1 for the whole scan test, changed only while ``clk`` is stopped
``scan_en`` (17)      1
``clk`` (18)          25 MHz (40 ns), the shift clock of all four chains
``rst_n`` (19)        1
``tdm_clk`` (4)       0
``spi_sclk`` (40)     0
``scan_in[3:0]``      may change until 18 ns after the rising edge of ``clk`` and must be held 2 ns after it
``scan_out[3:0]``     valid 12 ns after the rising edge of ``clk``
===================== =================================================================================================

These are the shift mode's port budgets, which sign-off holds at the slow and fast corners. Run 17 missed the budget of
``scan_out[1]`` by 0.59 ns at slow (valid 12.59 ns after the edge), so the scan outputs are best strobed late in the
period.

In test mode every clock gate is open, the reset synchronisers pass ``rst_n`` straight to the flip-flops, and
``spi_cs_n`` no longer clears the SPI slave. The functional inputs other than those above should be held at a constant
level.

Capture
-------

One capture pulse follows each load:

1. Shift the pattern in with ``scan_en`` at 1.
2. With ``clk`` low, set ``scan_en`` to 0 and apply the pattern's primary inputs, ``rst_n`` included.
3. Give one rising edge of ``clk`` in a 40 ns period, and strobe the primary outputs before it.
4. With ``clk`` low, set ``scan_en`` to 1 and shift the response out while the next pattern shifts in.

The capture mode's timing, signed off like the other modes, covers one pulse of ``clk`` at 40 ns with ``test_mode`` at
1 and ``scan_en`` at 0. All flip-flops are then clocked from ``clk`` as one synchronous design, including the paths
between the core, TDM and SPI domains. The primary inputs are timed as the scan inputs (18 ns after the edge at most,
held 2 ns) and the outputs 12 ns after the edge, except ``spi_miso``, which is launched on the falling edge and is valid
8 ns before the next rising edge. ``rst_n`` is a pattern input with a bound of one period and no hold check, so it
must change only while ``clk`` is low and never near the capture edge. ``scan_en`` and ``test_mode`` are static in
every mode and are not timed. There is no at-speed capture: the 104 MHz paths are covered by static timing alone.

The SRAM macros are not in the chains. The registers that capture macro outputs take unknown values in capture, so the
pattern generator must treat the macro outputs as unknown and mask those registers. A capture pulse can write the
macros, so their contents are lost after the scan test.

After the scan test ``test_mode`` returns to 0 and ``rst_n`` must be held low for at least 500 ns with ``clk`` and
``tdm_clk`` running before any functional test or BIST run.

Spare cells
-----------

Release 1.2 adds 42 clusters of spare cells, so that a later fix can be made in the metal layers alone (Musselshell-EC
floorplan, Spare cells). Every spare has its inputs tied low and its outputs open. The 42 spare flip-flops are
``sg13g2_dfrbp_1``, without scan, and stand in no chain. Their data, clock and reset are tied low, so they are held in
reset with their outputs at 0 and take no part in shift or capture. The pattern generator should count the spares'
faults as untestable.

The spares are kept out of the chains for these reasons:

* A flip-flop with tied inputs and an open output controls and observes nothing, so scanning it gains no coverage and
  only lengthens the shift.
* Stitching spares into the chains on the routed layout would add chain routes across the channels, bring the scan
  enable to every cluster, and change the length and order of every chain.
* A fix that takes a spare flip-flop into use connects only its data, clock and reset. A scanned spare would also have
  to be cut out of its chain, or kept in it, in metal, and the chains rebalanced.

A spare flip-flop that a fix takes into use becomes a register without scan. The chain check
(``scripts/check_scan_chains.py``) then reports it as a flip-flop without scan, and the fix's record must give the
coverage that is lost around it.

BIST
----

The BIST engine runs one March C- over all twelve macros in parallel, with a solid background: up w0, up r0 w1,
up r1 w0, down r0 w1, down r1 w0, up r0. It needs functional conditions: ``test_mode`` and ``scan_en`` at 0, ``clk``
at 104 MHz, and ``tdm_clk`` at 8.192 MHz with a ``tdm_fs`` pulse every 1,024 ``tdm_clk`` periods, because a request is
taken only at the next frame start.

SPI is mode 0 at up to 20 MHz, most significant bit first, one register access for each low period of ``spi_cs_n``. A
write sends ``{0, address[6:0]}`` and then the data's high and low bytes. A read sends ``{1, address[6:0]}`` and a dummy
byte, and the data's high and low bytes then follow on ``spi_miso``. ``spi_cs_n`` must stay high for at least 100 ns
between transfers.

====== ===============================================================================================================
step   action
====== ===============================================================================================================
1      Hold ``rst_n`` low for at least 500 ns with ``clk`` and ``tdm_clk`` running, then release it.
2      After at least 100 ns, read ``ID`` (0x00) and check 0xEC32.
3      Write 0x0001 to ``BIST_START`` (0x02): the bytes 0x02, 0x00, 0x01.
4      Wait at least 500 us (four frames), or read ``STATUS`` (0x03) until bit 1 (done) is set.
5      Read ``STATUS`` and ``BIST_MAP`` (0x06), and sample the ``bist_fail`` pad (45).
====== ===============================================================================================================

The request waits in ``STATUS`` bit 4 until the next frame start. The run then starts right after that frame's channel
sweep and takes 10,250 ``clk`` cycles (98.6 us at 104 MHz), as measured by the BIST unit testbench
(``tests/unit/ec_bist_tb.sv``), so it ends inside the frame in which it starts. The first frame after reset reaches the
core only at the second frame pulse, which is why step 4 allows four frames. During the run no channel is processed, and
Sout carries Sin. Every channel starts from zero coefficients afterwards.

========================== ============================== =============================================================
result                     pass                           fail
========================== ============================== =============================================================
``STATUS`` bit 0 (busy)    1 during the run, then 0       as for a pass
``STATUS`` bit 1 (done)    1                              1 (0 means that the run has not ended)
``STATUS`` bit 2 (fail)    0                              1
``BIST_MAP``               0x0000                         bit i set for each failing macro
``bist_fail`` pad          low                            high from the end of the run
``IRQ_STATUS`` bit 0       1 (``irq`` high if ``CONTROL`` bit 4 is set)
========================== ============================== =============================================================

``BIST_MAP`` bits 0 to 7 are ``coef_b0_lo``, ``coef_b0_hi``, ``coef_b1_lo``, ``coef_b1_hi``, ``coef_b2_lo``,
``coef_b2_hi``, ``coef_b3_lo`` and ``coef_b3_hi``, bits 8 and 9 are ``hist0`` and ``hist1``, bit 10 is ``ana`` and bit 11
is ``syn``.

``bist_fail`` is low after ``rst_n`` and is cleared when a run starts, so it stays low during a run. It goes high at the
end of a run that found a fault and stays high until the next run starts, ``rst_n`` is asserted or ``CONTROL`` bit 1
resets the core datapath. Note that ``bist_fail`` low alone does not show a pass, because it is also low before any run
has ended. The done bit must be read as well.

Simulation
----------

============================================ ============================================ ==============================
run                                          models                                       result
============================================ ============================================ ==============================
bench ``+test=bist``: BIST started over SPI  RTL with the kit's SRAM simulation models     passes (run 16)
during full load, result read over SPI and
on the pad
sign-off ``gatesim``: every bench run, the   synthesised and final netlists, kit cell and passes, 24 of 24 items
BIST run included, from three random starts  SRAM models, no delays                       (runs 26 and 29)
and from all ones
``tests/bist_fault``: a stuck-at cell in     RTL with the kit's SRAM models, one macro    fails as planted: STATUS,
``coef_b2_hi``, ``hist1`` and ``syn`` in     faulty at a time                             ``BIST_MAP`` and ``bist_fail``
turn                                                                                      report the macro
``tests/unit/ec_bist_tb.sv``: the engine     RTL of the BIST engine with behavioural      passes, 10,250 cycles a run
alone, clean and with a stuck macro          macros in the testbench
``tests/scan_shift``: a pattern shifted      final netlist with the kit's cell models     passes, every chain, no
through every chain                          (Icarus), no delays                          mismatch (runs 26 and 29)
============================================ ============================================ ==============================

Not done: no ATPG patterns or fault coverage, no simulation of a capture cycle, no at-speed test, no timing-annotated
simulation of shift or BIST, and no test of the BIST beyond the simulation models above.
