Release 1.2 runs
================

Release 1.2 repairs three faults of the RTL of Release 1.1, which design review rows R30 to R32 describe, and lays both levels out anew by their own rules. It adds no function. The spare clusters and the metal-only ECO rehearsal of Release 1.1 are ECOs on the earlier databases, so the new layout carries neither. Their stages stay in ``eco/`` and run at commit 8a7e41d. The table of all runs is ``runs.csv``.

Faults and repairs
------------------

Memory BIST mode in traffic (R30)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition handed its register files' write port and write clock to the BIST engine on the raw TAP mode, while its write control went on counting every flit into the pointer. The top stopped release only after its own synchronizer, so for about five core cycles it released entries whose writes the macros had dropped. ``test=mbist_sweep`` sets the mode 32 times in back-to-back traffic, with the update edge at every odd sixteenth of a core cycle over four cycles and four receive phase settings. On the RTL of Release 1.1 it fails at its first attempt in the flow's simulator (run ``bsim-1``):

.. code-block:: text

   739.000 ns ERROR flit: released flit mixes link flits: slice 0: flit at link UI 23288 ...;
              slice 1: flit at link UI 19192 ...; slice 2: flit at link UI 23288 ...
   BENCH FAIL

Slice 1 is 128 entries old (23288 - 19192 = 128 x 32 UI). The partition now synchronizes the mode to ``core_clk`` and asks its receive side to hold. The receive side stops writing and freezes its pointer on its own synchronized copy, and the port changes hands only when that hold has come back to ``core_clk``. At the end of the mode the port returns one core edge before the hold is released, and the engine runs only while the port is its own. The repaired RTL passes all 32 attempts, with the last flit at most 6 core edges after the update edge against the bound of 7.

The sign-off's bench simulator takes the register files' write pins after the write registers' update, behind the write-clock mux, so it writes each entry one receive edge early and passes ``test=mbist_sweep`` on both RTLs. ``make bench-sim`` therefore runs every bench run in the flow's simulator as well, in CI and in ``make signoff``. The partition's sign-off plants the released handover (``port_handed_on_raw_mode``), and that run catches it.

Receive reset against a pending write (R31)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register files' write enable and the pointer's count were both ``write_pending & rst_n``, with ``rst_n`` the output of the receive reset synchronizer, which falls at any time against ``rx_clk``. The two took it through paths of different delay. Zero-delay simulation cannot show the race, so a structural check stands in. ``make reset-holds`` (``scripts/check_reset_holds.py``) reads each level's RTL, holds each synchronized reset asserted in turn, and fails on every register whose next state depends on that reset through logic without being cleared by it, and on every macro pin that the reset reaches. On the RTL of Release 1.1 (run ``holds-1``):

.. code-block:: text

   FAIL register wr_ptr_gray[0] depends on rx_reset_n through logic
   ...
   FAIL register u_write_control.write_count[7] depends on rx_reset_n through logic
   FAIL macro u_ram_0.u_macro (fakeregfile_128x64) depends on core_reset_n, rx_reset_n through logic
   ...

The macros also took the core reset, through the read enable. Both now take registers alone: ``write_pending`` for the write, so a write pending at the first reset edge is taken and counted, and ``rd_en`` for the read. The check passes on both levels (175 registers and macros in the partition, 169 at the top, none allowed), and the partition's sign-off plants the released write enable (``write_counted_through_reset``), which the check catches.

Thresholds at a lock decision (R32)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The valid detector read the core-domain thresholds without a synchronizer in every receive cycle and loaded ``locked``, ``lock_select`` and ``end_phase`` from one decision through separate cones. The thresholds now pass a two-stage synchronizer for each bit and are used after three equal samples, and the flit cut takes its phase from ``lock_select``. The partition's crossing entry for the thresholds is now a synchronizer. That entry, put on the synthesized and floorplanned netlist of the RTL of Release 1.1 with its own constraints, fails the crossing check (run ``xing-1``):

.. code-block:: text

   FAIL  crossings    10 of 11 items passed
         fail synchroniser/ctrl_lock_threshold: logic ahead of u_valid_detector.end_phase[0] joins
         ctrl_lock_threshold[0], ctrl_lock_threshold[1], ctrl_lock_threshold[2] and 1 more and can glitch ...

The repaired partition passes it with 13 of 13 items (``rx12-s1``).

Layout
------

The first partition sign-off of the new layout (run ``rx12-s0``, stopped after its logic checks) found 16 unlisted crossings from ``u_mbist_engine.mem_write`` to the register files' ``wen_in`` in func and capture. Synthesis had built the write-enable mux as an AO21 fed by an OA21, whose consensus term keeps the engine's enable on the pins whatever the select. The floorplan stage now rebuilds that form as an AO22 as well, as it does the OA222 form (review row R29). The first top layout stopped at global route (run ``top12-f1``) on STA-3793, because the top's case analysis of the TAP's mode tied the partitions' new ``bist_mode`` checks. The top no longer holds the mode, since only synchronizers take it.

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.1 (``rx11-r2``)
     - partition 1.2 (``rx12-s1``)
     - top 1.1 (``top11-r2``)
     - top 1.2 (``top12-s1``)
   * - cells after synthesis
     - 15,459 and 323 spares
     - 15,538
     - 15,212 and 1,102 spares
     - 15,247
   * - placed standard cells
     - 19,257
     - 19,183
     - 25,276
     - 24,665
   * - setup at SS
     - 0 (end lockup latch)
     - 0 (end lockup latch)
     - +82.6 ps
     - +150.3 ps
   * - hold at FF
     - +8.1 ps
     - +8.2 ps
     - +6.5 ps
     - +3.0 ps
   * - power, workload window
     - 58.44 mW
     - 58.53 mW
     - 285.80 mW
     - 286.38 mW
   * - static drop
     - 0.342%
     - 0.373%
     - 1.385%
     - 1.387%
   * - latency, throughput
     - 10.95 cycles, 1 flit a cycle
     - 10.95 cycles, 1 flit a cycle
     - 10.95 cycles, 1 flit a cycle
     - 10.95 cycles, 1 flit a cycle
   * - BIST through the TAP (bench)
     - 3,531 core cycles
     - 3,531 core cycles
     - 3,531 core cycles
     - 3,531 core cycles

