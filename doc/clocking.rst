Musselshell-EC clocking
=======================

The core, the BIST engine and the core halves of the frame buffers run on ``clk``. The TDM port's serial side runs on
``tdm_clk`` and the SPI slave's shift logic on ``spi_sclk``. The three clocks come from their own pads and are asynchronous
to each other in operation. In test mode the two interface clocks are replaced by ``clk`` through test clock muxes, so
that one clock drives every flip-flop.

Clocks
------

=============== =================== ================================================ ===============
clock           source              period                                           relation
=============== =================== ================================================ ===============
``clk``         pad ``clk``         9.615 ns (104 MHz), 40 ns in scan                core, BIST
``tdm_clk``     pad ``tdm_clk``     122.07 ns (8.192 MHz)                            asynchronous
``spi_sclk``    pad ``spi_sclk``    50 ns or longer (20 MHz at most), runs only      asynchronous
                                    while ``spi_cs_n`` is low
=============== =================== ================================================ ===============

Modes
-----

============ ======================================== ================================== ===========================
mode         clocks                                   held                               status
============ ======================================== ================================== ===========================
``func``     ``clk``, ``tdm_clk``, ``spi_sclk``       ``test_mode`` 0, ``scan_en`` 0     in the constraints
``bist``     as ``func``                              ``test_mode`` 0, ``scan_en`` 0,    in the constraints
                                                      BIST running
``shift``    ``clk`` at 40 ns, into every domain      ``test_mode`` 1, ``scan_en`` 1     in the constraints
             through the test clock muxes
``capture``  ``clk`` at 40 ns, into every domain      ``test_mode`` 1, ``scan_en`` 0     in the constraints
             through the test clock muxes
============ ======================================== ================================== ===========================

In capture the three domains are synchronous to each other, and the functional paths between them, which are false in
``func``, become real single-cycle paths at 40 ns. None of the other modes times them, so the capture mode has its own
constraints and is signed off with the other modes. Capture pulses are applied at the shift rate of 25 MHz, and the
capture mode is timed at 40 ns.

Test clock muxes
----------------

Two ``ec_clock_mux`` instances select the clock of the interface domains.

================= ============== ============ ===============
domain            ``clk_func``   ``clk_test`` select
================= ============== ============ ===============
TDM serial side   ``tdm_clk``    ``clk``      ``test_mode``
SPI slave         ``spi_sclk``   ``clk``      ``test_mode``
================= ============== ============ ===============

``test_mode`` is static in every mode, so the mux never switches while a clock runs. The core clock has no mux. The scan
chains pass from one clock tree to another through a lockup latch (``sg13g2_dllrq_1``), because the muxed trees are
balanced separately from the core tree.

Resets
------

``rst_n`` is asserted asynchronously and released through a two-stage reset synchroniser (``ec_reset_sync``) in each
domain that has a free-running clock. In test mode every synchroniser passes ``rst_n`` straight through, so that the
tester controls the reset.

========================== ==================================== =================================================
domain                     reset source                         release
========================== ==================================== =================================================
core                       ``rst_n``                            ``ec_reset_sync`` on ``clk``, two cycles
TDM serial side            ``rst_n`` or ``CONTROL`` bit 0       ``ec_reset_sync`` on ``tdm_clk`` inside
                                                                ``ec_tdm_port``, two cycles
SPI bit counter and shift  ``spi_cs_n`` high, except in test    at the first ``spi_sclk`` edge of a transfer
                           mode
SPI handshake toggles      core reset                           with the core reset
core datapath              ``CONTROL`` bit 1                    held while the bit is set
========================== ==================================== =================================================

