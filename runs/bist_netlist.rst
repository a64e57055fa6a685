Memory BIST on the final netlists
=================================

We ran the memory BIST of all 40 macros on the final netlists of both levels together, the top's netlist with the partition's netlist in its four places, started and read through the TAP from ``trst_n`` low. The netlists are those of the layouts signed off as ``rx-s6`` (commit 773250e) and ``top-s4`` (commit f2650e4). The testbench, the report script and the macro models are those of this change, on commit 8a9b760. The scan and BIST description, section Memory BIST, explains the run and holds the table of all 40 results.

Commands, each with its own folder outside the repository::

    make bist-netlist BIST_NETLIST_DIR=/var/cache/rxdk-hB
    make bist-netlist-fault BIST_NETLIST_DIR=/var/cache/rxdk-hB

Results
-------

The clean run passed. Its report (``clean/report.txt``)::

    planted: none
    cycles: done seen 1341 core cycles after the start (not yet at 1221), whole sequence through the TAP 3031 of 20000, 11 status reads
    fail bits not passing: 0 of 40
    verdict: PASS

The fault run planted bit 41 of ``u_module_3/u_ram_2/u_macro`` and bit 130 of ``u_capture_ram_5/u_macro`` at 0. Exactly their fail bits were set, and the same transcript judged as a clean run failed on both::

    fail bits not passing: 2 of 40 (26 u_module_3/u_ram_2/u_macro, 37 u_capture_ram_5/u_macro)
    verdict: PASS
    PASS bist-netlist fault
    judged as a clean run:
    ...
    verdict: FAIL
    FAIL fail bit 26 (u_module_3/u_ram_2/u_macro) set
    FAIL fail bit 37 (u_capture_ram_5/u_macro) set

.. list-table::
   :header-rows: 1

   * - run
     - fail bits set
     - start to done (core cycles)
     - whole sequence (core cycles)
     - verdict
     - wall time
   * - ``bist-netlist``
     - none
     - 1,341
     - 3,031
     - pass
     - 4.6 s
   * - ``bist-netlist-fault``
     - 26 and 37, as planted
     - 1,341
     - 3,031
     - pass, and fail when judged as clean
     - 5.3 s
   * - one stuck bit in each macro in turn, 40 runs
     - exactly the planted macro's bit, every time
     - 1,341
     - 3,031
     - pass
     - 2 min 52 s in all

The wall times include building the simulation, with 4 threads on a machine that other runs were loading (load average about 10), and each run peaked at 330 MB. The testbench run ``test=mbist`` on the same netlists also passed, with 3,531 core cycles as on the RTL.

Choices
-------

The simulator of the team read the 100,000-cell netlists in four states with no trouble, so no other simulator was tried. The bench's own ``test=mbist`` takes a done bit of x as not done without failing and compares all fail bits with one expected value, so the run has its own test in ``tb/rxdk_bist_tb.sv``. It checks every bit shifted out on ``tdo`` for x and z and prints each status bit for the report. Planting two stuck bits in one run needed the macro models to accept a list of ``PATH:BIT`` entries. The sign-off bench checks of both levels passed after that change (``build/signoff/hB_bench``, 20 of 20 items, and ``build/signoff/hB_bench_rx_module``, 16 of 16).

A run with 10 ps on every flip-flop and latch output, as the scan shift simulation uses to keep the order in which zero-delay clock trees settle out of the result, gave the same 40 results and cycles, but the testbench then reports ``tdo`` changing 10 ps after the falling edge of ``tck``, so the runs are at zero delay.

Not checked
-----------

- Timing of any kind, because the cells have no delays.
- The macros themselves. The models are behavioural, and a planted fault is a data bit held at 0 on writes.
- The netlist runs are not in ``tests/run_checks.sh``. They take about 5 s each but need the final netlists, which CI does not build. The checks run there judge stored transcripts of these runs and stand-in netlists that are missing, truncated, without ``rx_module``, or whose TAP shifts out only 0 or x.

Release run
-----------

The release run (``rel-2``, ``runs/release_runs.rst``) ran both targets from an empty build folder on the final netlists of Release 1.0 (commit c887bc9), which the sign-off runs ``rx-r1`` and ``top-r1`` passed. Both passed with the same reports as above: no fail bit in the clean run, exactly bits 26 and 37 with the two planted faults, 1,341 core cycles from start to done and 3,031 for the whole sequence. The 40 runs with one planted bit each were not repeated there.
