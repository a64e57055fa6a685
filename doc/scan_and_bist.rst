Scan chains and memory BIST
===========================

Production test of the block uses full scan and a March C- memory BIST. Every flip-flop outside the TAP and the reset synchronizers is a scan flip-flop on one of eight chains per level. The chains of the four partitions are threaded through the top, so the tester sees eight chains from ``scan_in[k]`` to ``scan_out[k]``. The two spare flip-flops of each spare cluster in Release 1.1 (``spare_cNN_dff_0`` and ``spare_cNN_dff_1``, 34 in the partition and 116 at the top) are on no chain either, with their clock, scan enable and inputs tied low. A metal-only fix that uses one must list it outside the chains here. The 40 SRAM macros are on no chain. They are tested by five BIST engines, which are started and read through the TAP.

Scan
----

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - port
     - level
     - use in shift
   * - ``scan_in[7:0]``
     - both
     - chain inputs, changed by the tester after the rising edge of the scan clock
   * - ``scan_out[7:0]``
     - both
     - chain outputs, driven by a lockup latch that is open while the clock is low
   * - ``scan_en``
     - both
     - 1 in shift, so that every scan flip-flop takes ``SI``
   * - ``test_mode``
     - both
     - 1 in shift and capture, where the resets act straight from their pins and the BIST multiplexers stay in their functional position
   * - ``core_clk``
     - both
     - scan clock
   * - ``rx_clk``
     - partition
     - scan clock
   * - ``rx_clk_0`` to ``rx_clk_3``
     - top
     - scan clocks, one for each partition
   * - ``bist_mode``
     - partition
     - 0 in shift
   * - ``tck``, ``trst_n``
     - top
     - not used in shift, because the TAP keeps its own clock and is not scanned

Shift
~~~~~

In shift mode the tester pulses every scan clock from one 100 MHz source, so all of them have the same waveform. ``scan_en`` and ``test_mode`` are held at 1. One bit enters each chain per rising edge, and one bit leaves each chain per cycle. The shift constraints time the scan ports at half the shift period.

The flow maps the flip-flops to ``DFFHQNx1`` and ``DFFLQNx1`` and swaps them to ``SDFHx1`` and ``SDFLx1`` after the floorplan. These scan cells have only a ``QN`` output, so every flip-flop inverts the bit that it passes on. A chain with an odd number of flip-flops therefore delivers the complement of what was shifted in, and the tester must invert its expected data for such a chain. The chains are stitched by placement after a first global placement. Each level is cut into eight vertical strips of equal flip-flop count, and inside a strip the flip-flops of one clock and edge follow each other in a serpentine.

Lockup latches
~~~~~~~~~~~~~~

A lockup latch (``DLLx1``, open while its clock is low, which repair may upsize) sits at every change of clock inside a chain and at the end of every chain. It is clocked by the launching flip-flop's clock. The latch closes on the rising edge that launches the next bit, and it opens half a cycle later. A flip-flop behind it therefore receives the bit half a cycle late, so a small skew between the two clock trees cannot make it take a bit early.

The latch adds no shift cycle. Behind a rising-edge flip-flop it passes the bit at the falling edge, so the next rising-edge flip-flop takes it one cycle after launch, as it would without the latch. A falling-edge flip-flop behind the latch takes the bit at the falling edge that follows, one and a half cycles after launch. The next rising-edge flip-flop then takes it at the end of the second cycle. Each flip-flop thus counts one shift cycle, and the length of a chain in shift cycles equals its number of flip-flops.

The order inside a chain keeps it so. A falling-edge flip-flop directly behind a rising-edge one of the same clock would take the bit half a cycle after launch, and the chain would lose one shift cycle. The stitching therefore puts a clock's falling-edge flip-flops ahead of its rising-edge ones, and where the falling-edge group must follow a rising-edge one, a lockup latch sits between them. From a falling edge to a rising edge the bit waits half a cycle and needs no latch.

