Release 1.1 runs
================

Release 1.1 is Release 1.0 with spare clusters on both levels, added as an ECO on the routed 1.0 databases (Plan, section Release 1.1). These runs build the spares, sign off both levels and rehearse a metal-only ECO on them. The table of all runs is ``runs.csv``.

Spare cells (``spare-1``)
-------------------------

``make spares-rx_module`` and ``make spares-rxdk_top`` at commit 69ea314, from the 1.0 databases of the same commit, 8 threads a session. Each level's set was chosen from the function counts of its own 1.0 netlist (``build/NAME_spares/reports/spare_set.txt``). The counts that decided the two extra complex gates and the drive strengths, from the partition's netlist:

.. code-block:: text

     inv    INVx1_ASAP7_75t_L        x2  (4209 in the netlist)
     buf    BUFx8_ASAP7_75t_L        x1  (2042 in the netlist)
     ao32   AO32x1_ASAP7_75t_L       x1  (4968 in the netlist)
     ao21   AO21x1_ASAP7_75t_L       x1  (815 in the netlist)
     dff    SDFHx1_ASAP7_75t_L       x2  (3075 in the netlist)

The top takes BUFx4 and XNOR2x2 where the partition takes BUFx8 and XNOR2x1. Both stages routed with 0 violations, and their timing summaries match 1.0's to 0.4 ps. The spare check (``scripts/check_spares.py``, run by ``make targets``) on the final DEFs:

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - clusters, whole
     - 17
     - 58
   * - spare cells
     - 323
     - 1,102
   * - spare area
     - 41.39 um\ :sup:`2`
     - 136.15 um\ :sup:`2`
   * - share of standard-cell area
     - 1.52% (band 1 to 2%)
     - 4.10% (band 2.5 to 4.5%)
   * - largest distance to a whole cluster
     - 23.73 um
     - 24.03 um
   * - spare inputs not on a tie cell
     - 0
     - 0

The counts are those that the planner derived, band by band and channel by channel (Plan, section Spare clusters). They are higher than the first estimates (a dozen and about 40) for two reasons. The 1.0 rows are full in places, so three partition centres had to move to find room for a cluster. Each of the top's nine channels beside the capture RAM pairs also needs two or three clusters of its own, besides the 37 clusters that cover its three bands. The first attempt placed the spares with the legalizer, which scattered a cluster over 2 to 5 um and left one cell 25.002 um from its nearest whole cluster. The stage now places each spare on the free site nearest to its cluster's centre. An earlier planner read only the last segment of each row, so it saw the partition's channels as full and failed to find sites there.

Sign-off of 1.1 (``rx11-s1``, ``top11-s1``)
-------------------------------------------

``signoff run signoff/rx_module_spares.toml --record`` and then ``signoff/rxdk_top_spares.toml --record``, on the layouts of ``spare-1``. Both gave SIGNOFF PASS (30 and 31 checks), and their records are the ``rx_module_spares`` and ``rxdk_top_spares`` rows of ``signoff.csv``. The ``frozen`` check compared each level with its 1.0 DEF:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 224 s
           note: clock_tree: frozen.except allows 34 changes
           note: logic: frozen.except allows 34 changes

The 34 changes in the partition are its spare flip-flops, with their clock pins tied low (116 at the top). Ports, pins, pin order, outline, placement, clock tree and logic show 0 changes, and no exception is left unused.

1.1 beside 1.0
--------------