The top keeps less hold margin at FF than 1.1 (+3.0 ps against +6.5 ps), on a scan hop between two flip-flops of ``u_output_slice_1``, and flat timing gives the same +3.0 ps on that path. Flat timing first failed (run ``flat-7a``): the flat script read none of the partitions' exceptions, so the new crossings of the handover were timed as plain paths (hold -1.5 ps at FF from ``u_hold_sync/stage_2`` to ``u_hold_acknowledge_sync/stage_1``), and nothing held the partitions' select register, so in mbist the receive data paths into the register files were timed against ``core_clk`` (hold -35.0 ps). The script now applies the partitions' case analysis of the select and the handover's two bounds, and every mode meets at SS and FF (run ``flat-7``):

.. code-block:: text

   mode     corner   setup_ps setup_tns_ps    hold_ps  hold_tns_ps across_setup  across_hold
   func     slow          0.0          0.0       19.6          0.0        184.6         88.6
   func     fast            -            -        3.0          0.0            -         44.2
   shift    fast            -            -        3.0          0.0            -         26.3
   mbist    fast            -            -        3.0          0.0            -         44.2

The project steps on the record runs' layouts passed (run ``steps12-1``): four-state power-up at both levels (11 and 82 signals judged), the scan shift of every chain at both levels, BIST on the whole netlist (done 1,341 core cycles after the start, 3,031 for the whole sequence) and its planted-fault twin, and the target scripts (SLVT 0.47% and 2.06%, channels 5.112 um, partition chains of 458 flops and top chains of 411 or 412, IR sum 1.761%, partition utilization 56.01%).

Release run (``rel-6``)
-----------------------

A first release run, ``rel-5``, ran ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit 4da859b and ended with every step passed in 75 min 26 s: SIGNOFF PASS ``rx_module`` with 30 checks (``rx12-r1``) and ``rxdk_top`` with 31 (``top12-r1``). The machine was replaced before its figures were compared with the record runs, and its reports went with it, so it is listed in ``runs.csv`` and no figure here is taken from it. CI passed on the same commit in 14 min 10 s (``ci-15``).

On the new machine CI failed once, on commit b935ab4, which changes only documents (``ci-16``): ``make bench-sim`` runs four bench runs at a time in one folder, and each wrote the same file list while another could be reading it, so ``test=mbist_sweep`` got an empty list and stopped with ``-top names no module``. The same race failed 1 of 6 ``make bench-sim`` runs in the main checkout. Commit aa68e27 gives each run a file list of its own name, and 9 of 9 runs then passed (``bsim-2``), as did CI on that commit in 8 min 42 s (``ci-17``).

From a fresh clone of commit aa68e27, with ``build/`` a link to an empty folder, ``make signoff SIGNOFF_FLAGS=--release`` ran from 16:16:51 to 16:53:04 UTC (36 min 13 s, with 8 threads a layout run):

- ``rx12-r2``: SIGNOFF PASS ``rx_module``, 30 checks with the release bars, the record compared (20 of 20 rows), faults 4 of 4. Every figure of its report equals that of ``rx12-s1`` except ``rtl_simulation_s`` (6.5 s).
- ``top12-r2``: SIGNOFF PASS ``rxdk_top``, 31 checks with the release bars, the record compared (21 of 21 rows), faults 5 of 5. Every figure equals that of ``top12-s1`` except ``rtl_simulation_s`` (5.3 s).
- ``make bench-sim`` passed all twelve runs, flat timing gave the table of ``flat-7``, and the scan shift of every chain at both levels, the four-state runs (11 and 82 signals judged), BIST on the whole netlist (done 1,341 core cycles after the start, 3,031 for the whole sequence) with its planted-fault twin, ``make targets`` (SLVT 0.47% and 2.06%, channels 5.112 um, IR sum 1.761%, utilization 56.01%) and ``make handoff`` (5 copies, 9 comparisons) all passed.

.. code-block:: text

   SIGNOFF PASS rx_module: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS rxdk_top: 31 passed; not applicable: frozen, antenna, rebuilt

Not run or not checked
----------------------

- The races of R31 and R32 are shown by structure, not by simulation with delays. No gate-level run with timing was made.
- ``test=mbist_sweep`` puts the mode's update edge on a grid of sixteenths of a core cycle, with four receive phase patterns and less than one cycle of module skew. It allows one core edge more than the repaired RTL needs before the last flit, and it does not check the wait before the engines start.
- The spare stage and the metal-only ECO rehearsal were not run on the new layout. They run at commit 8a7e41d, on the layouts of the RTL of Release 1.1.