``rst_n`` must be low for at least 500 ns with ``clk`` and ``tdm_clk`` running. This covers two ``tdm_clk`` periods for
the TDM synchroniser (244 ns) with margin, and many more cycles than the core pipelines need. The SPI side has no
synchroniser, because ``spi_sclk`` stops between transfers and could never release it. Its bit counter and shift register
are therefore cleared by ``spi_cs_n`` high, and the toggles that it shares with the core are reset from the core side.
``CONTROL`` bit 0 drives the TDM domain's asynchronous reset straight from a core register output, which must not be
moved behind logic, to avoid glitches on the reset.

Clock gates
-----------

A trunk gate (``u_trunk_gate``, an ``ec_clock_gate`` on ``sg13g2_slgcp_1``) follows the ``clk`` pad, ahead of the whole
core tree, and gives ``core_clk``. Only a small always-on group runs on the ungated ``clk``:

=========================================================== ====== ===============================================
flip-flops                                                  count  reason
=========================================================== ====== ===============================================
core and datapath reset synchronisers                       4      release the resets with the trunk closed
``ec_sync`` of the TDM frame toggle (``u_frame_sync``)      2      sees a handed-over frame with the trunk closed
``ec_sync`` of the SPI request toggle (``u_request_sync``)  2      sees an SPI access with the trunk closed
trunk enable and its hang-over count                        3      the trunk gate's own enable
=========================================================== ====== ===============================================

Every other core flip-flop, and every group gate below, sits behind the trunk gate. The frame detector, the SPI
acknowledge and the sequencer's frame state run on ``core_clk``. An event that arrives while the trunk is closed is held
as a difference between an ungated synchroniser and the gated register that has seen it (``frame_toggle_seen``,
``acknowledge``), so it stays pending until the trunk opens.

The trunk enable is a flip-flop on ``clk``, set in each cycle in which one of these is true:

============================================================ ========================================================
term                                                         reason
============================================================ ========================================================
frame toggle moved but not yet seen, or detector not settled a frame start, and the three settle cycles after a core
and no TDM soft reset held                                   or TDM reset
SPI request pending (synchronised toggle differs from        register write, read value load, ``BIST_START``,
``acknowledge``)                                             ``IRQ_STATUS`` clear
sequencer busy: a frame taken or in processing, a frame      the sweep, the turns, the wait for the units to go idle,
pending behind it, or ``bist_go``                            and the one-cycle start of the BIST engine
BIST running, or its done pulse                              the march, and the done pulse that makes every channel
                                                             fresh and sets ``IRQ_STATUS`` bit 0
canceller or suppressor not idle                             drain, divide and write-back after the last turn
============================================================ ========================================================

A term that becomes true in cycle t opens the trunk for the edge at the end of cycle t + 1, so every term is raised
one cycle ahead of the first edge that it needs. The sequencer's ``busy`` therefore includes the frame take, and
``frame_start`` itself is a gated register. A pulse registered in a gated unit (``bist_request``, ``bist_go``, ``irq``)
falls within the edges that its cause keeps open. After the last cycle with a term set, a hang-over keeps the trunk
open for three more cycles as a margin for activity in a unit that its idle signal does not show. An SPI write takes
effect within five core cycles of the 24th ``spi_sclk`` edge with the trunk closed, one more than with it open.

Every reset is asynchronous and needs no clock edge. The enable flip-flop resets to 1, so the trunk runs during
``rst_n`` and for the hang-over after its release. A held soft reset leaves the trunk closed: ``CONTROL`` bit 1 raises no
term, and while ``CONTROL`` bit 0 is set the detector's settle term is masked, because the detector is held unsettled
until the bit is cleared. The write that clears either bit keeps the trunk open for its own edges, and the detector then
counts its settle cycles under its own term.

For the clock tree, the trunk gate's output is a clock root. The always-on flip-flops hang on the pad's net ahead of
the gate and are clocked about 1.2 ns before the gated registers (see Clock trees). The enable is a flip-flop that
drives the gate directly, placed beside it. The output registers of ``irq`` and ``bist_fail`` sit behind the trunk
gate, so its delay lies in their 12 ns clock-to-out budget.