Most partition chains begin with a few flip-flops of the BIST engine on ``core_clk`` and change once to ``rx_clk``. The top's own flip-flops are all on ``core_clk``, and its only lockup latches are the chain ends. The end latch of a partition chain also serves as the lockup latch towards the next partition or the top's segment, whose first flip-flop is on ``core_clk``.

Shift simulation
~~~~~~~~~~~~~~~~

``make scan-shift`` shifts a pattern through every chain of the finished netlists of both levels, and through the top together with the netlist of its four partitions. ``scripts/scan_shift.py`` reads the netlists and the chain reports and writes a testbench for the level. The testbench holds ``test_mode`` and ``scan_en`` at 1 and the resets of the core and receive domains inactive. It keeps the TAP in Test-Logic-Reset with ``trst_n`` low and ``tms`` high, holds every other input at 0 and runs all scan clocks on one 10 ns waveform. Each ``scan_in`` gets its own pseudo-random pattern, 64 bits longer than twice the longest chain. Every ``scan_out`` bit is compared with the pattern delayed by the chain's length in shift cycles and inverted where the chain inverts. The script also searches for the delay and polarity that the chain really has, so that a failing chain reports what it found.

The expected length comes from the chain report, with the effect of each lockup latch worked out from its kind and its clock in the netlist. The polarity comes from the inverting stages on the chain's path in the netlist, which are the scan flip-flops and any inverter. The script also fails when the report and the netlist list different elements, and when a partition chain is passed more or less than once by the top's chains. The simulation runs in four states from X, with no delays. The run-time copies of the cell models give every flip-flop and latch output 10 ps, so that no storage cell can take a neighbour's new value on the same edge, whatever the order in which the zero-delay clock trees settle.

.. list-table:: Shift simulation of the finished netlists
   :header-rows: 1

   * - level
     - chains
     - shift cycles
     - polarity
     - bits compared a chain
     - simulation time
   * - ``rx_module``
     - 8
     - 452 (chains 0, 1, 3, 4 and 6), 453 (chains 2, 5 and 7)
     - inverted for the chains of 453
     - 517 or 518
     - 2.5 s for 970 cycles
   * - ``rxdk_top`` with four ``rx_module``
     - 8
     - 2,219 to 2,224
     - inverted for chain 0 only
     - 2,288 to 2,293
     - 6.0 s for 4,512 cycles

The table is from the final netlists of the sign-off runs ``rx-s6`` and ``top-s4``, on a machine loaded with other runs. Every chain of both runs showed the expected length and polarity with no mismatch. The release run (``rel-2``) repeated the check on the final netlists of ``rx-r1`` and ``top-r1`` with the same lengths and polarities and no mismatch. The check has been seen to fail on a partition netlist copy in which the lockup latch of chain 2 had been replaced by a buffer. That chain then lost one shift cycle (452 found, 453 expected). ``tests/run_checks.sh`` runs the check on a small netlist in ``tests/cases/scan_shift``, with a rewired copy and a report that misses one flip-flop, both of which must fail.

Chains
~~~~~~

The tables below are generated from the chain reports of both levels (``scan_chains.tsv``, and ``scan_chains.rpt`` for the flip-flops left out) by ``make scan-doc``, which runs ``scripts/scan_doc.py``. The shift cycles follow from the report's cells as explained above.

.. Scan chain tables, written by scripts/scan_doc.py from the chain reports.

Partition
^^^^^^^^^

``rx_module`` has 8 chains of 3,619 flip-flops with 16 lockup latches. The longest chain has 453 flip-flops, 1.001 times the mean of 452.4.

.. list-table:: Chains of rx_module
   :header-rows: 1
   :widths: 8 12 12 12 56

   * - chain
     - flip-flops
     - shift cycles
     - polarity
     - clock domains in shift order (flip-flops)
   * - 0
     - 452
     - 452
     - true
     - core_clk rise 2, rx_clk fall 67, rx_clk rise 383
   * - 1
     - 452
     - 452
     - true
     - core_clk rise 2, rx_clk fall 73, rx_clk rise 377
   * - 2
     - 453
     - 453
     - inverted
     - core_clk rise 15, rx_clk fall 69, rx_clk rise 369
   * - 3
     - 452
     - 452
     - true
     - core_clk rise 16, rx_clk fall 70, rx_clk rise 366
   * - 4
     - 452
     - 452
     - true
     - core_clk rise 3, rx_clk fall 69, rx_clk rise 380
   * - 5
     - 453
     - 453
     - inverted
     - core_clk rise 6, rx_clk fall 68, rx_clk rise 379
   * - 6
     - 452
     - 452
     - true
     - core_clk rise 3, rx_clk fall 64, rx_clk rise 385
   * - 7
     - 453
     - 453
     - inverted
     - rx_clk rise 389, rx_clk fall 64

