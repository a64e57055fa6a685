Design review
=============

The plan was checked against the statement of work before design work began, by working concrete cases through it and recomputing its budgets. Each row below is a case that failed, with the fix now in the plan or the Interface specification and the test or run that covers it. Rows R1 to R19 come from the review of the first plan. Rows R20 to R23 come from the review of the fixed plan. Rows R30 to R32 are faults of the RTL of Release 1.1, repaired in Release 1.2. Test names are the testbench's runs (``test=NAME``). The gate-level runs are those of each level's sign-off (``rx-s6``, ``top-s4``, and at Release 1.0 ``rx-r1``, ``top-r1``), which take every testbench run on that level's synthesized and final netlists from four start states, with the other level as RTL. The partition's runs place its netlist in all four places under the top's RTL, and the top's runs keep the partitions as RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With ``DESKEW_UI`` at 48, a lane deskewed by 44 UI and a frame phase of 8, the word waits three receive cycles in the gearbox. The budget had also left out the pointer wire and the macro's input edge, and the word reached ``flit_data`` after 14.2 core cycles.
     - serious
     - The second gearbox register is the write register, and no register may be added to the flit path. The worst case is now 11.2 cycles at 32 UI and 12.2 at 48 UI, including the cycle added by R22 (plan, section Latency).
     - ``test=workload``, worst latency over every lane at the largest deskew and a nonzero frame phase
   * - R2
     - In mbist mode the register files' read pins were driven only by the idle release path. The first r0 of March C- read nothing useful, and all 32 register files reported a failure.
     - serious
     - The BIST engine reaches the read pins as well as the write pins through multiplexers, and both ports run on ``core_clk`` in mbist mode.
     - ``test=mbist`` on the RTL and in the gate-level runs of both levels, each on one level's netlists with the other level as RTL. ``test=mbist_stuck`` plants a stuck bit in ``u_module_2.u_ram_5`` and one in ``u_capture_ram_6`` in a single run, and exactly those two macros' fail bits must be set. ``make bist-netlist`` runs the march on the whole final netlist, the top's netlist with the partition's in its four places, from ``trst_n`` low and through the TAP, with zero-delay cells and behavioural macro models: all 40 fail bits stay clear, and ``make bist-netlist-fault`` sets exactly the fail bits of the two macros given a stuck bit (``u_module_3/u_ram_2`` and ``u_capture_ram_5``). Both ran on the final netlists of Release 1.0 in the release run (``rel-2``).
   * - R3
     - The realign request reaches the four receive domains up to about 2 ns apart. A burst starting in that window is a frame start for some modules and not for others, and flits made of slices of flit *j* and flit *j* + 4 were released without an error.
     - serious
     - ``ctrl_realign`` is a level held until every module acknowledges it. The top accepts the alignment only if the four restarts arrive within *W* core cycles of each other, and realigns otherwise.
     - ``test=realign_race``, 40 realign requests at random times in single-flit bursts one idle group apart, each after one module's receive phase has moved later
   * - R4
     - The valid detector classified whole 32-UI words. A single-flit burst at frame phase 8 gives words that are neither all valid nor all idle, so lock was never declared.
     - serious
     - Every 8-UI group at the found phase is classified as idle, valid or malformed, and lock and loss count consecutive groups.
     - ``test=bursts``, bursts of one to four flits, the length drawn at random, with idle gaps of 8, 16 and 24 UI. The run fails unless bursts are released at all 32 frame phases, but it does not take every length to every phase. ``test=config`` checks lock and loss at each of the eight group start phases.
   * - R5
     - ``flit_valid`` was part of the clock-gated output register. After a burst it stayed high and the last flit was delivered again in every idle cycle. During reset the gate stayed closed, so it was never reset.
     - serious
     - ``flit_valid`` is a separate register on the free-running clock with a synchronous reset. The output slices now load on an enable from the free clock as well, so no gate has to open for the reset.
     - ``test=bursts``, flits counted exactly, and the four-state simulation of the final netlists (``make fourstate``), which judges ``flit_valid`` from inside the reset onwards
   * - R6
     - The TAP took its reset through a TCK synchronizer. With TCK stopped at power-up the TAP state and ``mbist_mode`` stayed unknown, and after ``trst_n`` rose the first TCK edges were lost.
     - serious
     - The TAP registers are reset asynchronously by ``trst_n``. The multiplexers use ``mbist_mode & ~test_mode``, since R30 through each partition's handover. ``trst_n`` must be low at power-up.
     - the four-state simulation, with TCK stopped from power-up until after ``trst_n`` has risen, which judges ``tdo`` and every partition's ``bist_mode``, and ``test=tap`` with an access in the first TCK cycle after ``trst_n`` rises
   * - R7
     - When ``rx_clk_2`` stopped in mid-traffic, lock was still shown. Release stalled while capture ran on and overwrote the flits before the failure.
     - serious
     - Each partition drives a heartbeat. No change for 16 core cycles counts as a stopped clock, which stops release and capture.
     - ``test=errors``, the receive clock of module 2 stopped in sparse traffic, with ``ERROR`` and ``CAPTURE_STATUS`` checked and every flit that the capture buffer holds read back at four of its 64 words (21 flits with seed 1), and clocks stopped twice in back-to-back traffic
   * - R8
     - A deskew write one cycle after module 2 was disabled reached the gearboxes before the partition had seen the disable, so they worked with a half-changed select.
     - serious
     - Each module acknowledges the disable. A write to its settings is answered *not permitted* until the acknowledgement is seen, and release stops while any module is disabled.
     - ``test=config``, a deskew write right behind a disable, and guarded writes to a module whose stopped clock keeps it from acknowledging
   * - R9
     - The rows in the register-file channels are closed by macros on both sides. The stock tap insertion left them without taps, so every cell there broke the tap distance.
     - serious
     - The floorplan script places a tap in every row piece that has none.
     - ``signoff run --early`` on the placed partition in CI, and the tap rule of the placement check in the partition's sign-off (``rx-s6``, ``rx-r1``)
   * - R10
     - TDO changes on the falling edge of TCK. A 10 ns output delay counted from the rising edge left no time in any mode.
     - serious
     - ``tdo`` is launched on the falling edge and its 10 ns budget counts from that edge, with the reason written in the constraints.
     - the top's sign-off timing, which times ``tdo`` from the falling edge in all four modes (``top-s4``, ``top-r1``), and ``test=tap``, in which the bench fails any change of ``tdo`` away from a falling edge of TCK
   * - R11
     - Capture readback collides with capture writes on the single-port macros.
     - minor
     - A ``CAPTURE_DATA`` read is answered *not permitted* while capture runs.
     - ``test=config``, with a read during capture
   * - R12
     - The register files have their pins on the 33.6 um edge, and the first macro row was wider than the outline.
     - minor
     - The partition width is derived from a row of four mirrored pairs (plan, section Partition outline).
     - the floorplan check (``scripts/check_floorplan.py``), which finds the eight register files in one row under the north edge, mirrored in pairs with their pins facing the channels. CI runs it on the placed partition. On the routed partition it runs in ``make targets``, which ``make signoff`` calls, and passed in the release run (``rel-2``).
   * - R13
     - The outline was sized on the synthesized area, before the scan swap, clock tree and repair, so the routed block would stand above 56%.
     - minor
     - The height is computed from the area after those steps.
     - the utilization band of the floorplan check, 52 to 58% on the placed partition in CI. On the routed partition it reads 55.70% against 54 to 58% in ``make targets`` of the release run (``rel-2``). The flow's report gives 55.87%, and the partition's sign-off sets no limit on it.
   * - R14
     - The partition's 0.6% drop is tight at the register files, which draw several mA through their M4 supply stripes.
     - minor
     - M5 straps at 2.16 um pitch cross every register file and join each M4 stripe at about four places per net.
     - the ir check of the partition's sign-off on the workload's steady window (``rx-r1``, VDD 0.310% and VSS 0.342% against 0.6%). The register files have typical-only views and no layout, so their current and the drop are estimates.
   * - R15
     - Memory BIST with the link up let BIST data leave as flits, and the write-clock multiplexer switches without regard to the clocks.
     - minor
     - Release and capture stop in mbist mode, leaving the mode starts a realign, and BIST starts at least 8 core cycles after the mode changes.
     - ``test=mbist_traffic``, BIST in mid-traffic and traffic again afterwards. Release must stop from 16 core cycles after the mode is set, capture must show itself stopped, and a realign must follow the mode. No run checks the wait of 8 core cycles before BIST starts, because the bench sets the start bit long after the mode.
   * - R16
     - A large lock threshold together with the largest module skew could leave too little room in the buffer.
     - minor
     - Thresholds are 4-bit fields. Writing starts only at a restart after an accepted realign, and release stops above 8 unreleased entries, far below the 128 entries of the buffer (plan, section Occupancy limit).
     - ``test=skew`` at lock threshold 15, with module offsets of 0, 32, 32 and 64 UI, which came to 1.83 core cycles of skew with seed 1 against the 2 tolerated
   * - R17
     - The top's BIST engine needs multiplexers onto the capture macros' pins, which capture writes and readback also use.
     - minor
     - BIST multiplexers sit on every capture macro pin, and capture stops in mbist mode.
     - ``test=mbist``, in which all eight capture RAMs pass with fail bits 32 to 39 clear, and ``test=mbist_stuck`` with a stuck bit in ``u_capture_ram_6`` beside one in ``u_module_2.u_ram_5``, which must set fail bits 38 and 21 and no other. ``test=mbist_traffic`` checks capture again after the march.
   * - R18
     - Sign-off adds ``[power] macro_mw`` to the macros' own Liberty power, which the placeholder views already set. Adding 3 mW or 4 mW per macro would count the macros twice.
     - minor
     - A register file's Liberty already gives 5.5 mW at 1 GHz, above the statement's 3 mW, so its ``macro_mw`` is 0 and its figure is conservative. A capture macro's gives 2.8 mW, so ``macro_mw`` adds 1.18 mW to reach the statement's 4 mW while capturing (Constraints, section Power).
     - the power check of both sign-offs (``rx-r1``, ``top-r1``). Each register file counts 5.56 mW from its Liberty alone, and the top's macro power of 265.8 mW is the four partitions' 58.44 mW each and 4.0 mW for each capture RAM (2.82 mW from its Liberty and the 1.18 mW added). The ir checks run at that power.
   * - R19
     - At the top the receive clocks have no registers of their own, so the point from which the 0.4 ns PHY budget counts was unclear.
     - minor
     - The budget counts at the top's ports, and the partition's share is derived from it (plan, section Port budgets).
     - the top's sign-off, which holds ``phy_*`` to a 0.4 ns input delay at its ports in every mode (``top-r1``), the partition's, which holds its derived 0.45 ns at its pins (``rx-r1``), flat timing of both levels together (``flat-4``), and ``signoff run --early`` on the top in CI
   * - R20
     - One-flit bursts with one idle group between them put frame starts 40 UI apart. Modules that saw ``ctrl_realign`` fall on either side of one frame start restarted one flit apart, and the restarts arrived at the top within *W*, so a misaligned link was accepted.
     - serious
     - A module restarts only at a frame start that follows at least *G* = 32 idle groups, counted whether or not it has seen the fall. Restarts on different frame starts then appear at least 5 core cycles apart at the top, more than *W* = 4, and are rejected.
     - ``test=realign_race``
   * - R21
     - A single bit error on the valid lane made one group malformed while the detector stayed locked. The module lost or gained a flit, and every later flit was shifted by one flit against the other modules.
     - serious
     - Any malformed group, or an idle group inside a flit, while writing freezes the pointer, sets the sticky ``status_fault`` and starts a realign.
     - ``test=errors``
   * - R22
     - The Gray pointer was loaded with the write register, one receive edge before the macro write. A receive clock that stopped between the two edges left the top with a pointer over an unwritten entry, which it released.
     - serious
     - ``wr_ptr_gray`` is registered on the edge that performs the macro write. The latency grows by one receive cycle, to 11.2 core cycles at 32 UI and 12.2 at 48 UI, still within 14.
     - ``test=errors``, which stops a receive clock three times in traffic while the scoreboard fails any flit with an unwritten slice, and ``test=workload`` for the latency. No bench run places the stop between the two edges. The protocol model's release run with a stopped clock passes, and it finds an unwritten entry released when the early pointer is planted (``early_pointer``).
   * - R23
     - A receive reset cleared the write pointer at once. The jump to zero is not a one-bit Gray step, so the synchronizers could show a pointer that seemed to advance, and the top could release unwritten entries before it saw the module go down.
     - serious
     - The module clears its status on the first receive edge in reset and holds ``wr_ptr_gray`` for four more receive edges before clearing it, so release stops before the pointer changes (plan, section Resets).
     - ``test=resets``, a receive reset of each module in turn at a random point in burst traffic, with ``STATUS``, ``ERROR`` and ``CAPTURE_STATUS`` checked during it and traffic after it, while the scoreboard fails any flit with an unwritten slice. The protocol model's release run with a reset passes, and it finds an unwritten entry released when the pointer is cleared with the status (``reset_pointer_at_once``).
   * - R24
     - Found by the first bench runs. The gearboxes' write registers and the output slices sat on clocks gated by a latch, and the simulator took the registers that feed them after their update on the same edge. The first flit of every alignment was lost and the last was delivered twice.
     - serious
     - Both registers now run on the free clock, the write register loading on every edge and the slices on an enable from the delayed release. The design has no gated clocks.
     - every traffic run, above all ``test=workload`` and ``test=bursts``
   * - R25
     - Found while the bench was debugged. A receive clock that loses an edge while the modules are aligned can drop a word that holds a whole flit between idle groups. The module sees nothing wrong, and the released flits mix two flits of the link until the next realign.
     - minor
     - None in the design, which cannot tell a missing word from an idle one. The specification makes a receive clock that keeps every edge while aligned an obligation of the link.
     - none; listed as an open weakness
   * - R26
     - Found by the protocol model. A module's acknowledgement and its restart flag change on one receive edge but cross to the top in synchronizers of their own. An old restart could still show in the first cycle after the top dropped the request and open the alignment window for a module that had not restarted.
     - serious
     - The top drops ``ctrl_realign`` only when it sees every acknowledgement high and every restart low.
     - the protocol model's alignment runs (``make model``, outside CI). The bench cannot show a synchronizer resolving late.
   * - R27
     - Found by the protocol model. A receive reset that hits a module just as the top captures its acknowledgement lets the top drop the request, while the module's ``ctrl_realign`` synchronizer still holds the old level after the reset and the module acts on a request that has ended.
     - minor
     - Closed as unreachable under the reset rule of the Interface specification, section Resets: every clock runs at least 8 cycles while its reset is low, and the reset synchronizer releases two edges later. The synchronizer samples the dropped request for several edges before the reset ends, and the top raises no new request while it sees the module down. The model found the case with a reset of four edges. The design stays as released.
     - ``test=resets``, whose reset sweep puts resets of 8 and 13 cycles on modules 3 and 1 in every core cycle from four before to four after the top's capture, at four receive phases, and requires every following realign to be accepted at its first attempt (run ``sweep-1``, 144 of 144). The model's ``alignment_legal_reset`` and ``release_legal_reset`` checks pass with the synchronizer sampling through the reset, and ``short_reset`` finds the case at four edges (run ``model-2``). Record in ``runs/r27_reachability.rst``.
   * - R28
     - Found by flat timing of the first finished top in mbist at SS. The partition's buffer muxes were steered by ``bist_run``, which the partition's mbist mode held at 1 and its other modes blocked with ``bist_mode`` at 0, so neither level timed ``bist_run`` into the register files' read and write ports. Flat, the path from ``u_mbist_control/bist_run`` to a read address of partition 0 missed by 123 ps.
     - serious
     - The write-clock mux and the write port followed ``bist_mode & ~test_mode`` alone, as the plan then had it, until R30 put them behind the handover's select register. The read port, which the top still uses for a few cycles after the TAP sets the mode, follows ``bist_run`` through a register beside the pins, which also starts the engine. The partition's mbist mode no longer holds ``bist_run``, so the start of a run is timed at both levels.
     - flat timing in mbist at SS and FF (``flat-3``, ``flat-4``), the partition's sign-off, whose mbist constraints no longer hold ``bist_run``, and ``test=mbist`` and ``test=mbist_traffic``
   * - R29
     - Found by the partition's crossing check. Synthesis built the write-clock mux as an ``OA222`` with a consensus term, which keeps the clock that the mode leaves out on every write pin, so the check found 584 crossings a mode into a domain of both clocks. Once that was mended, the same form of the receive reset's test bypass let the raw ``rx_rst_n`` reach the write enables, which run on ``core_clk`` in mbist.
     - minor
     - The floorplan stage of both levels rebuilds every such cell as an ``AO22`` of the same function, which passes one input for each select value. The constraints still stop the unused clock at the write pins.
     - the crossing checks of both sign-offs (``rx-s6``, ``top-s4``, ``rx-r1``, ``top-r1``), which find no unlisted crossing in func, capture or mbist, and the equivalence check of each level's final netlist against its synthesized one
   * - R30
     - Found after Release 1.1, in simulation. Memory BIST mode set through the TAP in back-to-back traffic released, about 5 to 6 core cycles after the ``tck`` edge, the link flit of 128 entries earlier in all four slices with ``flit_valid`` high, at every TAP phase tried. The partition handed its register files' write port and write clock to the engine on the raw mode, while its write control went on counting every flit into the pointer, and the top stopped release only after its own synchronizer.
     - serious
     - Each partition synchronizes the mode to ``core_clk`` and asks its receive side to hold. The receive side stops writing and freezes its pointer on its own synchronized copy of that request, the port changes hands only once the hold has come back to ``core_clk``, and at the end of the mode the port returns one core edge before the hold is released. The engine and the read port start only after the port has changed hands. The capture macros at the top change hands with ``bist_run`` alone. The mode's crossings are listed as synchronizers in the partition's sign-off, and the static entries for the mode are gone (Interface specification, section Memory BIST).
     - ``test=mbist_sweep``: 32 attempts in back-to-back traffic with the mode's update edge at every odd sixteenth of a core cycle over four cycles and four receive phase settings, four of them with start; every flit up to the stop must be the next link flit, none may leave later than the seventh core edge after the update edge, and the realign after the mode must stream exact flits again. In the flow's simulator (``make bench-sim``) it fails on the RTL of Release 1.1 at its first attempt and passes now. The sign-off's simulator writes the register files one receive edge early behind the write-clock mux and passes it on both, so the partition's sign-off plants the raw-mode handover as the fault ``port_handed_on_raw_mode``, which ``make bench-sim``'s run catches. The crossing checks hold the mode, the request and the hold to the synchronizer scheme.
   * - R31
     - Found after Release 1.1, from the RTL structure, since zero-delay simulation cannot show it. The write enable of the register files and the pointer's count were both ``write_pending & rst_n``, where ``rst_n`` is the receive reset synchronizer's output, which falls at any time against ``rx_clk``. The macros and the pointer took that signal through paths of different delay, so a receive reset close to an edge with a write pending could drop the write while the pointer counted it, and the top released the entry's old content in slice *k* before it saw the module down. The register files' read enable took the core reset in the same way.
     - serious
     - The macros and the pointer both take ``write_pending`` alone, so a write pending at the first edge of a receive reset is taken and counted, and the read enable takes ``rd_en`` alone (Interface specification, section Resets). No register that a synchronized reset leaves holding, and no macro pin, takes that reset through logic at either level.
     - ``make reset-holds``, which runs in CI and finds on the released RTL the pointer, its Gray copy and all eight register files, and nothing now (``scripts/check_reset_holds.py``, with its own cases in ``tests/cases/reset_holds``); the sign-off fault ``write_counted_through_reset`` of the partition, which restores the released write enable and which that check catches
   * - R32
     - Found after Release 1.1, from the RTL structure. The valid detector read the thresholds, core-domain registers without a synchronizer, in every receive cycle, and loaded ``locked``, ``lock_select`` and the binary ``end_phase`` from one decision through separate cones. A threshold write while the module is disabled, or a core reset that returns the threshold to 4 while it is enabled, on the receive edge of a lock decision could split them, so that groups were classified at the new phase while the gearboxes cut every flit at the old one, with no error until the next loss of lock. The sign-off configurations and constraints called the thresholds static.
     - serious
     - The thresholds pass a two-stage synchronizer for each bit, and the detector takes a value only after three equal samples, so it never uses part of a change, even of two changes on successive core edges. The flit cut takes its phase from ``lock_select``, the register that classifies the groups, and keeps it through a loss of lock. The thresholds' crossing entries are synchronizers, the deskew keeps a static entry whose reason now holds, and the constraints say the same (Interface specification, section Lock).
     - the crossing check of the partition's sign-off, which now holds ``ctrl_lock_threshold`` and ``ctrl_loss_threshold`` to the synchronizer scheme, and of the top's, which lists them as synchronized in the partitions; ``test=errors``, which writes the thresholds and locks at them, and every bench run that locks the modules

