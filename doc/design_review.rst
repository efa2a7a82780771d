Klondike-DWP design review
==========================

The architecture plan was reviewed before any design work, against the requirements and the plan
alone. Each row is a fault shown with a concrete failing case, and the plan was changed as the fix
column says. Rows R1 to R12 come from the first review and rows S1 to S5 from a second review of
the changed plan. Rows G1 to G9 come from the review of the stage-level clock gating plan of
release 1.3, which changed the clocking after RTL freeze. G5 and G6 name cases that the
specification already settles, so they have no severity. Rows E1 to E6 come from the review of
release 1.4's ECO plan (the specification, section Engineering change orders) against the
requirements and the interface's new rule for CFG_IGNORED; E6 collects the cases that the plan
already handled. Smaller points were taken into the plan
as well: ``WAYS`` is limited to 2, 4 or 8, planes need not be a multiple of 16 rows, every mode's
clock periods are stated, AXI valid outputs fall at once with ``rst_n``, the cell area is
estimated with scan flops at their real size, and the AXI pins use M4 and M6.

The last column names what covers each row. A channel bench run or top bench run is a ``+test``
run of ``channel_tb`` or ``top_tb``, as the design files list them for the sign-off bench check. A
model case is one of ``make model-cases``, which must fail with the counterexample it names. A
``make`` target is one of the project's own checks, and "signoff" names a check of the sign-off
command. A run record is cited by its title, and a figure names the run that made it. No row is
open. Where the top's whole sign-off covers a row, its result stands in run record "Top whole
sign-off".

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With tiles 32 pixels wide and 16 rows tall, a 16-row strip near unit scale needs source rows
       16j - 1 to 16j + 17, three tile rows, and nothing survives to the next strip (a
       3,840-pixel strip touches 360 tiles, the cache holds 32). That is 0.19 read beats a pixel,
       0.90 beats a cycle for eight channels at 0.6 pixels a cycle, and the channels fall to 0.51
       to 0.58.
     - high
     - Tiles of 64 x 8 (still 512 bytes, eight banks and a 46-bit entry) need about 0.125 beats a
       pixel, 0.6 a cycle. The next block's windows are looked up one block ahead.
     - top bench run ``workload`` and channel bench run ``workload``, which print
       ``FIGURE pixels_per_cycle`` (0.864 on the slowest of eight channels and 0.921 for the
       channel alone, against 0.6); signoff bench at each level, in so-ch-5 for the channel
   * - R2
     - Mesh beats arrive back to back with two SRAM words each, the single-port mesh SRAM writes
       one word a cycle, and the read data has no back-pressure, so words are lost on every strip.
     - high
     - An 8-beat FIFO in front of the mesh buffer, and at most two mesh bursts in flight.
     - channel bench runs ``mesh_burst`` (zero read latency, back-to-back beats) and ``findings``
       (rows of five mesh bursts); assertion ``fifo_overflow`` in the mesh buffer, on in every
       channel bench run
   * - R3
     - The hit latency of 16 cycles was counted to the packer's input. The packer waits for 16
       pixels, so pixel k of a row reaches the port 29 - k cycles after it left the interpolator,
       and a pixel behind a full reorder buffer about 46.
     - medium
     - Hit latency is defined for the pixel that completes a write, with resident tiles, an empty
       reorder buffer and no refill beat on the way, and the budget of 16 cycles holds for it
       (14 planned at the time, 15 with the tag stage's window register).
     - assertion ``hit_latency`` in ``dwp_channel``, on in every channel bench run; channel bench
       run ``hits``, which arranges its condition
   * - R4
     - The register bridge used a toggle handshake. After ``rst_n`` alone following an odd number
       of accesses, the held access runs again, and an access answered ERROR during the reset runs
       after it. After ``hresetn`` alone in mid-access, the next write is answered OKAY and lost.
     - high
     - Four-phase request and acknowledge, each side's reset state synchronized to the other,
       ERROR without a request while the engine is in reset, held address and data not reset, and
       the outcome of an access cut off by ``hresetn`` stated.
     - top bench runs ``reset_engine``, ``reset_ahb`` and ``reset_tap``
   * - R5
     - A BIST start during a frame: refill beats keep arriving while March C- overwrites the mesh,
       bank and reorder buffer SRAMs, lock counts are lowered on the wrong slots and a set later
       deadlocks, or good macros read as failed.
     - high
     - A run starts only with every channel idle and no AXI transfer outstanding, and is refused
       otherwise with a REFUSED bit readable through AHB and TAP. Every run ends with a synchronous
       reset of each channel.
     - top bench runs ``bist`` (requests during frames refused, runs after them, checked frames
       after each run) and ``bist_disabled``; ``make model`` (read protocol model)
   * - R6
     - In BIST the clock gates follow only their functional enables (their test enable is
       ``scan_en``), so an idle or disabled channel's SRAMs get no clock and read as passing
       without being tested.
     - high
     - Every channel-level and stage-level gate enable includes ``bist_mode``, and every one also
       includes "reset active".
     - top bench run ``bist_disabled`` (``test_mode`` over the second background makes all 80
       macros fail, the disabled channels' included); ``make bist-channel``, ``make bist-top``,
       ``make bist-channel-fault`` and ``make bist-top-fault`` on the routed netlists (run
       checks-2)
   * - R7
     - ``hresetn`` through a two-flop synchronizer releases two cycles late, so the first AHB
       transfer after the reset is dropped and answered OKAY.
     - high
     - The internal reset is released directly, in step with ``hresetn`` (its assertion is
       changed again by S3).
     - top bench runs ``reset_ahb`` (a write in the first cycle after ``hresetn``) and
       ``registers``
   * - R8
     - With ``tap_trst_n`` synchronized to TCK, the TAP cannot reach Test-Logic-Reset while TCK is
       stopped, and at power-up its instruction register can decode BIST_CTRL and start a run
       during boot.
     - high
     - The TAP controller and instruction register reset asynchronously on ``tap_trst_n``, as
       non-scan flops off the chains.
     - top bench runs ``tap_boot`` and ``reset_tap``; ``make reset-x-rtl`` and
       ``make reset-x-netlist``, four-state runs with TCK stopped and the TAP held in reset, on
       the RTL and the routed netlists (run checks-2)
   * - R9
     - West of the first hub the spine would carry eight request and write buses and the refill
       bus, about 1,760 wires, against about 1,230 east-west tracks on M4 and M6 in a 45 um spine.
     - high
     - Each hub merges the requests and writes of its four channels round-robin, which leaves
       about 560 wires in the west half.
     - closed by run record "Spine congestion (design review R9)": a 54 um spine and no hub
       regions leave no gcell edge over the adjusted capacity in the global route of run
       top-final-2, whose tightest gcell is at 93%
   * - R10
     - Eight 16.72 x 42 um banks with every pin on one long edge do not fit the far half of the
       core (140 x 62.5 um), and channels under 14 um between macros get no taps.
     - high
     - Two rows of four upright banks, each facing pair around a channel with 14 um of rows,
       crossbar and filter on the spine side, and a larger core.
     - run record "Channel placement" (bank channels with rows); macro check after macro
       placement; ``make channel-floorplan-check`` in CI; signoff placement and macros in
       so-ch-5; ``make layout-targets-channel`` (utilization 52.8%, run checks-2; 52.9% with the
       spare cells of release 1.2, run checks-4)
   * - R11
     - VDD bumps in a 50 um checkerboard are 71 um apart and feed about 12 mA each at 1.25 times
       the workload, and an M8/M9 mesh of stock strength gives an estimated 2.7 to 3.9% drop at the
       top, above its 2.0% share.
     - high
     - The M7 to M9 grid is sized by calculation, about 1.4 ohm at most from a bump to the
       farthest partition pin, and checked by an early IR run on the floorplanned top before RTL
       freeze.
     - calculation in the specification (Power); early IR in run record "Top placement";
       signoff ir at the channel (0.28%, estimate, so-ch-5); signoff ir at the top (1.97%, estimate,
       so-top-2; 1.32% with the release 1.1 grid, so-top-3, run record "Top power grid"); 0.35%
       at the channel and 1.32% at the top with the spare cells of release 1.2 (so-ch-6, so-top-4)
   * - R12
     - A clock trunk of about 400 um on M4 or M5 costs about 240 ps, and with 35 ps for the
       channel gate, 300 ps inside a partition and the 5% derate the insertion delay comes to
       604 ps, over the 590 ps limit.
     - medium
     - The trunk runs on M7 and M6 with a non-default rule, the tree builder is given those
       layers' RC, and the budget is carried with the derate.
     - signoff clocks at each level; ``make flat-timing`` at SS, TT and FF on the routed levels
       (run flat-1: 451.4 to 490.1 ps at SS against 590 ps, skew 38.7 ps)
   * - S1
     - A channel could be started during a BIST run and then reset with reads in flight. Software
       starts channel 3 while a TAP-started run is going, with its SRAMs held by the collars. The
       run's final reset catches the channel with reads outstanding, and the late beats with its
       ARIDs are then counted as rows of new refills.
     - high
     - Channel register accesses are answered ERROR from BIST acceptance until the final channel
       reset has ended, and a BIST start is refused while a channel register access is in progress
       or a START has not yet reached ``busy``.
     - top bench runs ``bist`` and ``bist_disabled`` (a TAP request placed inside an AHB START
       write); ``make model``; model cases ``read_protocol.hclk_bist_check`` and
       ``read_protocol.bist_ignores_access``
   * - S2
     - The TAP's flop that carries a BIST request to the engine had no reset while TCK is stopped,
       so BIST could start by itself at power-up.
     - high
     - That flop resets asynchronously on ``tap_trst_n``, off the scan chains, and a four-state
       simulation with TCK stopped from time zero shows no run and no unknown control output.
     - top bench run ``tap_boot``; ``make reset-x-rtl`` and ``make reset-x-netlist`` (TCK
       stopped from time zero, run checks-2)
   * - S3
     - ``hresetn`` was used as a synchronous reset, but AHB-Lite lets it fall asynchronously. A fall
       close to an ``hclk`` edge resets the slave and the bridge only in part, which can raise a
       spurious bridge request or lose a register write that was never passed on.
     - high
     - The internal ``hclk`` reset is asserted through a two-flop synchronizer and released
       directly.
     - top bench run ``reset_ahb`` (``hresetn`` falling inside a write's wait states, and a
       write in the first cycle after the reset)
   * - S4
     - The plan turned the mesh buffer SRAM by 90 degrees, which ASAP7, a FinFET process, does
       not allow for a macro.
     - high
     - The mesh buffer stands upright beside the bank block, and the floorplan check allows only
       R0, MX, MY and R180.
     - macro check after macro placement (``flow/macro_check.tcl``);
       ``make channel-floorplan-check`` on the placed channel, in CI; signoff macros in so-ch-5;
       run record "Channel placement"
   * - S5
     - The next-block lookups missed the middle row of tiles. Near unit scale a block's windows
       cover 19 source rows, and corner windows at rows 2 to 5 and 17 to 20 skip tile row 1, so in
       four of the eight row alignments a whole refill is lost at every new tile column and starts
       only when a pixel needs it.
     - medium
     - Eight lookahead windows per next block, at pixel rows 0, 5, 10 and 15 on both edges. A
       lookahead that misses a tile takes the tag stage ahead of new pixels, since the pixel
       stream leaves no gaps for it.
     - channel bench runs ``workload``, ``findings`` and ``hits`` (a lookahead whose tiles are
       present finishes in its own compare); top bench run ``workload``; model cases
       ``tag_pipeline.lookahead_before_held`` and ``tag_pipeline.lookahead_full_queue``
   * - G1
     - Nothing checked that a closed gate changes no register, and a register that changes on an
       edge its gate closes loses that change: a bit set by hardware in a rarely clocked domain,
       a register whose reset value is not its idle value (it must change on the first edge
       after reset), or a valid flag in the mesh FIFO storage that clears on a drain.
     - high
     - Each unit states its own ``work`` term. START, BUSY and the status bits stay on the free
       gate, the FIFO storage holds data only (a beat and its last flag), and ``back_ready`` low
       is a back-end term for the first edge after reset. Every bench run of both levels is
       simulated once with the channel's gates held open and once as designed, and every
       signal is compared at every time step.
     - ``make gating-registers`` (10 channel and 11 top runs, all signals equal); its bad case
       ``make gating-registers-bad`` (the ``back_ready`` term dropped, which the ports do not
       show)
   * - G2
     - The SRAM gates' enables come from the collars beside the macros and are now timed at the
       gate's clock pin, about a tree's depth ahead of the macro pin they were timed at.
     - medium
     - No change to the plan: each enable is a register output through the collar's mode
       multiplexer. Its slack is read from the routed layout's timing.
     - signoff slack at SS; run record "Worst paths" (gate enable paths)
   * - G3
     - A chain of copied buffer cells behind an SRAM gate drives single loads and runs faster
       than the register path it copies, so the SRAM pin comes early, which costs skew and hold
       at the SRAM inputs.
     - medium
     - Delay cells ahead of each chain bring the SRAM pin to within 8 ps of the registers' mean
       arrival at SS, measured after the tree.
     - clock tree log of the channel flow; ``make flat-timing`` (insertion and skew over every
       flop and SRAM pin at SS, TT and FF); signoff clocks and slack
   * - G4
     - An SRAM gate enable ORed with ``bist_mode`` hides a stuck-at-0 fault on its functional
       term: scan never excites it (``test_mode`` blocks the SRAM enables), BIST forces the gate
       open, and in use the macro is never clocked.
     - medium
     - The SRAM gates take their collar's enable alone, which in BIST is the March operation, so
       BIST clocks each macro through its gate and tests it.
     - ``make bist-channel`` and ``make bist-top`` on the final netlists
   * - G5
     - The channel-level gate at the top: a register access to a disabled channel, the reset
       release of a channel, and write responses after ``busy`` falls.
     - none
     - Already in the specification: a disabled channel's registers answer ERROR at the hub, the
       channel gates stay open 15 cycles after every channel reset, and ``busy`` falls only with
       the frame's last write response and no read outstanding.
     - top bench runs ``registers``, ``reset_engine`` and ``bist_disabled``
   * - G6
     - A reset of one channel alone in mid-frame would leave responses to requests issued before
       it.
     - none
     - No such reset exists: a channel is reset only with the engine or at the end of a BIST
       run, which starts only with every channel idle and nothing outstanding (R5).
     - top bench runs ``reset_engine`` and ``bist``
   * - G7
     - A mutant that opens a gate more often changes nothing at the ports or in any register, and
       one that drops a term may show only in a register the ports never see, so such mutants
       survive the sign-off mutant runs.
     - medium
     - The register comparison of G1 kills mutants that drop a term. Mutants that add open edges
       cost power only; each gate's share of the workload's edges is measured, and survivors in
       the enables are listed in the testbench notes.
     - ``make gating-registers``; ``make gating-activity``
   * - G8
     - Registers that follow the configuration get a few open edges after a write; a multicycle
       exception on those paths would let them hold an unsettled value.
     - low
     - The channel's constraints have no multicycle or false path, and the gates stay open for the
       five edges after a write.
     - signoff exceptions and slack
   * - G9
     - The SRAM power figures rest on a Liberty view that charges a full access to every clock
       edge, enabled or not, so the saving from gating the SRAMs is a figure of that view, and
       the stage gates save at most the idle share of their stage (about 8% in the workload).
     - low
     - The saving is stated per gate from the workload's edge counts and marked as an estimate,
       and the static drop is also given on the requirements' basis.
     - run record "Clock gating"; signoff power in so-ch-7
   * - E1
     - The interface said CFG_IGNORED is set exactly when a START was written and not accepted,
       and that only its write-1 clear clears it. A configuration write ignored near a frame's end,
       then an accepted START, leaves CFG_IGNORED set, and a driver following the text starts the
       frame again. A START that the top answers with ERROR (CHAN_EN 0, BIST) or that arrives in
       the channel's reset does not set it, and every channel reset clears it.
     - medium
     - The interface states the rule for STARTs that reach the channel, lists every way the bit is
       set and cleared, and says what a driver must avoid between its clear and its START for the
       bit to tell a dropped START. The RTL patch already did this.
     - patched channel bench run ``registers`` (frames ``restart`` and ``last_cycle_start``: refused
       STARTs, an accepted START and the clears of bits 1 to 3 keeping the bit, its own clear);
       patched top bench run ``registers`` (CFG_IGNORED read over AHB); top bench runs
       ``registers`` and ``bist`` (ERROR for CHAN_EN 0 and during BIST). No run reads CFG_IGNORED
       after a START that the top answered with ERROR; this is listed in the testbench notes.
   * - E2
     - "A START written in the cycle in which the frame ends" named no cycle at the ports; read as
       the ``cfg_req`` cycle, it predicts the opposite outcome.
     - low
     - The interface states that a START whose ``cfg_req`` is high in cycle t is refused if
       ``busy`` is high in cycle t+1.
     - patched channel bench run ``registers`` (frame ``last_cycle_start``: the START is timed from
       the last write response and BUSY must fall one cycle after its request; one cycle earlier or
       later fails the bench)
   * - E3
     - The plan said cluster ``spare_00`` keeps two inverters (it keeps one), and the spare cells
       section still gave the top 36 clusters and 612 cells (the routed top has 37 and 629).
     - low
     - Both corrected in the specification.
     - ``make eco1-checks`` (layout targets with the three spares listed as taken)
   * - E4
     - The plan gave the new path's hold as resting on three gates from BUSY (the fewest-gate path
       is from the ``wdata[0]`` register through one spare gate, +73.9 ps at FF; BUSY is worst by
       its 20.5 ps earlier clock), its length as 460 ps (513 ps), and misnamed the OR3 input taken.
     - low
     - The three sentences corrected; the stage finds the input by elimination, so the layout was
       right.
     - ``make eco1-path``; run record "ECO 1"
   * - E5
     - The effect on the paths that already ran on the three source nets was not recorded, and the
       register's own hold path was called unchanged (it moves 1.9 ps at FF; BUSY's worst setup
       path loses 22.3 ps at SS).
     - low
     - The channel's final timing is run on the ECO's database and the changes are recorded; every
       slack stays positive and the worst paths do not move.
     - ``make eco1-timing``; signoff slack in the ECO's channel run; run record "ECO 1"
   * - E6
     - Worked through and found handled: a START in the frame's last cycle (refused, DONE and
       CFG_IGNORED set); in the first cycle after ``rst_n`` (dropped in the reset pipeline, and
       answered ERROR at the top); followed by a STATUS clear (the protocol spaces them, and a
       forced one wins, as in the RTL); to a disabled channel or during BIST (never reaches the
       channel); a configuration write and a START back to back while busy (both set the bit); the
       clock gate of the register and of its sources (``u_gate_regs``, always open); scan (no
       scan input, enable or clock changes); hold at FF (+71.8 ps); the gates against the RTL
       patch over all 1,280 input combinations; exactly eight nets rerouted.
     - none
     - None needed.
     - ``make eco1-equiv``, ``make eco1-scandef``, ``make eco1-checks``; signoff frozen and goals
       in the ECO's channel run