.. list-table:: Lockup latches of rx_module
   :header-rows: 1
   :widths: 8 30 14 48

   * - chain
     - latch
     - after flip-flop
     - between
   * - 0
     - ``scan_lockup_0_0``
     - 2
     - core_clk rise to rx_clk fall
   * - 0
     - ``scan_lockup_0_end``
     - 452
     - end of chain, rx_clk rise
   * - 1
     - ``scan_lockup_1_2``
     - 2
     - core_clk rise to rx_clk fall
   * - 1
     - ``scan_lockup_1_end``
     - 452
     - end of chain, rx_clk rise
   * - 2
     - ``scan_lockup_2_4``
     - 15
     - core_clk rise to rx_clk fall
   * - 2
     - ``scan_lockup_2_end``
     - 453
     - end of chain, rx_clk rise
   * - 3
     - ``scan_lockup_3_6``
     - 16
     - core_clk rise to rx_clk fall
   * - 3
     - ``scan_lockup_3_end``
     - 452
     - end of chain, rx_clk rise
   * - 4
     - ``scan_lockup_4_8``
     - 3
     - core_clk rise to rx_clk fall
   * - 4
     - ``scan_lockup_4_end``
     - 452
     - end of chain, rx_clk rise
   * - 5
     - ``scan_lockup_5_10``
     - 6
     - core_clk rise to rx_clk fall
   * - 5
     - ``scan_lockup_5_end``
     - 453
     - end of chain, rx_clk rise
   * - 6
     - ``scan_lockup_6_12``
     - 3
     - core_clk rise to rx_clk fall
   * - 6
     - ``scan_lockup_6_end``
     - 452
     - end of chain, rx_clk rise
   * - 7
     - ``scan_lockup_7_14``
     - 389
     - rx_clk rise to rx_clk fall
   * - 7
     - ``scan_lockup_7_end``
     - 453
     - end of chain, rx_clk fall

.. list-table:: Flip-flops of rx_module left out of the chains
   :header-rows: 1
   :widths: 36 24 8 32

   * - flip-flops
     - cell
     - count
     - reason
   * - ``u_core_reset_sync/stage_1``
     - ``DFFASRHQNx1_ASAP7_75t_L``
     - 1
     - Asynchronous reset, which no scan flop has. ``test_mode`` bypasses the synchronizer.
   * - ``u_core_reset_sync/stage_2``
     - ``DFFASRHQNx1_ASAP7_75t_L``
     - 1
     - Asynchronous reset, which no scan flop has. ``test_mode`` bypasses the synchronizer.
   * - ``u_rx_reset_sync/stage_1``
     - ``DFFASRHQNx1_ASAP7_75t_L``
     - 1
     - Asynchronous reset, which no scan flop has. ``test_mode`` bypasses the synchronizer.
   * - ``u_rx_reset_sync/stage_2``
     - ``DFFASRHQNx1_ASAP7_75t_L``
     - 1
     - Asynchronous reset, which no scan flop has. ``test_mode`` bypasses the synchronizer.

Top
^^^

``rxdk_top`` has 8 chains of 3,295 flip-flops with 8 lockup latches. The longest chain has 412 flip-flops, 1.000 times the mean of 411.9.

