Musselshell-EC design review
============================

The table keeps the faults found in the plan before design work, each with the concrete case that fails, the fix taken
into the specification and the test or run that covers it. Findings R1 to R12 come from the first review of the plan, S1
to S6 from a second one, and T1 to T4 from the review of the trunk clock gate and the SRAM clock gates, which followed
the idle-power figure of run 17 (19.0% of full load). T5 to T7 come from the review of the changes to the tree buffers
and to the SRAM clock branches that followed run 21 (macro read paths at 0.300 ns, utilization 64.7%). U1 to U5 come
from the review of the clock trees of release 1.1, which replace the delay-cell balance of T1, T2, T5 and T6 by the
construction in the clocking document. G1 to G4 come from the review of six narrower clock gates that the gate activity
measurement proposed, which are not yet built. H1 to H6 come from the review of the overrun handover fix of release
1.2, made before the fix was built, and H7 to H9 from the review of its spare cells. L1 to L10 come from the review of the metal-only patch of release 1.3
(mu-law compression), made by a reviewer given only the patch plan and the specification, after the trial patch of
run 34 on release 1.2's final database and before the release build. A test or run that does not exist yet is marked
as planned.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The pass needs 513 codes but the history holds 512. The new code overwrote x(n-512) before it was read, so tap
       511 was updated with an uncorrelated code and drifted.
     - serious
     - x(n) is taken from the turn's Rin code, and the new code is written in the drain after the pass has read the old
       one. Each lane multiplies with the first code of its pair and updates with the second.
     - ``tests/long`` (600 frames, echo taps 503 to 511 on channel 8, compared with the model), and the canceller's unit
       test (taps 500 to 511 updated 8,467 times)
   * - R2
     - The adapt decision switched once per turn, so words in flight at a turn boundary were written under the next
       channel's decision.
     - serious
     - Every write-back word carries its own adapt bit, fresh bit and step, and ``B_WEN`` is taken from the word.
     - ``tests/long`` (channel 7 holds adaptation while channel 8 adapts), the canceller's unit test (channels 3 and 4
       in opposite patterns), and the write-back assertion in ``ec_canceller``, seen to fire on a late decision
   * - R3
     - An 80 um bridge gave about 199 usable tracks for about 330 crossing signals, so global routing would overflow.
     - serious
     - Banks 2 and 3 muxed in channel N, their addresses from a copy of the turn counter, one BIST generator for each
       channel. A 100 um bridge still overflowed (run 07: 6,092), so the bridge is 160 um wide.
     - bridge track budget in the floorplan document, global routes of runs 07 and 08 (run 08: no overflow in the
       bridge)
   * - R4
     - About 1,800 flip-flops stayed clocked in idle, giving an idle ratio of 30 to 40% against a limit of 15%.
     - serious
     - Every register group is behind a clock gate that opens only while it works, per-channel state by group of eight
       channels, TDM buffers by slot group.
     - ``scripts/idle_flops.py`` at first synthesis (112 of 8,353 flip-flops on ungated clocks), and
       ``scripts/idle_power.sh`` on the ``+test=idle`` and ``+test=workload`` activity of the final netlist (run 17:
       19.0%, above the limit, with most of the idle power in the clock network ahead of the gates)
   * - R5
     - A BIST start in the middle of a turn switched ``BIST_EN`` while the macros were accessed, and live channels then
       used march patterns as state.
     - serious
     - A start is taken only at a frame boundary, no turns are given in the BIST frame, Sout carries Sin, all enables
       are held at 0 for two cycles around each ``BIST_EN`` edge, and every channel is fresh afterwards.
     - ``+test=bist`` (start under full load, Sout = Sin in the BIST frame, fresh channels after, result over SPI and on
       ``bist_fail``) and ``tests/bist_fault`` for the fail path
   * - R6
     - No channel state was initialised, so random SRAM contents after power-up reached Sout, and a re-enabled channel
       reused the last call's echo estimate.
     - serious
     - A fresh flag per channel. The fresh turn writes zero coefficients and silence history, and the suppressor
       starts from initial state.
     - ``tests/long`` (channel 21 re-enabled with another signal), and sign-off ``gatesim`` (every bench run on the
       synthesised and final netlists from three random starts and from all ones, memories included, run 17: 18 of 18
       items)
   * - R7
     - The SPI reset synchroniser ran on ``spi_sclk``, which stops between transfers, so the first transfer after reset
       lost two bits.
     - serious
     - Bit counter and shift register cleared while ``spi_cs_n`` is high (except in test mode), handshake toggles reset
       from the core, earliest first transfer stated.
     - ``+test=spi`` and ``+test=resets``, an access 100 ns after ``rst_n`` and after a transfer cut short
   * - R8
     - A read at 20 MHz put out its first data bit 25 ns after the address, long before the handshake returned, so every
       read was stale.
     - serious
     - A dummy byte between address and data gives the core 400 ns.
     - ``+test=spi``, reads at 20 MHz of a register written just before
   * - R9
     - A soft reset of either side of the frame toggle made a false frame start in mid-frame.
     - minor
     - The frame detector loads the toggle without a start after a reset, and a TDM reset masks starts until the next
       frame pulse.
     - ``+test=resets`` and ``+test=soft_resets`` in mid-traffic, and ``+test=reset_cycles`` (TDM port reset in each
       core cycle of a frame handover, with no frame overrun after it)
   * - R10
     - At silence the step divided by a power of zero, and the next small sample saturated tap 0.
     - minor
     - Step of mu e / (P + delta), and adaptation held off below ``POWER_FLOOR``.
     - ``tests/long``, silence followed by a small tone on channel 20
   * - R11
     - A disabled channel's Sout was never written, so it sent its last two codes in turn as a 4 kHz tone.
     - minor
     - The sweep writes Sin to Sout for every disabled channel in every frame.
     - ``+test=idle`` checks Sout = Sin
   * - R12
     - The suppressor's per-band divisions were not in the cycle budget and could not share the canceller's divider.
     - minor
     - The suppressor has its own divider, and blocks are staggered by channel.
     - ``+test=workload`` at full load, ``bench_frame_cycles`` 9,898
   * - S1
     - A fresh channel whose adaptation is held off (power floor or gain word) never wrote its zero coefficients.
     - serious
     - ``B_WEN`` is adapt or fresh, and neither the power floor nor the gain word blocks the writes of a fresh turn.
     - the canceller's unit test (fresh turns below the power floor), and sign-off ``gatesim`` (every bench run on the
       synthesised and final netlists from three random starts and from all ones, memories included, run 17: 18 of 18
       items)
   * - S2
     - The fresh flag could clear before the suppressor's state was initialised, so the next frame read random words.
     - serious
     - The fresh frame writes initial values over all of the channel's ``ana`` and ``syn`` words.
     - the suppressor's unit test (fresh channels, also with a block in the fresh frame), and sign-off ``gatesim``
       (every bench run on the synthesised and final netlists from three random starts and from all ones, memories
       included, run 17: 18 of 18 items)
   * - S3
     - An echo path change looks like double talk to the gains and could stop adaptation for good.
     - serious
     - The coupling factor is updated only while the channel adapts, and the hold-off and recovery counters allow
       adaptation again after ``HOLDOFF`` frames of apparent double talk with an active reference.
     - ``tests/long``, an echo path change on channel 8 in frame 350 with recovery from frame 391
   * - S4
     - Scan capture (``test_mode`` 1, ``scan_en`` 0) makes the three domains synchronous but lies in no timing mode.
     - serious
     - A capture mode in the constraints and in sign-off.
     - ``constraints/musselshell_capture.sdc`` and the ``capture`` mode of sign-off. On run 12's routed database setup
       passes in capture at every corner, and hold misses by 0.28 ns into the SRAM data inputs, as in the other modes
   * - S5
     - After a TDM port reset the first frame start handed over codes that were never received.
     - minor
     - The second frame pulse after the reset hands over the first whole frame.
     - ``+test=soft_resets``, TDM port reset in mid-traffic
   * - S6
     - Sout, Rout and MISO drove shared lines at all times and would contend with other devices.
     - serious
     - Three-state pads, driven only in mapped slots and while ``spi_cs_n`` is low.
     - every bench run checks high impedance outside mapped slots, and ``+test=spi`` checks MISO while ``spi_cs_n`` is
       high
   * - T1
     - Under the trunk gate, the latency balance found the gate ahead of every leaf, so the registers straight under it
       formed no group of their own, and their delay cells would have gone ahead of the trunk gate and moved all
       8,300 sinks (about 3.6 ns of skew).
     - serious
     - The trunk gate's output counts as a clock root in ``flow/clock_balance.tcl``: no delay goes ahead of it, and the
       registers under it are balanced as ungated leaves.
     - run 20's clock tree stage, the first on the gated RTL: in its signed-off database the trunk gate is fed from
       a plain tree buffer (``clock_leaf_23``) with no delay cell ahead of it
   * - T2
     - Leaving the always-on flip-flops unbalanced, as first proposed, moved the lost latency onto the wake path and
       onto the hold of ``request_sync`` and ``frame_toggle_sync`` into gated registers (about -3 ns).
     - serious
     - The always-on flip-flops are balanced to the gated registers' latency, as every ungated leaf is.
     - run 20, sign-off ``slack`` (partial run): every hold item passes but the two SRAM data pins of the ana macro
       at fast (-0.012 ns), so the synchronisers into gated registers meet hold
   * - T3
     - ``irq`` and ``bist_fail`` carry the trunk gate's delay in their 12 ns clock-to-out budget (0.150 ns of slack on
       ``bist_fail`` before the change).
     - minor
     - None in the RTL: the budget is judged at sign-off.
     - run 20, sign-off ``slack`` (partial run): output setup passes in func and bist, worst 1.061 ns at slow on
       ``bist_fail``
   * - T4
     - A held soft reset kept the trunk open in every cycle (``settle`` cleared at every edge, and the datapath reset
       term).
     - minor
     - The settle term is masked while ``CONTROL`` bit 0 is set, and the datapath reset no longer wakes the trunk.
     - ``+test=spi`` (gated edges 98,349 before the fix, 4,498 after) and ``+test=resets``
   * - T5
     - With each SRAM behind its own gate, the latency balance took a group for a macro's only when its head was a
       macro pin. Every SRAM group is headed by its gate, so the 0.6 ns macro advance reached no macro, and run 21's
       coef_b1_hi was clocked 0.77 ns after its capture registers (read path 0.300 ns at sign-off).
     - serious
     - A group is a macro's when any of its sinks is a macro pin (``flow/clock_balance.tcl``).
     - run 23: the ECO found every coefficient macro's read at 1.07 to 2.0 ns before moving any clock, and the
       macro-path check passed on its final database (worst 0.717 ns, a write into ``hist1``)
   * - T6
     - Centring each macro's clock between its write and read slack at the tree stage, as first proposed, would rely on
       placement estimates that put hist1's worst write (``A_BIST_DIN[4]``, from the BIST data register through a
       chain of 20 fanout buffers) at 2.573 ns against 0.809 ns at sign-off. hist1, ana and syn would have been
       clocked one delay cell early, and their write paths would have come under 0.5 ns.
     - serious
     - The ECO moves each SRAM's clock by whole delay cells behind or ahead of its gate on extracted parasitics, where
       its figures agree with sign-off's (coef_b1_hi read 0.293 ns against 0.300 ns on run 21's routed database).
     - the ECO's own lines on run 21's routed database (eight coefficient macros and hist0 clocked one or two cells
       earlier, the other three unchanged); run 23's ECO moved six coefficient macros' clocks one cell earlier and kept
       the four 1P macros' and its macro-path check passed
   * - T7
     - The tree builder used the root buffer, ``sg13g2_buf_16``, for every level of every tree: 1,983 of them in run
       21, 89,900 um2 or 4.6 points of the free core. Leaves of ``sg13g2_buf_4`` and levels of ``sg13g2_buf_8``
       could lengthen the latest group and with it the port budgets.
     - minor
     - Root and levels ``sg13g2_buf_8``, leaves ``sg13g2_buf_4``. On a rerun of run 21's placement the tree stage
       gave the latest ``clk`` group at 5.69 ns against 5.60 ns, and 51,800 um2 of clock buffers against 100,800 um2.
     - the tree stage on a rerun of run 21's synthesis and placement; run 23: utilization 62.1% (clock buffers 2.57
       points against 5.10), port skew and output timing pass in every mode
   * - U1
     - The four scan output stages hung on the early branch of the clk pad's net, 1.21 ns before the mean of the clk
       sinks at slow in func (port skew limit 0.5 ns) and 1.259 ns in shift and capture (limit 1.2 ns), as in runs 19
       and 20.
     - serious
     - ``flow/scan_stitch.tcl`` clocks the stages from the trunk gate's output, which ``test_mode`` holds open in
       shift. On the tree stage the worst port registers are then ``irq`` in func (0.115 ns off) and
       ``u_spi_regs.shift[0]`` in shift and capture (0.631 ns off).
     - sign-off ``clocks`` port-skew items in every mode (run 28)
   * - U2
     - The four ``coef_b*_hi`` gates stand about 220 um from their macros, so the tree put a drive buffer beside each
       gate before it looked for a macro pin on the gate's net, found none and gave no advance, as in T5.
       ``coef_b3_hi`` was clocked 0.027 ns after its earliest capture register, and ``coef_b1_hi`` read with 0.608 ns.
     - serious
     - ``flow/clock_tree.tcl`` decides that a gate clocks an SRAM from its net's loads before the net is buffered. On
       the tree stage every SRAM clock pin then arrives between 2.248 and 2.370 ns against registers from 2.532 ns.
     - the clock report's macro group at the tree stage; ``flow/macro_slack.tcl`` at sign-off (run 28)
   * - U3
     - The split at the macro band gave each side one group whatever its size, so 14 clock buffers drove 9 or 10 loads
       against the kit's fanout limit of 8.
     - serious
     - Each side of the band gets at least one group for each eight items, and a group of more than eight stops the
       script.
     - the script's own stop; sign-off ``electrical`` (run 28)
   * - U4
     - Six clock pins reached 150 ps to 172 ps of slew at typical, over sign-off's 150 ps, behind buffers driving 570
       to 713 um of wire. The builder bounds only the estimated capacitance, and a clock gate at its 35 fF limit gives
       152 ps alone.
     - serious
     - A clock gate drives at most 25 fF. A limit on net length (450 and 800 um were tried at the tree stage) deepened
       the trees to 18 to 26 cells and spread the registers over 0.79 to 1.82 ns, so it was not taken, and the
       wire's resistance is still not bounded.
     - sign-off ``clocks`` slew at typical (run 28)
   * - U5
     - Tree buffers with a single load within 50 um of it serve only as delay: 15 on the tree stage of ``d206108``,
       among them a chain of three ``sg13g2_buf_2`` within 12 um in the TDM tree. The clock report counted only delay
       cells.
     - minor
     - The clock report counts them against the target of no delay-only cell. Carrying a single item up one cell short
       left 7 of them but spread the registers to 0.525 ns, so it was not taken. Open.
     - clock report at the tree stage and on the sign-off run (run 28)
   * - G1
     - The read landing registers share one enable, ``syn_tag_d2 != TAG_NONE``, which is the union of three load
       conditions. With ``land_a`` loaded on every edge of the shared gate, the level word read at step 1 of S_LEVEL
       overwrites the sample before step 4 reads it, and ``+test=workload`` gives 290 Sout mismatches.
     - minor
     - Every moved register keeps its own load condition, and the gate only removes edges.
     - ``+test=workload`` and the suppressor unit bench (planned with the change)
   * - G2
     - The mutant check stands at 26 of 30 against 85%. A mutant that widens a new gate's enable, or ties its test
       enable low, changes no pin in any bench run, and the change adds 15 such gates.
     - medium
     - An assertion beside each new gate that its clock has no edge outside its load condition while ``test_mode`` is
       0. The test-enable mutants are listed with survivor 17.
     - sign-off ``mutants`` on the changed RTL (planned)
   * - G3
     - The proposal's hazards named registers that no proposed gate moves, and gave none for the band words and the
       read landing.
     - minor
     - The proposal's text is corrected before the change is built.
     - none (text)
   * - G4
     - The proposal called ``lane_step`` entry 1, gave the bridge as 100 um (160 um) and named a tree builder that the
       flow no longer runs.
     - minor
     - The text is corrected.
     - none (text)
   * - H1
     - The waiting frame A is taken in the cycle in which frame B is handed over, so ``frame_start`` of B comes in the
       first sweep cycle. The sweep and the turns read B from the moved read bank, A is skipped, and B's
       ``frame_start`` sets ``pending_frame`` again, so every channel's state sees B twice.
     - serious
     - ``frame_start`` sets ``pending_frame`` only when no turn remains to be started. B is then read once, by the
       turns of the frame taken with it. A is dropped, since reception overwrites its bank from then on.
     - ``tests/overrun`` (fails on release 1.1's RTL and final netlist), the sequencer unit bench's directed case
   * - H2
     - An overrun that lasts several frames, as with a slow core clock in bring-up. In release 1.1 every handover
       during the turns made the remaining turns read the new frame, which was then taken again from
       ``pending_frame``, so each channel after the handover saw that frame twice.
     - serious
     - The rule of H1. A frame handed over during the turns is read only by the turns that remain, and the core takes
       the next frame at the following ``frame_start``. Frames are dropped, and every frame goes out as silence as
       before.
     - ``tests/overrun``, and ``+test=overrun`` of the bench (silence, ``FRAME_OVERRUN`` and its interrupt)
   * - H3
     - A frame with no turn (a BIST frame, or no channel enabled) has nothing that reads the bank after the sweep.
       A ``frame_start`` in its sweep is kept, so the same bank is taken again after it, and its Sout and Rout copies
       are made a second time.
     - minor
     - None needed: the first pass gave no channel a turn, so each channel's state still sees the frame at most once,
       and ``frame_count`` advances as for any frame without turns.
     - reasoning only
   * - H4
     - A BIST request waits for a take. With a ``frame_start`` dropped during the turns, the BIST frame is the next
       frame taken, one frame later than without the overrun.
     - minor
     - The specification says so. The enables around ``BIST_EN`` and the end of the run are unchanged (R5).
     - ``+test=bist`` of the bench, the sequencer unit bench's BIST cases
   * - H5
     - The core datapath reset in the middle of an overrun clears ``pending_frame`` and ``remaining``, and the TDM
       port's detector ignores a handover for three cycles after the reset.
     - minor
     - No change. A frame handed over while the reset is set is not processed, as specified.
     - ``+test=soft_resets`` of the bench, the sequencer unit bench's core reset case
   * - H6
     - ``FRAME_OVERRUN`` is also set for a dropped frame, and software cannot tell a dropped frame from a late one.
     - minor
     - None: the flag reports that processing did not keep up, which both cases mean.
     - ``+test=overrun`` of the bench
   * - H7
     - A spare flip-flop left on a clock net, or with a free data input, would join a tree or a chain, and a spare whose
       outputs drive anything would be logic without a test.
     - serious
     - Every input of a spare is tied low in its own cluster, the outputs are open, and the flip-flop is held in reset.
       The spare report fails on a used output, a clocked spare flip-flop or a missing dont_touch, and the scan chain
       check counts a connected spare flip-flop as a flip-flop without scan.
     - ``tests/spares/selftest.sh`` and ``tests/scan_shift/selftest.sh`` (bad cases), the spare report and scan chain
       check on the final database
   * - H8
     - OpenROAD refuses to connect or disconnect a pin of a dont_touch cell (ODB-0370), and the patch's routing makes a
       net without a guide again by reconnecting its pins.
     - minor
     - The spares are placed once the changed nets are marked, just before incremental global routing ends. A later fix
       clears a spare's dont_touch before it connects it.
     - the patch stage of the release 1.2 run
   * - H9
     - Each bridge segment holds one cluster, so once it is used the farthest logic cell stands 576 um from a complete
       cluster, against the 300 um of the plan.
     - minor
     - None: the spare report then fails, and a fix in the bridge takes its cells from the channel clusters at the
       longer reach of a ``sg13g2_buf_4``.
     - the spare report (planned for a later fix)
   * - L1
     - The patch adds loads to the compressor path: the sign, ``s[0]`` and ``s[1]`` feed two spare gates about 35 um
       away, the sign's buffered copies gain a load each, and each reused one's complement net gains a pin. The path
       from ``u_suppressor.out_sample`` through the bridge to ``u_dt_seq.sout_code`` held +0.164 ns at slow in release
       1.2 (flow extraction), and a loss of 0.15 to 0.3 ns was estimated.
     - serious
     - The moved pins take the one's complement nets, which skip the borrow chain that formed the old worst path. The
       spares take the inverted sign and the inverted ``s[0]``, so that no driver passes the fanout of 8. The patched
       database is timed before the release build, and no cell may be added to repair it.
     - run 34: compressor paths +0.164 ns before and +0.584 ns after at slow, design worst +0.055 ns unchanged; the
       sign-off figures of the release run
   * - L2
     - The borrow chain still reaches the pins that the patch leaves in place (for example A1 of the bit 9 gate, whose
       output no longer depends on it), and static timing still times it.
     - minor
     - None: the figures of L1 include these paths, and no timing exception is added for them.
     - run 34 (the compressor path report)
   * - L3
     - Each reused gate has two inputs on one net (A2 and B1 of an ``a21oi``, ``o21ai`` or ``a21o``, both inputs of
       the bit 13 ``nand2``). When both switch together the series transistors switch at once, which is slower than
       the library's single-input arc.
     - minor
     - None in the layout. The compressor paths keep about 0.58 ns of slack at slow, well above such an effect.
     - not run (no circuit simulation of the tied inputs was made)
   * - L4
     - A rerouted net could break the antenna rule, and no diode may be added in a metal-only change.
     - moderate
     - The changed nets are local (the spare cluster stands 35 um from the gates). The patch stage stops on any
       antenna violation instead of repairing it.
     - run 34 (``check_antennas``: 0 nets, 0 pins), sign-off ``antenna`` on the release run
   * - L5
     - A rerouted net that used Metal5 in release 1.2, or a new route on Metal5, would change a mask that the release
       keeps.
     - moderate
     - The incremental global route gives Metal5 no capacity (adjustment 0.99), so the changed nets are guided on
       Metal2 to Metal4. The router's own layer range cannot be lowered, since it refuses the kept guides on Metal5
       (DRT-0155).
     - sign-off ``frozen`` with the layers Metal5, Via4 and the top metals and vias
   * - L6
     - Gates that lose their last load, inputs left floating, and constant outputs. Taking the old bit 13 gate's
       output as a constant 1 would leave a gate with a constant output.
     - moderate
     - Three gates lose their last load (the bit 11 and bit 12 borrow gates and the bit 13 gate). They stay in place
       with every input driven and their outputs open, as a spare's are. The limit flag gate takes its other input on
       both pins, so no output is constant. Every moved pin lands on a driven net.
     - sign-off ``structure`` and ``equiv`` on the release run, run 34's patch log
   * - L7
     - The borrow chain now reaches only pins that no longer change an output, so its stuck-at faults cannot be
       detected by any scan pattern, and it still switches.
     - minor
     - None: the gates cost no function, and their switching is in the power figure.
     - the power figure of the release run; fault coverage was not measured
   * - L8
     - The spares and their tie nets are dont_touch, and a used spare or a tie net that lost loads must be told from a
       damaged cluster.
     - moderate
     - The patch lifts dont_touch on the used cluster for the edit and sets it again once the nets are routed. The
       spare report counts a spare with every input driven off its tie cells and a loaded output as used, and any
       cell between free and used as a fault.
     - ``tests/spares/selftest.sh`` (a used spare, a used output on a tied spare), the spare report on the final
       database
   * - L9
     - A second metal-only fix needs cells within reach. Cluster na03 is no longer complete, so the logic cells that
       relied on it measure to the next cluster.
     - moderate
     - None in this patch. The farthest logic cell from a complete cluster rises from 258.55 um to 298.82 um, within
       the 300 um bound. Cluster na03 keeps 16 of its 18 spares, and 41 complete clusters remain.
     - the spare report on run 34's patched database and on the release run
   * - L10
     - The plan's statement of the encoder ("sign bit set and the 8-bit code inverted") would flip bit 7 on every
       input, the bit 7 gate relies on its A2 input being 1 whenever the one's complement bit is 1, and the nand4 that
       used bit 1 of the biased magnitude needs the reasoning for both signs.
     - moderate
     - The specification states the rule with the sign bit set for non-negative values and only the seven low bits
       inverted. A2 of the bit 7 gate is ``nand2(o[7], ~n[7])``, which is 1 whenever ``n[7]`` is 1. Pins B and C of the
       nand4 give ``(s[0] ^ s[1]) & ~c2``, which is ``s[0] ^ s[1]`` for either sign.
     - the compression test on the RTL and on the netlist written from the final database (all 65,536 inputs in both
       laws, with the kit's cell models), sign-off ``equiv``; no simulation with back-annotated delays was run