1.0 figures are from ``rx-r1`` and ``top-r1`` (``rel-2``), repeated in ``rel-3``. 1.1 figures are from ``rx11-s1`` and ``top11-s1``. Flat timing is ``flat-4`` for 1.0 and ``flat-6`` for 1.1.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 partition
     - 1.1 partition
     - 1.0 top
     - 1.1 top
   * - setup slack at SS (sign-off)
     - 0 (end lockup latch)
     - 0 (end lockup latch)
     - +82.8 ps
     - +82.6 ps
   * - hold slack at FF
     - +8.1 ps
     - +8.1 ps
     - +6.5 ps
     - +6.5 ps
   * - power at TT, workload window
     - 58.44 mW
     - 58.44 mW
     - 285.80 mW
     - 285.80 mW
   * - static drop VDD, VSS (limit, share kept)
     - 0.310%, 0.342% (0.6%, 43%)
     - 0.310%, 0.342% (0.6%, 43%)
     - 1.385%, 1.106% (1.8%, 23%)
     - 1.385%, 1.106% (1.8%, 23%)
   * - utilization, floorplan check
     - 55.70%
     - 56.17% (band 54 to 58%)
     - 
     - 
   * - placed standard cells
     - 18,934
     - 19,257
     - 24,174
     - 25,276
   * - standard-cell area
     - 2,674.3 um\ :sup:`2`
     - 2,715.6 um\ :sup:`2`
     - 3,198.9 um\ :sup:`2`
     - 3,335.1 um\ :sup:`2`
   * - wire length
     - 97,929 um
     - 98,182 um
     - 451,944 um
     - 452,712 um
   * - cells added, removed, resized, moved (``frozen``)
     - 
     - 323, 0, 0, 0
     - 
     - 1,102, 0, 0, 0
   * - nets rerouted (``frozen``)
     - 
     - 46
     - 
     - 239
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The whole block has 102,304 placed standard cells in 1.1 (4 x 19,257 and 25,276), against 99,910 in 1.0. The sum of the static drops stays 1.727% against 2.4%.

Project steps of 1.1 (``flat-6``, ``steps11-1``)
------------------------------------------------

The project steps ran on the layouts of ``spare-1`` and the runs ``rx11-s1`` and ``top11-s1``, with the inputs that ``make signoff`` gives them (``RELEASE_1.1`` in the Makefile). Every step passed:

.. code-block:: text

   mode     corner   setup_ps setup_tns_ps    hold_ps  hold_tns_ps across_setup  across_hold
   func     slow          0.0          0.0       13.1          0.0        165.1         77.8
   func     fast            -            -        6.5          0.0            -         33.6
   shift    slow          0.0          0.0       13.1          0.0         89.6         66.6
   shift    fast            -            -        6.5          0.0            -         26.6
   capture  slow          0.0          0.0       13.1          0.0         89.6         77.8
   capture  fast            -            -        6.5          0.0            -         33.6
   mbist    slow          0.0          0.0       13.1          0.0        165.1         77.8
   mbist    fast            -            -        6.5          0.0            -         33.6

- Flat timing: every mode met at SS and FF. Setup is 0 only at the partitions' end lockup latches, as in 1.0 (``flat-4``), and across the partition pins setup has +89.6 ps and hold +26.6 ps against +90.0 ps and +26.4 ps in 1.0.
- Scan shift: every chain of both levels and of the whole shifts its length, with the spare flip-flops on no chain.
- Four-state power-up: both levels pass (11 signals judged in the partition, 82 at the top).
- BIST on the whole netlist: all 40 macros pass, done 1,341 core cycles after the start. The planted-fault twin sets exactly its two fail bits.
- Target scripts: SLVT 0.33% and 1.59%, channels 5.112 um, every chain within 1.001 times its mean, IR sum 1.727% against 2.4%, the floorplan checks with 56.17% partition utilization, and the spare check of both levels.
- Hand-off: the five partition copies match the 1.0 floorplan record (LEF only) and the inputs of ``top11-s1``, and the 1.1 pins equal the 1.0 pin order.

