R27 under the reset rule
========================

R27 of the design review was the one erratum of Release 1.0. The protocol model had found that a receive reset landing on the core cycle in which the top takes a module's realign acknowledgement can let that module act on a request that has already ended. The model's reset lasted four receive edges. The Interface specification, section Resets, requires every clock to run for at least 8 cycles while a reset is low, and the partition's reset synchronizer releases two receive edges after ``rx_rst_n`` rises. We checked whether the case can occur under that rule, with the protocol model and with a directed sweep in the testbench, both on the released RTL. It cannot, so R27 is closed as unreachable and the design stays as released.

Why it cannot occur
-------------------

The top drops ``ctrl_realign`` on the edge on which it takes all four acknowledgements. A reset of legal length keeps the module's logic in reset for at least 10 receive edges, and ``u_realign_sync`` keeps sampling during that time. The top sees the module's ``status_enabled`` low within three core cycles of the reset, leaves the handshake and raises no request while it sees the module disabled. The module raises ``status_enabled`` only on its first edge out of reset. So when the reset ends the synchronizer has sampled the low request for several edges and holds 0, and the next request is a new one that every module acknowledges.

Protocol model (``model-2``)
----------------------------

The model now gives a receive reset its length in receive edges (``RESET_EDGES``) and can leave the request synchronizer sampling through the reset (``REALIGN_HELD`` false), as the RTL does. A legal reset is 10 edges, 8 while the reset is low and the two of the synchronizer's release. ``make model`` ran every check at commit 3fc5d8d, 28 of 28 as expected, in 21 min on 15 threads. The reset checks:

.. list-table::
   :header-rows: 1

   * - check
     - reset
     - request synchronizer
     - states
     - result
   * - ``alignment_legal_reset_skew0``
     - 10 edges
     - sampling
     - 571,247
     - pass
   * - ``alignment_legal_reset_skew4``
     - 10 edges
     - sampling
     - 2,092,808
     - pass
   * - ``alignment_legal_reset_held_skew0``
     - 10 edges
     - held
     - 584,125
     - pass
   * - ``alignment_legal_reset_held_skew4``
     - 10 edges
     - held
     - 2,083,019
     - pass
   * - ``alignment_legal_clock_stop_skew0``
     - 10 edges, after a stopped clock
     - sampling
     - 4,783,765
     - pass
   * - ``release_legal_reset``
     - 10 edges
     - sampling
     - 5,761,608
     - pass
   * - ``short_reset_skew0``
     - 4 edges
     - sampling
     - 70,580
     - found: a module acknowledges a realign that the top has already ended
   * - ``short_reset_skew4``
     - 4 edges
     - sampling
     - 553,823
     - found: the same

Outside ``run.sh`` we also ran the alignment scope at skews 0 and 4 with the synchronizer sampling and resets of 5 to 9 edges. None found the case, so the rule leaves a margin of five edges. The model's top may raise the request while a module is in reset, which the RTL's top never does, so the model covers more cases than the design has.

Reset sweep in the testbench (``sweep-1``)
------------------------------------------

The sweep is part of ``test=resets``, since the bench already has the twelve runs that the sign-off allows. It drives the design through its ports only. After a ``CONTROL.realign`` write it resets one module and checks the realign that follows:

- modules 3 (outer) and 1 (inner), each at four receive phases, with the receive edge 1/8, 3/8, 5/8 and 7/8 of a period after the core edge;
- resets of exactly 8 and 13 receive cycles low;
- a reset starting in every core cycle from 1 to 9 cycles after the edge that takes the write's response, which is every cycle from 4 before to 4 after the top's capture of the acknowledgements;
- 144 points in all, each of which must show the module down in ``STATUS``, restart on the first flit after the one realign gap sent after the reset, add exactly one accepted and no rejected alignment to ``ALIGN_COUNT``, release flits again under the scoreboard's checks, and leave ``ERROR`` clear.

The bench cannot see the capture edge, so it was measured once in a scratch copy of the bench with a probe on the top's state, which was not kept. For both modules and all four phases, over six seeds, the top takes the acknowledgements on the fifth core edge after the edge that takes the write's response. The phase makes no difference because both synchronizers sample on full cycles of clocks of one frequency. A reset that starts two or more cycles before that edge is seen by the top first, and the request is dropped without a capture and raised again after the reset.