Below the trunk, every register group is behind an ``ec_clock_gate`` whose enable is high only while the group works.
Each SRAM wrapper has its own gate in front of the macro's clock pins, open in the cycles in which the macro is accessed
(its functional or BIST memory enable), so a macro sees no edge in a cycle without an access. The test enable of every
gate is ``test_mode``, so every gate is open in scan.

============================================= ================================================= =================
register group                                gate open while                                   clocked in idle
============================================= ================================================= =================
the whole core tree (trunk gate)              a frame, an SPI access, BIST, reset, hang-over    39 cycles a frame
SRAM macros, one gate each                    the macro is accessed                             no
tap lanes and their accumulators              a turn or its drain runs                          no
bank capture, address and write registers     the bank is read or written                       no
history aligner                               a pass runs                                       no
error, step and power (groups of eight)       a turn of a channel in the group, or its divide   no
suppressor datapath                           a block or a sample step runs                     no
level controller                              a sample step runs                                no
core half of the Sout and Rout buffers        the sweep or a Sout write                         32 cycles a frame
TDM frame buffers (``tdm_clk``), eight         a code of a channel in the group is written       one cycle a slot
channels and one bank a gate
register file                                 an SPI write is applied                           no
BIST engine                                   a run                                             no
sequencer turn state                          the frame's processing                            32 cycles a frame
============================================= ================================================= =================

Clock trees
-----------

The trees are built by the flow's own script (``flow/clock_tree.tcl``) on the legalised placement. The loads of every
clock net are split by recursive bisection into groups of at most eight, the kit's fanout limit, and each group gets
one buffer at its centre, the smallest of ``sg13g2_buf_2``, ``_4``, ``_8`` and ``_16`` that drives its estimated load
(35, 70, 140 and 280 fF). The buffers form the next level, until the net's driver can take what is left. Loads on
either side of the central macro band are split apart first, so that no branch crosses the band more than once.

Behind the trunk gate, and behind the test clock muxes of the interface clocks, every branch reaches its driver
through the same number of cells. A net's lowest level is buffered until it meets the next, and a group gate counts as
an item one level higher than its own subtree, so a gate over a large group meets the trunk nearer the root. Every
``clk`` register behind the trunk gate therefore passes exactly one group gate or none, and the same number of
cells. No cell in a tree is a delay cell. A clock gate (``sg13g2_slgcp_1``) drives at most 25 fF, so a gate whose
branch is longer drives one buffer beside it. Each gate and test mux is moved to the centre of the cells that it
drives.

Two groups are clocked ahead of the registers on purpose:

====================================== ============== =============================================================
group                                  ahead by       reason
====================================== ============== =============================================================
SRAM clock pins                        about 0.4 ns   a macro's gate meets the trunk two levels higher than its
                                                      subtree needs, because the read path from the macro's
                                                      clock-to-output is its tightest path
registers ahead of the trunk gate      about 1.2 ns   they run with the trunk closed, so they cannot share the gated
(15: reset and request synchronisers,                 tree, and a delay to match it would switch in every idle cycle.
trunk enable, hang-over count, scan                   Hold repair pads their paths into the gated registers.
output stages)
====================================== ============== =============================================================

Clock nets are routed on Metal4 and Metal5 and estimated there, because Metal5 has about half the capacitance per um
of the lower layers and the long branches keep off the crowded Metal2 and Metal3. ``scripts/clock_report.tcl``
(``make clock-report`` on a flow database, or on a sign-off run with ``CLOCK_REPORT_SIGNOFF``) gives each clock's sink
arrival by group, the delay of every stage from the pad through the gates to each tree level, and the trees' power
from the power check.

Idle power
----------

With every channel disabled and frames running, standard-cell power must stay within 15% of the sustained full-load
figure. The full-load figure is estimated at 20 to 25 mW, so the idle budget is 3.0 to 3.75 mW. At about 3 uW for each
flip-flop clocked at 104 MHz, clock share included, the budget allows about 1,000 flip-flops clocked in every cycle.