.. list-table:: Chains of rxdk_top
   :header-rows: 1
   :widths: 8 12 12 12 56

   * - chain
     - flip-flops
     - shift cycles
     - polarity
     - clock domains in shift order (flip-flops)
   * - 0
     - 411
     - 411
     - inverted
     - core_clk rise 411
   * - 1
     - 412
     - 412
     - true
     - core_clk rise 412
   * - 2
     - 412
     - 412
     - true
     - core_clk rise 412
   * - 3
     - 412
     - 412
     - true
     - core_clk rise 412
   * - 4
     - 412
     - 412
     - true
     - core_clk rise 412
   * - 5
     - 412
     - 412
     - true
     - core_clk rise 412
   * - 6
     - 412
     - 412
     - true
     - core_clk rise 412
   * - 7
     - 412
     - 412
     - true
     - core_clk rise 412

.. list-table:: Lockup latches of rxdk_top
   :header-rows: 1
   :widths: 8 30 14 48

   * - chain
     - latch
     - after flip-flop
     - between
   * - 0
     - ``scan_lockup_0_end``
     - 411
     - end of chain, core_clk rise
   * - 1
     - ``scan_lockup_1_end``
     - 412
     - end of chain, core_clk rise
   * - 2
     - ``scan_lockup_2_end``
     - 412
     - end of chain, core_clk rise
   * - 3
     - ``scan_lockup_3_end``
     - 412
     - end of chain, core_clk rise
   * - 4
     - ``scan_lockup_4_end``
     - 412
     - end of chain, core_clk rise
   * - 5
     - ``scan_lockup_5_end``
     - 412
     - end of chain, core_clk rise
   * - 6
     - ``scan_lockup_6_end``
     - 412
     - end of chain, core_clk rise
   * - 7
     - ``scan_lockup_7_end``
     - 412
     - end of chain, core_clk rise

.. list-table:: Flip-flops of rxdk_top left out of the chains
   :header-rows: 1
   :widths: 36 24 8 32

   * - flip-flops
     - cell
     - count
     - reason
   * - ``u_core_reset_sync/stage_1``
     - ``DFFASRHQNx1_ASAP7_75t_L``
     - 1
     - Asynchronous reset, which no scan flop has. ``test_mode`` bypasses the synchronizer.
   * - ``u_core_reset_sync/stage_2``
     - ``DFFASRHQNx1_ASAP7_75t_L``
     - 1
     - Asynchronous reset, which no scan flop has. ``test_mode`` bypasses the synchronizer.
   * - ``u_tap/dr_q[*]``
     - ``DFFASRHQNx1_ASAP7_75t_L``
     - 42
     - Kept out of the chains by the design's setup.
   * - ``u_tap/ir_q[*]``
     - ``DFFASRHQNx1_ASAP7_75t_L``
     - 4
     - Kept out of the chains by the design's setup.
   * - ``u_tap/ir_shift_q[*]``
     - ``DFFASRHQNx1_ASAP7_75t_L``
     - 4
     - Kept out of the chains by the design's setup.
   * - ``u_tap/mbist_mode_q``
     - ``DFFASRHQNx1_ASAP7_75t_L``
     - 1
     - Kept out of the chains by the design's setup.
   * - ``u_tap/mbist_start_q``
     - ``DFFASRHQNx1_ASAP7_75t_L``
     - 1
     - Kept out of the chains by the design's setup.
   * - ``u_tap/state_q[*]``
     - ``DFFASRHQNx1_ASAP7_75t_L``
     - 4
     - Kept out of the chains by the design's setup.
   * - ``u_tap/tdo_q``
     - ``DFFASRHQNx1_ASAP7_75t_L``
     - 1
     - Kept out of the chains by the design's setup.
   * - ``u_tap/u_done_sync/stage_1``
     - ``DFFHQNx1_ASAP7_75t_L``
     - 1
     - Kept out of the chains by the design's setup.
   * - ``u_tap/u_done_sync/stage_2``
     - ``DFFHQNx1_ASAP7_75t_L``
     - 1
     - Kept out of the chains by the design's setup.