The release run (``rel11-1``)
-----------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit 2207d15, with ``build/`` a link to an empty folder, from 14:41 to 16:15 UTC: 93 min 50 s of wall time, with the layout sessions at 8 threads. For part of that time the machine also ran the project steps of ``steps11-1`` and CI, so the time is longer than the run alone would take. The run built both levels' 1.0 databases by their own rules, the spares of both levels, and then:

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - main figures
   * - ``signoff run signoff/rx_module_spares.toml --release`` (``rx11-r1``)
     - SIGNOFF PASS, 31 checks (N/A: antenna, rebuilt, levels)
     - every figure of ``rx11-s1``, the record compared
   * - ``signoff run signoff/rxdk_top_spares.toml --release`` (``top11-r1``)
     - SIGNOFF PASS, 32 checks (N/A: antenna, rebuilt)
     - every figure of ``top11-s1``, the record compared, faults 5 of 5
   * - ``make flat-timing``
     - pass
     - the table of ``flat-6``
   * - ``make scan-shift``, ``make fourstate``
     - pass
     - every chain at both levels and through the whole; 11 and 82 signals judged
   * - ``make bist-netlist``, ``make bist-netlist-fault``
     - pass
     - done 1,341 core cycles after the start; the two planted stuck bits set exactly their fail bits
   * - ``make targets``
     - pass
     - spare check of both levels as ``spare-1``, IR sum 1.727%, partition utilization 56.17%
   * - ``make handoff``
     - pass
     - 5 partition copies match the 1.0 record (LEF) and the inputs of ``top11-r1``; pins equal 1.0's

CI (``bash .ci/run`` with an empty home folder, from a fresh clone of commit a21b9f0) passed in 13 min 38 s with 70 own checks, while ``rel11-1`` was running (``ci-11``). It passed again on commit e563600, which holds the records of every run here, in 12 min 2 s with 73 own checks (``ci-12``).

Metal-only ECO rehearsal (``eco-1``)
------------------------------------

``make eco-realign_guard views-realign_guard gds-realign_guard`` at commit 69ea314, from the 1.1 partition of ``spare-1``. The patched RTL copy synthesizes to 15,498 cells by the sign-off's count, 39 more than the released 15,459, and synthesis builds the guard as one OR2 of the two QN nets. The stage took the OR2 of cluster c15, 10.1 um from the synchronizer's last stage:

.. code-block:: text

   realign guard: spare spare_c15_or2_0, 10.12 um from u_realign_sync\/stage_2$_DFF_P_
   realign guard: scan input u_write_control\/wr_ptr_gray\[7\]$_DFF_P_/SI stays on _03594_
   realign guard: _20801_/A moves to eco_realign_guarded_n
   ...
   realign guard: 4 nets to route, 20151 held as special wiring
   splice: 4 nets routed anew, 0 vias added from the scratch session

The scratch session routed the four nets with 0 violations, and the chains traced from the ECO's netlist equal those of 1.1. No spare flip-flop is used, so the clock tree has no exception.