The RTL frozen at commit 54056b2 held no assertion of the release control's invariants (every released entry lies below each module's write pointer and within 128 entries of it, release happens only while aligned, and the read pointer's Gray copy matches it), nor of the BIST engine's rule that it never reads and writes in one cycle. They had fired in the gate-level runs from random start states, before the reset had acted, and were removed. Commit c479394 restores all four, each judged only once its domain's synchronized reset has been seen low and then released. The synthesized netlists of both levels are byte-identical with and without them. Each assertion is seen to fire on a planted fault (``tests/faults``), which both sign-offs run as faults. The capture control's assertion on the readback multicycle path stays as it was.

Review of the plan after Release 1.0
------------------------------------

The plan for R27 after Release 1.0 was checked against the released RTL, the Interface specification and both sign-off configurations. It first settled whether R27 can occur, and held a functional ECO in reserve for the case that it can. Rows E1 to E5 are the faults found in that plan. Since R27 cannot occur, the ECO was not built, and E3 to E5, which concern only the ECO, do not apply. Rows E6 and E7 are the two gaps that the record of the reset sweep left in the bench (``runs/r27_reachability.rst``), closed after Release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The plan took R27 as reachable, but the model's reset lasted four receive edges, shorter than the specification allows. With a legal reset the request synchronizer has sampled the dropped request long before the reset ends, so a fix might not be needed.
     - serious
     - Reachability is settled first, by a directed sweep and by the model at the legal reset length, each with and without the rule. Only a late restart seen there would lead to the ECO.
     - ``test=resets`` (run ``sweep-1``) and the model's legal and short reset checks (run ``model-2``): not reachable
   * - E2
     - A separate directed run would have been the thirteenth of the bench, and the sign-off's design check allows twelve.
     - serious
     - The sweep is part of ``test=resets``.
     - the design, bench, coverage, mutant and fault checks of both levels with the sweep in place (run ``fn-1``), twelve runs each
   * - E3
     - An ECO that copied whole fan-in cones of the request from a new synthesis would replace the sized cells of the frame control's critical paths.
     - serious
     - The ECO would have been one AND gate on the synchronizer's output.
     - not applicable: no ECO, since R27 cannot occur
   * - E4
     - Keeping the 1.0 top with new partition views conflicts with the hand-off check's record and with the top's make rules, which would place the top again.
     - serious
     - A 1.1 top would have copied the 1.0 database and run none of the top's rules.
     - not applicable: no ECO and no second top
   * - E5
     - A mask driven by the receive reset would put ``rx_rst_n`` at the head of the frame control's deepest cone and lengthen its arcs in the partition's Liberty.
     - serious
     - The mask would have used the pointer's delayed reset flip-flop alone.
     - not applicable: no mask, since R27 cannot occur
   * - E6
     - The sweep's span rested on ``CAPTURE_OFFSET``, the capture edge measured once in a scratch copy of the bench. A change of more than about four cycles in the latency of the configuration port or of the handshake would move the capture out of the span, and no run would report it: a top that takes the acknowledgements five cycles late passed the bench.
     - serious
     - Two capture probes at every module and phase of the sweep, through the ports alone: a frame start after a realign gap that reaches every module at least nine cycles after the realign write's response must be the restart, and one at most one cycle after it must not be.
     - ``test=resets`` at both 1.1 levels and the rehearsal partition (``fn-2``); the planted fault ``acknowledgements_taken_late``, missed by the earlier bench and caught by the late probe (``probe-1``), a sign-off fault of the 1.1 and rehearsal tops
   * - E7
     - The older receive resets of ``test=resets`` did not read ``ALIGN_COUNT``, so a rejected alignment after a receive reset in traffic passed unseen: a top that rejects the first alignment after a module went down while aligned passed the bench.
     - serious
     - Each of those resets sends one realign gap 16 cycles after the reset ends, and requires the restart on the flit after it and exactly one accepted and no rejected alignment.
     - ``test=resets`` at both 1.1 levels and the rehearsal partition (``fn-2``); the planted fault ``rejected_after_receive_reset``, missed by the earlier bench and by the sweep and caught at the first receive reset (``probe-1``), a sign-off fault of the 1.1 and rehearsal tops