.. list-table:: Chains from scan_in to scan_out of rxdk_top
   :header-rows: 1
   :widths: 8 28 16 16 16 16

   * - chain
     - partitions in shift order
     - flip-flops in each rx_module
     - top's own flip-flops
     - shift cycles
     - polarity
   * - 0
     - ``u_module_3`` to ``u_module_0``
     - 452
     - 411
     - 2,219
     - inverted
   * - 1
     - ``u_module_3`` to ``u_module_0``
     - 452
     - 412
     - 2,220
     - true
   * - 2
     - ``u_module_3`` to ``u_module_0``
     - 453
     - 412
     - 2,224
     - true
   * - 3
     - ``u_module_3`` to ``u_module_0``
     - 452
     - 412
     - 2,220
     - true
   * - 4
     - ``u_module_3`` to ``u_module_0``
     - 452
     - 412
     - 2,220
     - true
   * - 5
     - ``u_module_0`` to ``u_module_3``
     - 453
     - 412
     - 2,224
     - true
   * - 6
     - ``u_module_0`` to ``u_module_3``
     - 452
     - 412
     - 2,220
     - true
   * - 7
     - ``u_module_0`` to ``u_module_3``
     - 453
     - 412
     - 2,224
     - true

.. End of the scan chain tables.

Memory BIST
-----------

Engines
~~~~~~~

Each of the five engines runs March C- on its eight macros in parallel, at the core clock and with a solid data background. The elements are w0, up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0) and r0, which is 10 operations per address, one per core cycle. An engine reduces each read word to two bits (all ones and any one) as it leaves the macro, compares them with the expected value in the following cycle, and sets a sticky fail bit for the macro on any mismatch. It raises ``done`` on the edge of the last compare, so the fail bits are final with it.

.. list-table::
   :header-rows: 1

   * - engine
     - macros
     - march length
     - fail bits in ``MBIST_STATUS``
   * - ``u_mbist_engine`` of partition *k* (k = 0 to 3)
     - eight ``fakeregfile_128x64`` register files
     - 10 x 128 = 1,280 core cycles
     - [8k + 9 : 8k + 2], for fail bits 8k to 8k + 7
   * - ``u_mbist_engine`` of the top
     - eight ``fakeram7_64x256`` capture macros
     - 10 x 64 = 640 core cycles
     - [41:34], for fail bits 32 to 39

Fail bit *m* belongs to macro *m* mod 8 of partition *m* / 8 for *m* below 32, and to capture macro *m* - 32 for the rest. Register file *j* of a partition holds lanes 2j and 2j + 1, and capture macro *j* holds ``flit_data[256j + 255 : 256j]``.

How each partition hands its register files' write port to its engine, and what that needs of the receive clocks, is in the Interface specification, section Memory BIST, step 2.

TAP registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``MBIST_CTRL``
     - 0010
     - 2 bits: [0] memory BIST mode, [1] start
   * - ``MBIST_STATUS``
     - 0011
     - 42 bits: [0] done, [1] any fail, [41:2] fail bits of the 40 macros

``MBIST_CTRL`` captures its current value and takes the new one on the rising ``tck`` edge that leaves Update-DR. Data registers shift from ``tdi`` into their most significant bit and out of bit 0. A TAP reset, by ``trst_n`` or through ``tms``, clears ``MBIST_CTRL`` and so ends memory BIST mode.

Running the test
~~~~~~~~~~~~~~~~

``test_mode`` must be low. The sequence through the TAP is:

1. Write ``MBIST_CTRL`` with mode 1 and start 0. Release and capture stop once the top has seen the mode, and the register files' write ports change hands once each receive side holds.
2. Write ``MBIST_CTRL`` with mode 1 and start 1. The controller raises ``bist_run`` to the five engines.
3. Read ``MBIST_STATUS`` until done is 1. Bit 1 shows whether any macro failed, and bits [41:2] which ones.
4. Write ``MBIST_CTRL`` with 0. A realign follows.

The march of the register files takes 1,280 core cycles, and about 1,284 with the start and the read pipeline. With ``tck`` at 50 MHz one TCK cycle is 20 core cycles, so the TAP traffic takes most of the time. The specification allows 20,000 core cycles for the whole sequence. The testbench run ``test=mbist`` on the RTL measured 3,531 core cycles with every macro passing, and ``test=mbist_stuck`` showed that a stuck bit planted in one macro sets exactly that macro's fail bit.