Results on the released RTL, with the bench of commit c15363a:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``test=resets``, resets of 8 and 13 cycles
     - pass: ``reset sweep: 144 points, 144 alignments accepted, 0 rejected``
   * - the same with ``+sweep_reset_cycles=4``, ``2`` and ``1``
     - pass, 144 accepted and 0 rejected each
   * - planted fault ``restart_ignores_module_down`` (the top stays in its restart wait while a module is down)
     - fails: ``reset of module 3 for 8 cycles at phase 3/8, 3 cycles after the realign write: no alignment completed in 300 cycles``, then ``ALIGN_COUNT went from 00000008 to 00010008`` and ``ERROR is 00020000``
   * - planted fault ``enabled_through_receive_reset`` (a receive reset leaves ``status_enabled`` high)
     - fails: ``STATUS 000002fe shows module 0 enabled during its receive reset``, in the older receive resets of the run

The first planted fault makes the top keep waiting for the restart of a module that has been reset, which is the late restart that R27 described, and only the sweep catches it: 116 of the 144 points fail when the sweep is let run on. The second is caught by the run's older receive resets, and in the sweep every point fails its ``STATUS`` check. Both are sign-off faults now, the first in ``signoff/rxdk_top.toml`` and the second in ``signoff/rx_module.toml``. In the function checks of both levels (run ``fn-1``, commit c15363a) each was caught by ``test=resets``, the first at module 3, phase 1/8, a reset 2 cycles after the write, and every check passed without them, with the mutant and coverage figures of Release 1.0.

Resets shorter than the rule pass on the RTL. With probes in the scratch copy, resets of 2 and 1 cycles let the module act on a request that has ended at 42 and 66 of 432 points, when the reset starts 1.4 to 3.9 cycles before the capture. The module then raises its acknowledgement for one cycle after ``ctrl_realign`` has dropped, which is what the model reports. The top has already left the handshake on seeing the module down, waits for every acknowledgement to fall and raises a new request, which clears the module's state again. So even outside the rule the case ends in an accepted alignment at the first attempt.

Three more faults were tried in scratch copies and no run of the bench fails with them: the request synchronizer held at its value during the reset, the top left in its request state while a module is down, and the top raising ``ctrl_realign`` while a module is disabled. Each changes the cycles inside the handshake, and the top's rules above absorb the change before anything reaches a port. They are not sign-off faults. The sweep adds about 1.2 s of RTL simulation to ``test=resets``, and the sign-off's ``rtl_simulation_s`` is now 6.1 s for ``rx_module`` and 6.0 s for ``rxdk_top``, against 40 s for all runs.

What this leaves
----------------

This list was written with the sweep. The first and third items are closed after Release 1.1 (next section, rows E6 and E7 of the design review).

- The capture edge was a measured constant of the bench, ``CAPTURE_OFFSET``. If the latency of the configuration port or of the handshake changed by more than about four cycles, the sweep's span would no longer hold the capture, and no run would report it. Closed by the capture probes.
- A receive reset during a realign shows in ``STATUS`` only while it lasts. ``ERROR`` records module down only while aligned, as the Interface specification states. This stays as specified.
- The older receive resets of ``test=resets`` did not read ``ALIGN_COUNT``, so a rejected alignment there passed unseen. The sweep reads it at every point. Closed: every receive reset now reads it.

Reset bench after Release 1.1 (``probe-1``, ``fn-2``)
-----------------------------------------------------

Both gaps are closed in ``tb/rxdk_tests_pkg.sv`` at commit 8a7e41d, through the ports alone, as the bench may not look inside the design.

Capture probes. A module restarts only on a frame start that it takes after it has seen ``ctrl_realign`` fall, and the top drops ``ctrl_realign`` on the edge on which it takes the acknowledgements. So the arrival of a frame start after a realign gap, against the edge that takes the realign write's response, tells on which side of the capture it lies. Before the resets of each module and phase of the sweep, the bench runs two probes. It first times a write that changes nothing, then sends flits, a realign gap, the probe's frame start, eight flits and a second gap, and issues the realign write so that the frame start reaches the modules at a chosen time after the response:

- late probe: the earliest module takes the frame start at least ``PROBE_ARRIVAL + PROBE_BAND`` = 9 cycles after the response, and the restart must be on it;
- early probe: the latest module takes it at most ``PROBE_ARRIVAL - PROBE_BAND`` = 1 cycle after the response, and the restart must be on the frame start after the second gap;
- both must add one accepted and no rejected alignment to ``ALIGN_COUNT``, and the realign write must take as many cycles to its response as the write before it.

An arrival is the receive edge of the module's word that holds the frame start's last UI. ``+probe_scan`` runs the probes at every arrival from 2 cycles before the response to 14 after it, at every setting of the sweep, and prints the outcomes. On the RTL at commit 8a7e41d, with seeds 1 to 6 (1,632 probes), every probe whose latest arrival was 4.875 cycles or less restarted after the second gap, every probe whose earliest arrival was 5.089 cycles or more restarted on the frame start, and the 52 probes with arrivals on both sides were rejected once and then accepted. With the default seed the two bounds are 4.77 and 5.13 cycles. The frame start therefore counts once it arrives after the capture edge, five cycles after the response, and ``PROBE_ARRIVAL`` is 5. With the default seed the late probe's earliest arrival comes 9.77 cycles after the response and the early probe's latest at most 0.88 cycles after it, so a capture that moves by five cycles either way fails one of them. One that moves by three passes both and still lies inside the sweep's span of four cycles on either side; four is the edge of what the probes resolve.

Older receive resets. Each receive reset of ``test=resets`` before the sweep now stops the link's realign gaps when the reset starts, sends one gap 16 core cycles after the reset ends, as the sweep does, and restores the gaps after it. It requires the restart on the flit after that gap, and reads ``ALIGN_COUNT`` before the reset and after the realign: exactly one accepted and no rejected alignment. The gap's fixed time is what makes that requirement fair: with gaps at random times, a frame start that some modules take just before they see the drop and others just after would be rejected by a correct design.

Planted cases, run on the RTL with the bench before the change (commit 0d39b14) and after it (8a7e41d), all twelve runs each:

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - planted case
     - earlier bench
     - new bench
   * - ``acknowledgements_taken_late``: the top takes the acknowledgements five cycles late (``tests/faults``)
     - all 12 runs pass
     - ``resets`` fails at the first late probe: ``late capture probe at module 3, phase 3/8: frame start 9.77 to 10.39 cycles after the realign write's response, no restart, expected a restart on it``, after ``no alignment completed in 400 cycles``, and ``ALIGN_COUNT went from 00000006 to 00010006``
   * - ``write_answered_late``: the configuration port answers a write five cycles late, so the capture comes five cycles earlier against the response (``tests/cases/bench``)
     - all 12 runs pass
     - ``resets`` fails at the first early probe: ``early capture probe at module 3, phase 3/8: ALIGN_COUNT went from 00000007 to 00010008``; the modules split over the probe's frame start and the next, and the alignment is rejected once
   * - ``rejected_after_receive_reset``: the top rejects the first alignment after a module went down while aligned (``tests/faults``)
     - all 12 runs pass; the sweep's resets fall during a realign and do not trigger it
     - ``resets`` fails at the first receive reset: ``traffic after the receive reset of module 0: restart on the flit at link UI 19832, expected 18920 after the gap`` and ``ALIGN_COUNT went from 00000001 to 00010002``, and the same at the other three modules

``acknowledgements_taken_late`` and ``rejected_after_receive_reset`` are sign-off faults of ``signoff/rxdk_top_spares.toml`` and ``signoff/rxdk_top_guard.toml``, so every sign-off of the 1.1 and rehearsal tops shows that the bench still catches them. They patch the top's RTL, as the top's other faults do. ``write_answered_late`` shows the early probe once and stays a case of the record: it delays every write answer, a change that the probes see only through the sweep's timing. The 1.0 configurations keep their faults as released. The partition's configurations run the same bench, and their faults are unchanged.

What the probes leave: they read the capture through the modules' restart, so they rest on the module's latency from the drop of ``ctrl_realign`` to the last frame start that it still takes. A change that moved that latency and the capture by opposite amounts would pass them, and the sweep's span would then be judged against a capture edge that is not where the probes put it.

The new bench passed all twelve runs on the clean RTL (11.7 s together, 2.9 s in ``resets``, beside other jobs). Its cost in ``resets`` is 16 probes of about 100 cycles each and the four gaps of the older resets: the run ends at 18.6 us of simulated time, against 17.0 us before.