In idle a frame consists of the 32-cycle sweep. The TDM buffers are gated by groups of eight channels, so each received
code clocks 128 flip-flops, about 8,192 flip-flop clocks a frame or less than one flip-flop clocked at 104 MHz.

Before the trunk gate, the flip-flops were a small part of the idle figure. On run 12's final netlist the idle-power
script gave 3.59 mW idle against 17.38 mW at full load (20.6%), and the split by cell group showed that the core clock
network ahead of the group gates took almost all of it:

======================================================= ======= ============ ============
group                                                   cells   idle (uW)    full (uW)
======================================================= ======= ============ ============
``clk`` trunk, leaf and register-tree buffers           58      1,758        1,758
latency delay cells on ``clk``, with their drivers      241     1,398        1,398
clock gates on ``clk``                                  47      75           110
``clk`` tree behind the gates                           2,241   11           7,940
``tdm_clk`` tree                                        363     107          107
flip-flops, every clock                                 8,338   172          4,980
hold buffers                                            1,404   1            48
other logic                                             63,000  65           1,040
======================================================= ======= ============ ============

Of the delay cells, 109 sat ahead of gate clock inputs (0.56 mW), 67 ahead of the SRAM clock pins (0.35 mW) and 40 ahead
of the ungated flip-flops (0.21 mW). The trunk gate then put the trunk, these delay cells and the group gates' clock
inputs behind one enable, and release 1.1's trees hold no delay cell. In simulations of the idle bench case (eight frames), on the RTL and on the synthesized
netlist alike, the trunk is open for 44 of the 13,000 cycles of each frame (0.34%):

======================================================================= ========
trunk open for                                                          cycles
======================================================================= ========
frame toggle seen                                                       2
sequencer: frame take, 32-cycle sweep, one cycle of close               34
hang-over after the frame                                               3
the SPI register access that the idle bench makes in each frame         5
======================================================================= ========

Only the always-on group, the trunk gate and the tree from the pad to them stay clocked in every cycle.

Clock-domain crossings
----------------------

============================ ======================== =========================================================
crossing                     signals                  scheme
============================ ======================== =========================================================
TDM to core, frame           frame toggle             ``ec_sync`` on ``clk`` and an edge detector give
                                                      ``frame_start``. After a reset of either side the detector
                                                      loads the toggle without a start.
TDM to core, data            Rin and Sin held buffer  double buffer swapped at the frame pulse, read by the core
                                                      while the toggle says it is held (until the next pulse)
core to TDM, data            Sout and Rout core half  written by the core during the frame, taken by the TDM side
                                                      at the next frame pulse, held since the last write
SPI to core, access          request toggle, held     the SPI side holds address and data in a register that
                             address and data         ``spi_cs_n`` does not clear, then toggles the request.
                                                      ``ec_sync`` on ``clk``. A write takes effect within eight
                                                      core cycles of the 24th ``spi_sclk`` edge.
core to SPI, read data       held read value          the core holds the read value from the access until the
                                                      next read, and the dummy byte gives the SPI side 400 ns at
                                                      20 MHz before it loads the value. No signal returns to
                                                      the SPI side, which relies on that time alone.
core to TDM, configuration   ``slot_map``, ``law``    static. They may be changed only while ``CONTROL`` bit 0
                                                      holds the TDM port in reset.
core to TDM, reset           ``CONTROL`` bit 0        asynchronous assertion, release through ``ec_reset_sync``
                                                      on ``tdm_clk``
============================ ======================== =========================================================

The core must finish reading the Rin and Sin buffer and writing the Sout and Rout half before the next frame pulse, which
is what the frame cycle budget guarantees. A frame that runs over sets ``FRAME_OVERRUN``, and its late codes are not
guaranteed.