Run on the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~

``make bist-netlist`` runs the memory BIST of all 40 macros on the final netlists of both levels at once. The simulator reads the top's netlist, in which ``rx_module`` is a black box, the partition's netlist, which serves all four instances, the behavioural models of the two macros and the kit's standard-cell models. It runs in four states from X, with no cell delays and no timing checks. The testbench ``rxdk_bist_tb`` drives the ports of the top only. It holds ``trst_n`` and every other reset low from time zero and then goes through the sequence above through the TAP: mode, start, reads of ``MBIST_STATUS`` until done, one read of the whole register, and the end of the mode. The reads for done stop after bit 0, six TCK cycles each, so done is seen within 120 core cycles of being set.

The testbench run ``test=mbist`` checks the fail bits against one expected value, and it takes a done bit of x as not done without failing. The netlist run therefore has its own test, which fails on x or z in any bit shifted out on ``tdo`` and prints each of the 42 status bits. ``scripts/bist_report.py`` then maps each fail bit to its macro, checks that the netlists hold the 40 macros and the four partitions, and writes ``report.tsv`` and ``report.txt`` into the run's folder (``build/bist_netlist/clean`` by default). The run fails on a fail bit that is set or unknown, on done not being seen within 20,000 core cycles, on any error of the testbench, and on a netlist that is missing or that the simulator cannot read.

``make bist-netlist-fault`` plants a stuck-at-0 data bit in two macros in one run, bit 41 of ``u_module_3/u_ram_2/u_macro`` and bit 130 of ``u_capture_ram_5/u_macro``. The macro models take several ``PATH:BIT`` entries in ``+stuck_bit``, separated by commas. The target passes only when exactly those two fail bits are set, and then judges the same transcript as a clean run, which must fail on both bits. We also planted one stuck bit in each macro in turn, in 40 runs outside make, and each set exactly its own fail bit. That confirms the map of fail bits to instances in the table below.

The first runs read the final netlists of the layouts that the sign-off runs ``rx-s6`` and ``top-s4`` passed, built from commit 773250e (partition) and f2650e4 (top), with the testbench and the macro models of commit 8a9b760. Each run took about 5 s of wall time and 330 MB, so the runs of all 40 macros one at a time took under 3 minutes. The release run (``rel-2``, commit c887bc9) ran ``make bist-netlist`` and ``make bist-netlist-fault`` on the final netlists of Release 1.0, which ``rx-r1`` and ``top-r1`` signed off, and gave the same cycles and the same results in the first two result columns below. The 40 runs with one planted bit each were not repeated on those netlists.

.. list-table:: Memory BIST cycles on the final netlists
   :header-rows: 1

   * - figure
     - core cycles
   * - start written to done seen (done not yet set 120 cycles earlier)
     - 1,341 (1,221)
   * - whole sequence, first TCK cycle of the mode write to the end of the full status read
     - 3,031 of 20,000
   * - the same sequence in the testbench run ``test=mbist``, which reads all 42 bits each time, on these netlists
     - 3,531

The clean run and the run with both stuck bits gave the same cycles, and the RTL gives the same figures under the same tests. In the table below, "two planted" is ``make bist-netlist-fault`` and "planted alone" is the run with a stuck bit in that macro only, in which every other fail bit stayed clear.

