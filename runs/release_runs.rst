Release 1.0 runs
================

These runs sign off the design as released: both levels rebuilt from a clean checkout, both sign-offs, the release bars and every project check on the final layouts, by the one command ``make signoff``. The table of all runs is ``runs.csv``.

The record run (``rel-1``)
--------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit a69fd61 with ``build/`` a link to an empty folder, 8 threads a layout session. It rebuilt the partition (flow to GDS and views) and the top, and both sign-offs passed with ``--record``:

- ``rx-s7``: SIGNOFF PASS ``rx_module``, 29 checks.
- ``top-s5``: SIGNOFF PASS ``rxdk_top``, 30 checks, with ``rx-s7`` as the partition's run.

The two records are ``runs/signoff.csv`` as committed in c887bc9. The machine was stopped while the run's flat timing was in progress, and its build folder was lost with it, so the rest of ``rel-1`` (flat timing, scan shift, four-state, BIST on the netlist, target scripts, hand-off) did not finish, and no report of it is kept beyond the figures in ``runs/signoff.csv``. Those figures equal the ones of ``rel-2`` below to the last digit.

The release run (``rel-2``)
---------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit c887bc9, with ``build/`` a link to an empty folder, from 06:06 to 06:57 UTC: 49 min 53 s of wall time (368 min of CPU), with the layout sessions at 8 threads and flat timing at four sessions. ``--release`` also runs the faults marked for release and judges the record, and leaves nothing open. Commit c887bc9 differs from a69fd61 only in ``runs/signoff.csv`` and in records and documents, so its layouts are those of ``rel-1``.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - main figures
   * - partition flow to GDS and views
     - built
     - 18,934 placed standard cells, besides the 8 register files
   * - ``signoff run signoff/rx_module.toml --release`` (``rx-r1``)
     - SIGNOFF PASS, 30 checks (N/A: frozen, antenna, rebuilt, levels)
     - setup 0 at the end lockup latch of chain 7 (time borrowing), +81.1 ps on the worst flip-flop path (``u_frame_control/status_enabled`` to its port) and +137.2 ps register to register, at SS; hold +8.1 ps at FF; 58.44 mW; drop 0.310% VDD, 0.342% VSS; 0 DRC, LVS clean; coverage 100% lines, 99.1% branches; mutants 96.7%, control 95%; die 8,956.9 um2
   * - top flow to GDS and views
     - built
     - 24,174 placed standard cells, besides the 4 partitions and 8 capture RAMs
   * - ``signoff run signoff/rxdk_top.toml --release`` (``top-r1``)
     - SIGNOFF PASS, 31 checks (N/A: frozen, antenna, rebuilt)
     - setup +82.8 ps at SS, hold +6.5 ps at FF; 285.80 mW; drop 1.385% VDD, 1.106% VSS at the pins of ``u_module_2``; clock slew 36.6 ps, port registers within 29.1 ps of the mean; 0 DRC, LVS clean; coverage 99.7% lines, 99.4% branches; mutants 90%, control 90%; die 69,106 um2
   * - ``make flat-timing`` (``flat-4``)
     - pass
     - every mode met at SS and FF; setup 0 at the partitions' end lockup latches, +82.8 ps on flip-flop paths; hold +6.5 ps at FF; across the partition pins setup +90.0 ps and hold +26.4 ps
   * - ``make scan-shift``
     - pass
     - partition: 8 chains of 452 or 453 shift cycles; whole block: 8 chains of 2,219 to 2,224, each with its expected length and polarity
   * - ``make fourstate``
     - pass
     - 11 signals judged in the partition, 82 at the top
   * - ``make bist-netlist``
     - pass
     - 0 of 40 fail bits set; done 1,341 core cycles after the start; whole sequence through the TAP 3,031 of 20,000 core cycles
   * - ``make bist-netlist-fault``
     - pass
     - exactly fail bits 26 (``u_module_3/u_ram_2/u_macro``) and 37 (``u_capture_ram_5/u_macro``) set, and the same transcript fails when judged as clean
   * - ``make targets``
     - pass
     - SLVT 0.34% of partition cells, 1.66% of top cells; channels 5.112 um; scan chains within 1.001 and 1.000 of the mean; IR sum 0.342% + 1.385% = 1.727%; floorplan checks of both levels (utilization 55.70% by the floorplan check's own count)
   * - ``make handoff``
     - pass
     - both hand-off folders written (138 MB and 384 MB); 5 partition views match the top's floorplan record and sign-off, in 9 comparisons; 1,218 partition pins and 4,390 top pins in the pin orders

The whole block holds 99,910 placed standard cells (4 x 18,934 + 24,174), and 77,048 cells after synthesis as sign-off's ``synth_cells`` counts them (4 x 15,459 + 15,212).

Continuous integration
----------------------

``bash .ci/run`` on a clean clone with an empty ``HOME`` (``make test``) passed on the release commit c887bc9 in 8 min 41 s, with the release run loading the machine, and on 39c138d, which adds this record and the README of the release, in 7 min 38 s: 51 own checks passed, 0 failed.

Excerpts
--------

The partition's sign-off (``rx-r1``), without its notes::

    PASS  slack        84 of 84 items passed, 132 s
    PASS  ir           2 of 2 items passed, 406 s
    PASS  clocks       32 of 32 items passed, 547 s
    PASS  faults       1 of 1 items passed, 24 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=15459 die_area_um2=8956.9 core_area_um2=8894.3 cell_area_um2=2674.2
      wire_length_um=97929 power_mw=58.439 period_ns=1 setup_slack_ns=0 hold_slack_ns=0.008097 ...
    SIGNOFF PASS rx_module: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The top's (``top-r1``)::

    PASS  ir           2 of 2 items passed, 661 s
          drop/VDD  1.3851 % (at most 1.8), 9.7 mV at u_module_2 (305.676, 27.814)
          drop/VSS  1.1056 % (at most 1.8), 7.74 mV at u_module_2 (305.676, 27.79)
    PASS  drc          3 of 3 items passed, 1097 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       4 of 4 items passed, 36 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=15212 die_area_um2=69106 core_area_um2=69106 cell_area_um2=3198.9
      wire_length_um=4.5194e+05 power_mw=285.8 period_ns=1 setup_slack_ns=0.082805 hold_slack_ns=0.006514 ...
    SIGNOFF PASS rxdk_top: 31 passed; not applicable: frozen, antenna, rebuilt

Flat timing (``flat-4``, ``build/flat_timing/summary.rpt``)::

    mode     corner   setup_ps setup_tns_ps    hold_ps  hold_tns_ps across_setup  across_hold
    func     slow          0.0          0.0       13.1          0.0        165.2         77.6
    func     fast            -            -        6.5          0.0            -         33.5
    shift    slow          0.0          0.0       13.1          0.0         90.0         66.6
    shift    fast            -            -        6.5          0.0            -         26.4
    capture  slow          0.0          0.0       13.1          0.0         90.0         77.6
    capture  fast            -            -        6.5          0.0            -         33.5
    mbist    slow          0.0          0.0       13.1          0.0        165.2         77.6
    mbist    fast            -            -        6.5          0.0            -         33.5

The setup of 0.0 is, in every mode, the path from ``u_input_capture/data_captured[500]`` into ``scan_lockup_7_end`` in each of the four partitions, a latch that borrows the time it needs; the next path is +82.8 ps, the top's own worst. The worst hold is a scan path between two flit-slice registers of ``u_output_slice_2``, the same path and slack as the top's own sign-off, so flat timing finds nothing worse inside either level than its sign-off does.

Against the previous sign-off
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rx-s6`` / ``top-s4``
     - ``rx-r1`` / ``top-r1``
     - cause
   * - partition power, drop VDD / VSS
     - 58.30 mW, 0.302% / 0.336%
     - 58.44 mW, 0.310% / 0.342%
     - steady window
   * - top power
     - 284.8 mW
     - 285.8 mW
     - steady window
   * - top drop VDD / VSS
     - 1.798% / 1.571%
     - 1.385% / 1.106%
     - M5 straps every 2.7 um, M7 every 0.9 um over the partitions (``top-f5``)
   * - top setup / hold
     - +157.1 ps / +4.9 ps
     - +82.8 ps / +6.5 ps
     - rebuilt top; the worst setup path now ends at the configuration response register
   * - top placed cells, cell area
     - 24,376, 3,348.6 um2
     - 24,174, 3,198.9 um2
     - rebuilt top
   * - top clock slew, port skew
     - 34.5 ps, 24.5 ps
     - 36.6 ps, 29.1 ps
     - rebuilt top

Not run or left open
--------------------

- The report folders of ``rel-1`` were lost with the machine; only its figures in ``runs/signoff.csv`` stand.
- The capture RAMs and register files have typical-only views and no layout, so paths, power and the drop through them are estimates, as both sign-offs note.
- DRC at the top ran on the windows that sign-off draws, as in every top run; the markers in rules that stock blocks break too are not judged.
- The BIST run on the netlist has no cell delays, as the scan and BIST description states.

Release 1.0 again, with the reset sweep (``rel-3``)
---------------------------------------------------

R27 was closed as unreachable (``runs/r27_reachability.rst``), so the design stays as released and only the testbench, the protocol model, two sign-off faults and documents changed after c887bc9. ``make signoff SIGNOFF_FLAGS=--release`` ran once more from a fresh clone of commit 892b921, with ``build/`` a link to an empty folder, from 08:55 to 09:44 UTC: 49 min 0 s of wall time. Every step passed:

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - against ``rel-2``
   * - ``signoff run signoff/rx_module.toml --release`` (``rx-r2``)
     - SIGNOFF PASS, 30 checks (N/A: frozen, antenna, rebuilt, levels)
     - all 127 figures equal except the bench's RTL simulation time (6.5 s, was 3.9 s); gate-level runs 24 of 24 with the sweep in ``test=resets``; faults 2 of 2
   * - ``signoff run signoff/rxdk_top.toml --release`` (``top-r2``)
     - SIGNOFF PASS, 31 checks (N/A: frozen, antenna, rebuilt)
     - all 132 figures equal except the RTL simulation time (5.5 s, was 4.9 s); gate-level runs 24 of 24; faults 5 of 5, ``restart_ignores_module_down`` among them
   * - ``make flat-timing`` (``flat-5``)
     - pass
     - the same table as ``flat-4``
   * - ``make scan-shift``, ``make fourstate``
     - pass
     - the same chain lengths and polarities, 11 and 82 signals judged
   * - ``make bist-netlist``, ``make bist-netlist-fault``
     - pass
     - 0 of 40 fail bits, done after 1,341 core cycles, 3,031 for the sequence; exactly bits 26 and 37 in the fault run
   * - ``make targets``
     - pass
     - the same figures (SLVT 0.34% and 1.66%, channels 5.112 um, IR sum 1.727%)
   * - ``make handoff``
     - pass
     - 5 partition views match in 9 comparisons

The hand-off folders of ``rel-2`` and ``rel-3`` hold the same 34 and 36 files. Every file has the same checksum except the GDS and SPEF files of both levels, and those differ only in their time stamps: the SPEF files in their ``*DATE`` line, and the GDS files, with the dates of their library and structure records blanked, are equal byte for byte.

CI (``bash .ci/run`` with an empty home folder, from a fresh clone) passed on commit 29b6bb0, which holds the records of this run, in 7 min 46 s with 51 own checks.
