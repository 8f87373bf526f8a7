Musselshell-EC test note
========================

Musselshell-EC is tested in two parts. A full-scan test covers the standard-cell logic through four scan chains, and a
built-in march test covers the twelve SRAM macros, started and read over SPI with its result also on the ``bist_fail``
pad.

Scan chains
-----------

Every flip-flop is a scan flip-flop in one of four chains. The chain lengths lie within 5% of each other, so that they
fit the tester's four channels.

========= ================ ================= ============ =============== ==============================
chain     input pad        output pad        flip-flops   lockup latches  clock trees, in shift order
========= ================ ================= ============ =============== ==============================
0         ``scan_in[0]``   ``scan_out[0]``   2,084        2               clk, SPI, SPI falling edge, clk
1         ``scan_in[1]``   ``scan_out[1]``   2,083        2               clk, TDM, clk
2         ``scan_in[2]``   ``scan_out[2]``   2,084        0               clk
3         ``scan_in[3]``   ``scan_out[3]``   2,083        0               clk
========= ================ ================= ============ =============== ==============================

The flow swaps every flip-flop for ``sg13g2_sdfrbpq_1`` before the floorplan and stitches the chains after global
placement. Within each clock tree the flip-flops are taken in bands of rows, in alternate directions. Every chain starts
and ends on flip-flops of the ``clk`` tree, and the SPI and TDM trees sit in the middle of chains 0 and 1. A lockup latch
(``sg13g2_dllrq_1``, open while the launching clock is low) follows the last flip-flop of a tree where the chain passes
to another tree, and also stands ahead of the one flip-flop that takes the falling edge (``spi_miso`` of the SPI slave),
so that this flip-flop holds its own bit through the shift. A synchroniser's first stage is always followed in its chain
by its second stage. The lengths are those of run 12, and the pattern count is not known yet.

Scan operation
--------------

``test_mode`` is held at 1 for the whole scan test. ``scan_en`` is 1 while shifting and 0 for the capture cycle. Shift and
capture both use ``clk`` at 25 MHz (40 ns), and there is no at-speed capture. In test mode the ``tdm_clk`` and
``spi_sclk`` domains are clocked from ``clk`` through test clock muxes, so those two pads are not used and should be held
low. Scan inputs must be valid within 18 ns of the rising edge of ``clk`` and held for 2 ns after it, and scan outputs are
valid 12 ns after the rising edge.

In test mode every clock gate is open, the reset synchronisers pass ``rst_n`` straight to the flip-flops, and ``spi_cs_n``
no longer clears the SPI slave. ``rst_n`` must be held high during shift, and it may be used as a pattern input in
capture. Chains that pass between clock trees do so through lockup latches, which the pattern generator must model.

The SRAM macros are not in the chains. The registers that capture macro outputs take unknown values in capture, so the
pattern generator must treat the macro outputs as unknown and mask those registers. Scan patterns overwrite macro
contents, so ``rst_n`` must be applied after the scan test and before functional tests.

BIST run
--------

The BIST engine runs one march over all twelve macros in parallel. It needs functional conditions: ``test_mode`` and
``scan_en`` at 0, ``clk`` at 104 MHz, and ``tdm_clk`` at 8.192 MHz with a ``tdm_fs`` pulse every 1,024 ``tdm_clk``
periods, because a start is taken only at a frame boundary. The run ends within the frame in which it starts.

SPI is mode 0 at up to 20 MHz, most significant bit first, one register access for each low period of ``spi_cs_n``. A
write sends ``{0, address[6:0]}`` and the two data bytes. A read sends ``{1, address[6:0]}`` and a dummy byte, and the
data then follow on ``spi_miso``. ``spi_cs_n`` must stay high for at least 100 ns between transfers.

============ ===================================================================================================
step         action
============ ===================================================================================================
1            Hold ``rst_n`` low for at least 500 ns with ``clk`` and ``tdm_clk`` running, then release it.
2            After at least 100 ns, read ``ID`` (0x00) and check 0xEC32.
3            Write 0x0001 to ``BIST_START`` (0x02).
4            Wait at least 500 us (four frames), or poll ``STATUS`` (0x03) until bit 1 (done) is set.
5            Read ``STATUS``, ``BIST_MAP`` (0x06) and the ``bist_fail`` pad.
============ ===================================================================================================

The first frame after reset reaches the core only at the second frame pulse, which is why step 4 allows four frames.

================================= ============================= ==================================================
result                            pass                          fail
================================= ============================= ==================================================
``STATUS`` bit 1 (done)           1                             1 (0 means the run has not ended)
``STATUS`` bit 2 (fail)           0                             1
``BIST_MAP``                      0x0000                        bit i set for each failing macro
``bist_fail`` pad                 low                           high until the next run
================================= ============================= ==================================================

``BIST_MAP`` bits 0 to 7 are ``coef_b0_lo``, ``coef_b0_hi``, ``coef_b1_lo``, ``coef_b1_hi``, ``coef_b2_lo``,
``coef_b2_hi``, ``coef_b3_lo`` and ``coef_b3_hi``, bits 8 and 9 are ``hist0`` and ``hist1``, bit 10 is ``ana`` and bit 11
is ``syn``. Note that ``bist_fail`` low alone does not show a pass, because it is also low when no run has ended. The done
bit must be read as well.