========  ==================  ==========================  =========  ===========  =============
fail bit  macro               instance path               clean run  two planted  planted alone
========  ==================  ==========================  =========  ===========  =============
0         fakeregfile_128x64  u_module_0/u_ram_0/u_macro  pass       pass         fail
1         fakeregfile_128x64  u_module_0/u_ram_1/u_macro  pass       pass         fail
2         fakeregfile_128x64  u_module_0/u_ram_2/u_macro  pass       pass         fail
3         fakeregfile_128x64  u_module_0/u_ram_3/u_macro  pass       pass         fail
4         fakeregfile_128x64  u_module_0/u_ram_4/u_macro  pass       pass         fail
5         fakeregfile_128x64  u_module_0/u_ram_5/u_macro  pass       pass         fail
6         fakeregfile_128x64  u_module_0/u_ram_6/u_macro  pass       pass         fail
7         fakeregfile_128x64  u_module_0/u_ram_7/u_macro  pass       pass         fail
8         fakeregfile_128x64  u_module_1/u_ram_0/u_macro  pass       pass         fail
9         fakeregfile_128x64  u_module_1/u_ram_1/u_macro  pass       pass         fail
10        fakeregfile_128x64  u_module_1/u_ram_2/u_macro  pass       pass         fail
11        fakeregfile_128x64  u_module_1/u_ram_3/u_macro  pass       pass         fail
12        fakeregfile_128x64  u_module_1/u_ram_4/u_macro  pass       pass         fail
13        fakeregfile_128x64  u_module_1/u_ram_5/u_macro  pass       pass         fail
14        fakeregfile_128x64  u_module_1/u_ram_6/u_macro  pass       pass         fail
15        fakeregfile_128x64  u_module_1/u_ram_7/u_macro  pass       pass         fail
16        fakeregfile_128x64  u_module_2/u_ram_0/u_macro  pass       pass         fail
17        fakeregfile_128x64  u_module_2/u_ram_1/u_macro  pass       pass         fail
18        fakeregfile_128x64  u_module_2/u_ram_2/u_macro  pass       pass         fail
19        fakeregfile_128x64  u_module_2/u_ram_3/u_macro  pass       pass         fail
20        fakeregfile_128x64  u_module_2/u_ram_4/u_macro  pass       pass         fail
21        fakeregfile_128x64  u_module_2/u_ram_5/u_macro  pass       pass         fail
22        fakeregfile_128x64  u_module_2/u_ram_6/u_macro  pass       pass         fail
23        fakeregfile_128x64  u_module_2/u_ram_7/u_macro  pass       pass         fail
24        fakeregfile_128x64  u_module_3/u_ram_0/u_macro  pass       pass         fail
25        fakeregfile_128x64  u_module_3/u_ram_1/u_macro  pass       pass         fail
26        fakeregfile_128x64  u_module_3/u_ram_2/u_macro  pass       fail         fail
27        fakeregfile_128x64  u_module_3/u_ram_3/u_macro  pass       pass         fail
28        fakeregfile_128x64  u_module_3/u_ram_4/u_macro  pass       pass         fail
29        fakeregfile_128x64  u_module_3/u_ram_5/u_macro  pass       pass         fail
30        fakeregfile_128x64  u_module_3/u_ram_6/u_macro  pass       pass         fail
31        fakeregfile_128x64  u_module_3/u_ram_7/u_macro  pass       pass         fail
32        fakeram7_64x256     u_capture_ram_0/u_macro     pass       pass         fail
33        fakeram7_64x256     u_capture_ram_1/u_macro     pass       pass         fail
34        fakeram7_64x256     u_capture_ram_2/u_macro     pass       pass         fail
35        fakeram7_64x256     u_capture_ram_3/u_macro     pass       pass         fail
36        fakeram7_64x256     u_capture_ram_4/u_macro     pass       pass         fail
37        fakeram7_64x256     u_capture_ram_5/u_macro     pass       fail         fail
38        fakeram7_64x256     u_capture_ram_6/u_macro     pass       pass         fail
39        fakeram7_64x256     u_capture_ram_7/u_macro     pass       pass         fail
========  ==================  ==========================  =========  ===========  =============

The run leaves out:

- Timing. Every cell switches with no delay, so the run shows the function of the netlists and nothing about their speed. A run with 10 ps on every flip-flop and latch output, as the scan shift simulation uses, gave the same 40 results and cycles, but the testbench then reports ``tdo`` changing 10 ps after the falling edge of ``tck``. The target therefore runs at zero delay.
- The macros themselves. Their models are behavioural, with no timing, and a planted fault is a data bit held at 0 on every write. Faults of addressing, coupling and retention are not modelled.
- Scan and the other test modes, because ``test_mode`` and ``scan_en`` stay at 0.