Review of the plan for Release 1.1
----------------------------------

The plan for spare cells and a metal-only ECO was checked against the released flow, scan and sign-off configurations, the integration notes and the sign-off command's notes on ECOs and ``[frozen]``. Rows S1 to S6 are the faults found, and the plan carries each fix. Row S7 was found by the rehearsal's first top sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A later fix that clocks a spare flip-flop would fail the ECO's ``[frozen]`` clock-tree item, which records every clocked cell with its driver, and the new sink may lie 25 um from its leaf buffer with a few picoseconds of hold at FF.
     - serious
     - Such a fix lists the flip-flop under the clock-tree exceptions with its reason, joins its clock to the nearest leaf net of its domain, closes hold at FF with the cluster's spare buffers and inverters, and lists the flip-flop outside the scan chains.
     - the integration notes, section Metal-only ECO. The rehearsal uses no flip-flop.
   * - S2
     - The synchronizer's last stage is a scan flip-flop whose QN net also carries the next scan input. Moving every load of that net to the guard would gate the chain with another shifting flop, and neither equivalence (``scan_en`` at 0) nor sign-off would see it. Both guard inputs exist only as QN nets.
     - serious
     - The ECO moves only the functional loads, leaves the scan input on the flip-flop, and uses an OR2 of the inverted nets. The rehearsal passes the project steps of 1.1, the scan shift included.
     - the ECO stage, which traces the chains again and compares them with 1.1's, and the scan shift with the rehearsal partition at both levels (``make rehearsal``)
   * - S3
     - On the dense routed partition the router also moves neighbouring wires and clock trunks, and the project's clean-up reroutes every signal net near a marker, which would shift the partition's Liberty arcs under a frozen top. No layer was compared.
     - serious
     - The ECO's nets are routed in a session that holds every other net as special wiring and spliced back, and ``[frozen]`` compares every metal and via layer with the ECO's nets as the only exceptions.
     - the rehearsal partition's ``frozen`` check, its changed layers and rerouted nets, and its Liberty arcs beside 1.1's (``runs/release_1_1.rst``)
   * - S4
     - The 1.1 exceptions named removed fill, which no kept item compares, so ``frozen`` would fail on an unused exception.
     - serious
     - The 1.1 exceptions name only ``spare_*``, which covers the spares, their tie cells and their tie nets.
     - the ``frozen`` check of both 1.1 sign-offs
   * - S5
     - A cluster is about 2.3 um\ :sup:`2`, and the top's cells lie in separate bands and channels, so a top count of about 30 was too low.
     - serious
     - The count is derived band by band and channel by channel, and the spare check holds each level to it. The derivation gives 58 clusters at the top (4.1%) and 17 in the partition (1.5%), more than the first estimates of about 40 and a dozen (Plan, section Spare clusters).
     - the spare check on both 1.1 final DEFs in ``make targets``
   * - S6
     - The 1.1 top keeps the 1.0 top's floorplan record, so the hand-off check would fail on the 1.1 partition's Liberty, which differs from 1.0's by design.
     - serious
     - The 1.1 top starts from the 1.0 top database and runs none of the top's synthesis or floorplan rules. The 1.1 hand-off check holds the partition's LEF and pins to the 1.0 record and its Liberty and GDS to the inputs of the 1.1 top's sign-off.
     - ``make handoff`` of 1.1 and the cases in ``tests/cases/handoff``
   * - S7
     - The plan's rehearsal top compared the top with the 1.1 top, whose DEF is the very file that it signs off. The sign-off's ``frozen`` check refuses a start equal to the final layout, because such a comparison proves nothing, so the top stood at SIGNOFF OPEN (``topg-s1``, ``topg-1``) on a pending row that put the refusal down to the tool.
     - serious
     - The rehearsal top takes the 1.1 top's own ``[frozen]`` table, against the 1.0 top DEF with ``spare_*`` as the only exception, and the pending row is gone. ``make frozen-rxdk_top_guard`` still finds its DEF equal to the 1.1 top DEF, byte for byte.
     - the rehearsal top's sign-offs ``topg-s2`` (``--record``) and those of ``make rehearsal`` in the release run ``rel12-1``