.. list-table::
   :header-rows: 1

   * - rerouted net
     - pins
     - wire length
   * - ``_03594_`` (synchronizer's QN, the next scan input and the OR2)
     - 3
     - 10.98 um
   * - ``_00037_`` (``reset_delay[4]``'s QN, its loads and the OR2)
     - 6
     - 16.09 um
   * - ``eco_realign_guarded_n`` (the OR2's output and the eight moved loads)
     - 9
     - 13.02 um
   * - ``spare_c15_low`` (tie-low of cluster c15, two inputs fewer)
     - 24
     - 6.51 um

The ``frozen`` check against the 1.1 DEF passed all 27 items (``--only lock,design,equiv,frozen``): 0 cells added, removed, resized or moved, 4 nets rerouted, and every layer equal apart from the ECO's nets. The layers that they change, and so the masks of a respin, are M1 to M4 and V1 to V3:

.. code-block:: text

   PASS  frozen       27 of 27 items passed, 86 s
           note: layer/M1: frozen.except allows 4 changes
           note: layer/V1: frozen.except allows 4 changes
           note: layer/M2: frozen.except allows 4 changes
           note: layer/V2: frozen.except allows 4 changes
           note: layer/M3: frozen.except allows 4 changes
           note: layer/V3: frozen.except allows 4 changes
           note: layer/M4: frozen.except allows 4 changes

The flow's timing summary of the ECO layout equals 1.1's in every scene (hold +8.5 ps at FF by the flow's extraction). The partition's Liberty models beside 1.1's (``eco/realign_guard/compare_liberty.py``):

.. list-table::
   :header-rows: 1

   * - corner
     - tables
     - changed
     - by more than 0.1 ps
     - largest change
   * - slow
     - 6,810
     - 2,764
     - 12
     - 0.45 ps (``wr_ptr_gray[4]`` from ``rx_clk``)
   * - fast
     - 6,810
     - 2,745
     - 12
     - 0.29 ps (``rd_data[333]`` from ``core_clk``)

The small changes come from the coupling of the four new wires on their neighbours, which the fresh extraction sees. For scale, 1.1 against 1.0 changed the slow model by up to 0.74 ps.

The first try of the rehearsal's faults failed both: the planted faults patch the released RTL, while the rehearsal's design reads the patched copy under ``build/``, so no fault reached the bench. Each fault of the rehearsal configurations now remakes that copy, and both partition faults are caught.

Rehearsal sign-off (``rxg-s1``)
-------------------------------

``make rehearsal`` ran in the clone of ``rel11-1`` after the release run, at commit a21b9f0, and rebuilt the rehearsal from that clean build: the patched copy, its synthesis, the ECO stage, the views and both GDS streams. Its first run (``eco-2``) failed only the ``record`` check of ``signoff/rx_module_guard.toml``, because a run without ``--record`` needs a row in ``signoff.csv``:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rx_module_guard: run once with --record, and commit it
   SIGNOFF FAIL rx_module_guard (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

``make rehearsal SIGNOFF_FLAGS=--record`` then ran in the same clone, beside the 1.0 run ``rel-4``, and the partition gave SIGNOFF PASS with 30 checks (``rxg-s1``). Its rows are the ``rx_module_guard`` rows of ``signoff.csv``. Equivalence was proved against the patched synthesis, the bench and the gate-level runs passed on the patched copy and on the ECO netlist, both planted faults were caught, and ``frozen`` passed 27 of 27 items as in ``eco-1``. Its slacks equal those of ``rx11-r1``: setup 0 at the end lockup latch of chain 7 and +81.1 ps at ``status_enabled``'s port at SS, hold +26.0 ps at SS and +8.1 ps at FF. Power is 58.44 mW, the drop 0.310% on VDD and 0.342% on VSS, and the wire length grows by 17.6 um to 98,200 um.

The rehearsal's top (``topg-s1``) ran next in the same ``--record`` run, with the 1.1 top DEF copied to ``build/rxdk_top_guard/`` and streamed with the rehearsal partition's GDS. Every check passed except ``frozen``, which stopped before comparing:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 31 s
           error run: frozen.start is the final layout itself
   SIGNOFF FAIL rxdk_top_guard (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, record

The plan asks for exactly that: the rehearsal's top is the 1.1 top database unchanged, so the DEF that the sign-off reads is the 1.1 top DEF. The check treats a start equal to the final layout as an error, so it cannot serve this case. It stood in ``signoff/pending`` with a reason that started with ``tool:``, and ``make frozen-rxdk_top_guard`` stood in for it. That reason was not true of the command: a comparison of a layout with itself proves nothing, and the rehearsal top now compares with the 1.0 top as the 1.1 top does (section Rehearsal top against the 1.0 top, below; review row S7). That target finds the rehearsal top's DEF equal to the 1.1 top's byte for byte, which keeps its netlist, placement, base layers, pins and outline, and it fails on a changed and on a missing file (``tests/run_checks.sh``). The other figures of ``topg-s1`` equal those of ``top11-r1``: setup +82.6 ps at SS, hold +6.5 ps at FF, 285.80 mW, and a drop of 1.385% on VDD and 1.106% on VSS. The ``levels`` check found ``rxg-s1`` passed on the same GDS and RTL.

Rehearsal project steps (``steps-g1``)
--------------------------------------

The project steps of ``make rehearsal`` ran in the same clone on the rehearsal partition and the 1.1 top, with the parasitics and netlists of ``rxg-s1`` and ``topg-s1`` (``REHEARSAL`` in the Makefile), commit 075a416. Every step passed:

.. code-block:: text

   mode     corner   setup_ps setup_tns_ps    hold_ps  hold_tns_ps across_setup  across_hold
   func     slow          0.0          0.0       13.1          0.0        165.1         77.8
   func     fast            -            -        6.5          0.0            -         33.6
   shift    slow          0.0          0.0       13.1          0.0         90.5         66.6
   shift    fast            -            -        6.5          0.0            -         26.6
   capture  slow          0.0          0.0       13.1          0.0         90.5         77.8
   capture  fast            -            -        6.5          0.0            -         33.6
   mbist    slow          0.0          0.0       13.1          0.0        165.1         77.8
   mbist    fast            -            -        6.5          0.0            -         33.6

- Flat timing: every mode met at SS and FF, the same as ``flat-6`` apart from setup across the partition pins in shift and capture, +90.5 ps against +89.6 ps.
- Scan shift: every chain of both levels and of the whole shifts its length, so the ECO left the chains as they were.
- Four-state power-up, and BIST on the whole netlist (done 1,341 core cycles after the start): pass.
- Target scripts (``make targets-rehearsal``): pass, with the IR sum at 1.727% and the partition's utilization at 56.17%.

Release 1.0 on the same commit (``rel-4``)
------------------------------------------

``make signoff-1.0 SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit 2207d15, the commit of ``rel11-1``, with ``build/`` a link to an empty folder, from 16:29 to 18:23 UTC (114 min 3 s, beside the rehearsal's sign-off runs, which slowed both). It signs off Release 1.0 by the same steps as before under the new target names. Both levels gave SIGNOFF PASS with the release bars, ``rx_module`` with 30 checks (``rx-r3``) and ``rxdk_top`` with 31 (``top-r3``), with every figure of ``rx-r1`` and ``top-r1``. Flat timing gave the table of ``flat-4``, and the scan shift, four-state runs, BIST on the whole netlist with its planted-fault twin, ``make targets-1.0`` and ``make handoff-1.0`` (five copies, nine comparisons) all passed.

With the pending row in place, ``signoff run signoff/rxdk_top_guard.toml`` ran again in the same clone at commit 075a416 (``topg-1``). It compared the record rows of ``topg-s1`` and passed every other check:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN rxdk_top_guard (not signed off): 31 passed; open: frozen; not applicable: antenna, rebuilt

``make frozen-rxdk_top_guard`` in the same build printed ``PASS build/rxdk_top_guard/finish.def equals build/rxdk_top_spares/finish.def``. The rehearsal therefore has SIGNOFF PASS for its partition and SIGNOFF OPEN for its top, on the ``tool:`` row alone.

Rehearsal top against the 1.0 top (``topg-s2``)
-----------------------------------------------

At commit 138df27, ``signoff/rxdk_top_guard.toml`` took the 1.1 top's own ``[frozen]`` table: start at the 1.0 top DEF, keep ports, pins, pin order, outline, placement, clock tree and logic, with ``spare_*`` as the only exception, and the row of ``signoff/pending`` was removed (the file is gone, as nothing else was pending). ``make rehearsal`` now requires SIGNOFF PASS of both rehearsal levels, and still runs ``make frozen-rxdk_top_guard``, which finds the rehearsal top's DEF equal to the 1.1 top DEF byte for byte.

``signoff run signoff/rxdk_top_guard.toml --record`` ran at commit 8a7e41d, in a clone whose ``build/`` was the rehearsal build of ``rel11-1`` (the partition's run there is ``rxg-s1``), 8 threads, 68 min beside the release run ``rel12-1``. It gave SIGNOFF PASS with 31 checks:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 271 s
   PASS  faults       7 of 7 items passed, 235 s
   figures: ... power_mw=285.8 period_ns=1 setup_slack_ns=0.08255 hold_slack_ns=0.006504 ...
   SIGNOFF PASS rxdk_top_guard: 31 passed; not applicable: antenna, rebuilt, record

``frozen`` gave the figures of ``top11-r1``: 1,102 cells added and 0 removed, resized or moved, 239 nets rerouted, with 0 changes in each kept item and no exception unused. The rows it wrote for ``rxdk_top_guard`` equal those already in ``signoff.csv``, so the file kept them. Its other figures equal those of ``top11-r2`` (below) to 0.003 ps in slack and 0.001 mW in power, which come from the rehearsal partition's own views and run. The cell count of all levels is 156 higher, since each of the four partitions' synthesis holds the guard (15,498 cells against 15,459), and ``rtl_simulation_s`` is 8.3 s. The faults check caught the two new planted faults of the reset bench (``runs/r27_reachability.rst``) with the five older ones.

Release run on commit 8a7e41d (``rel12-1``)
-------------------------------------------

Commit 8a7e41d holds the new reset bench (``runs/r27_reachability.rst``, section Reset bench after Release 1.1) and the rehearsal top's new ``[frozen]`` table, and changes no file that builds 1.1. From a fresh clone of it, with ``build/`` a link to an empty folder, ``make signoff SIGNOFF_FLAGS=--release`` ran from 19:39 to 21:23 UTC (103 min 7 s, beside ``topg-s2``, ``fn-2`` and CI), and then ``make rehearsal`` in the same clone.

- ``rx11-r2``: SIGNOFF PASS ``rx_module_spares``, 31 checks with the release bars. Every figure of its report equals that of ``rx11-r1`` except ``rtl_simulation_s``, 9.4 s against 9.9 s.
- ``top11-r2``: SIGNOFF PASS ``rxdk_top_spares``, 32 checks with the release bars, the faults check 7 of 7 with the two new planted faults. Every figure equals that of ``top11-r1`` except ``rtl_simulation_s``, 10.4 s against 10.2 s.
- Flat timing gave the table of ``flat-6`` (setup 0 only at the end lockup latches, hold +6.5 ps at FF, across the partition pins +89.6 ps setup and +26.6 ps hold), and the scan shift, four-state runs, BIST on the whole netlist with its planted-fault twin, ``make targets`` and ``make handoff`` all passed.
- ``rxg-2``: SIGNOFF PASS ``rx_module_guard``, 31 checks, the record of ``rxg-s1`` compared (20 of 20 rows). Every figure equals that of ``rxg-s1`` except ``rtl_simulation_s`` (10.4 s).
- ``topg-2``: SIGNOFF PASS ``rxdk_top_guard``, 32 checks, the record compared (21 of 21 rows) and ``frozen`` 8 of 8 against the 1.0 top (1,102 cells added, 0 removed, resized or moved). Every figure equals that of ``topg-s2`` except ``rtl_simulation_s`` (9.7 s). ``make frozen-rxdk_top_guard`` printed ``PASS build/rxdk_top_guard/finish.def equals build/rxdk_top_spares/finish.def``.
- ``steps-g2``: the rehearsal's project steps passed, with the table of ``steps-g1`` (across the partition pins +90.5 ps setup and +26.6 ps hold in shift), the scan shift of every chain at both levels, the four-state runs, BIST on the whole netlist and ``make targets-rehearsal``. ``make rehearsal`` took 57 min 46 s and ended at 22:20 UTC.

CI (``bash .ci/run`` with an empty home folder, from a fresh clone) passed on commit 7c7c7f3 in 14 min 16 s beside ``rel12-1`` (``ci-13``), and on commit d56cb48, which holds the records of ``rel12-1``, in 9 min 57 s (``ci-14``), each with 73 own checks.
