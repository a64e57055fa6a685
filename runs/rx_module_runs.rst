Partition layout runs
=====================

These runs took ``rx_module`` from the falling-edge PHY capture through the clock tree, routing, an ECO stage, fill, GDS and the hand-off views. Every stage times and repairs all four modes, each at SS and FF, as eight timing scenes. Figures are the layout tool's own at each stage (placement and global-route estimates, extracted wires from the ECO stage on) unless a line names sign-off. The register files have one typical view for every corner, so paths through them are estimates.

The table of all runs is ``runs.csv``. The sign-off run at the end of this record decides the verdict.

Mbist setup before this work
----------------------------

The placed partition of the earlier flow missed setup in mbist mode. On that database, with the mbist constraints of the time, the worst path was not the BIST write data but the select of the buffer-port multiplexers:

::

   Startpoint: bist_run (input port clocked by core_clk)
   Endpoint: u_ram_7/u_macro (rising edge-triggered flip-flop clocked by core_clk)
    500.00  500.00 v input external delay
     69.73  604.98 v _14312_/Y (AND2x2_ASAP7_75t_L)
   ...  eight buffers across the register-file row ...
     65.39 1221.80 ^ _15252_/Y (AO21x1_ASAP7_75t_L)
           -304.48   slack (VIOLATED)

``bist_run`` carries a 500 ps budget and, through ``bist_active``, selects all 576 write-side multiplexers and the write-clock mux (a clock-gating check of -108 ps as well). The select changes only when a run starts or ends, and the engine writes no earlier than a cycle after that, so the mbist constraints now hold ``bist_run`` at 1 by case analysis, as they hold ``bist_mode``. The start of a run stays timed in the other modes. On the same database the mbist worst slack became +21 ps. No RTL change was needed.

Synthesis and placement
-----------------------

Synthesis now maps the 544 PHY capture registers to ``DFFLQNx1``, and the scan swap turns them into ``SDFLx1``. The stitcher keeps the two edges of one clock as separate groups. A falling-edge flop behind a rising-edge flop of the same clock would take the new bit half a cycle after launch and the chain would lose a shift cycle, so a clock's falling group goes right before its rising group, and a lockup latch sits where a rising group must come first (chain 7, whose strip has no core_clk flops). The chains are 452 or 453 flops long, with 16 lockup latches, and ``reports/scan_chains.tsv`` is traced from the final database.

At placement the only setup misses are the 544 falling-edge capture paths, which wait for the clock tree: with ideal clocks 450 ps of input delay, the port buffer, 30 ps of uncertainty and about 29 ps of setup exceed the half period. The tree adds its insertion delay to the capture edge.

Register-file clocks
--------------------

The tree builder put the register files' clock pins on trees of their own, with ``u_ram_7``'s read clock 59 ps after the core_clk registers, against the 30 ps allowed for port registers. We take the read clocks, the write clocks and the write-clock mux off the clocks before the tree and hang them on branches of their own afterwards. The write clock then passes the OA222 mux, about 60 ps at SS, and arrived as late as or later than the registers that drive the write pins, which have to meet the macros' 50 ps of hold:

.. list-table::
   :header-rows: 1

   * - write-clock branch
     - wclk against rx_clk registers (SS)
     - wclk against core_clk registers, mbist (SS)
     - hold endpoints before repair (func, FF)
     - hold cells after CTS and global route
   * - one BUFx12 for all eight pins
     - +100 ps (wire)
     -
     - 512 write pins at about -105 ps
     -
   * - branch, mux, trunk and a buffer per file
     - +16 to +27 ps
     - +96 to +108 ps
     - 559, TNS -28.9 ns
     - 1,842
   * - tree builder through the mux
     - +116 ps
     - +114 ps
     - 635
     -
   * - a mux copy and buffer per file, branch buffers in the row, one buffer before each root
     - -41 to -44 ps
     - +20 to +25 ps
     - 40, TNS -0.64 ns
     - 1,091

The last row is the flow now. In its first full run the remaining hold cells ended mostly on scan inputs (261 endpoints) and data inputs (76), and a third of them were the repair's own padding of paths that meet hold narrowly.

Routing
-------

Three fixes closed detailed routing, each found by the router's markers:

- The pins were placed before the grid. 120 markers stayed at both edges, where M5 pins such as ``phy_data[208]`` at x = 43.5 um sat on the VSS straps, which run to the die edge. The grid is now built first.
- After that, two PHY pins on M3 shorted with wires climbing into cells of the bottom row on the same track (extraction refused the layout, RCX-0577). The rows along the south and north edges are now removed.
- Two M5 access vias of ``u_ram_7`` ``rdata_out[42]`` and ``[43]`` stayed 92 nm apart through a second router call, a new seed and a reroute of the two nets. Routing the 109 nets within 2 um of the markers again opened the knot. The route and ECO stages now do that for up to three rounds.

Sign-off's electrical check then failed on two hold buffers at the root of read-address nets (0.34 ns of slew against 0.32) and on 1,117 ports without a buffer. Repair of slew and capacitance now follows every hold repair and the ECO, and every port that switches gets a buffer at placement.

IR drop
-------

The first whole sign-off could not run power and IR: it refuses a ``macro_mw`` of 0, so the setting is left out, which adds nothing to the register files' own Liberty power as before. The workload then gave 58.4 mW, 44.5 mW of it in the register files, and a VSS drop of 0.795% against the partition's 0.6%:

::

   fail drop/VSS: 0.79529 % (at most 0.6), 5.57 mV at read_clock_buffer_7 (106.002, 75.6)

The worst cells sat at the tops of the channels, next to the register files, where the nearest M5 strap was up to 4 um of 18 nm M1 and M2 rail away; the supply current there came from the clock cells of the register files. Three steps brought it under the limit:

.. list-table::
   :header-rows: 1

   * - change
     - worst drop
   * - none
     - VSS 0.795%, at ``u_ram_7``'s read-clock buffer
   * - M5 straps at 2.7 um instead of 5.4 um
     - VSS 0.629%, at ``u_ram_2``'s read-clock buffer, at a channel edge whose strap pair fell into the macro halo
   * - the register files' clock buffers 2 um and the mux copies 3 um into the channel
     - VDD 0.623%, at the two write-branch buffers, which the legalizer had put at a channel edge
   * - the write-branch buffers 3 um apart in the middle of the channel, 5 um below the clock pins
     - VDD 0.336%, VSS 0.280%

The denser straps left the global route at 105% in its tightest spot, as before, and detailed routing closed after the rip-up rounds.

Final run
---------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - router markers
     - cell area (um2)
   * - place
     - -28.5 (PHY capture, ideal clock)
     - -15,072
     - -13.4 (FF)
     -
     -
     - 4,905
   * - cts
     - 0
     - 0
     - 10.0 (FF)
     -
     -
     - 4,989
   * - global route
     - 0
     - 0
     - 8.3 (FF)
     - 0; 2,011 tracks on the first routes, tightest 105% at (67.3, 51.3)
     -
     - 5,008
   * - route and eco (extracted)
     - 0
     - 0
     - 8.6 (FF)
     -
     - 0 after three rip-up rounds
     - 5,008
   * - sign-off slack, electrical
     - met (0 is latch borrowing)
     -
     - 8.2
     -
     -
     -

Clock figures at the finish stage, from extracted wires (registers only; register files against the register mean):

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - insertion SS / FF (ps)
     - spread SS / FF (ps)
     - port registers, farthest from the mean (ps)
     - register files
   * - rx_clk
     - 3,583
     - 183 / 103
     - 11.5 / 10.2
     - +6.6
     - wclk -35 to -39 (SS), -16 to -20 (FF)
   * - core_clk
     - 55
     - 111 / 63
     - 8.4 / 3.7
     - -1.6
     - rclk -11 to -14 (SS), -4 to -8 (FF); wclk in mbist +17 to +23 (SS)

The partition holds 19,460 instances besides fill and taps (15,510 after synthesis), among them 1,091 hold cells, 1,216 port buffers and 1.0% SLVT cells, at 56.1% utilization of the 116.0 x 77.2 um outline. The workload takes 58.4 mW.

Sign-off
--------

The whole sign-off of the final layout (``signoff run signoff/rx_module.toml``, 18.5 minutes) passed 25 checks and failed three:

::

   SIGNOFF FAIL rx_module (not signed off): 25 passed; failed: gatesim, crossings, record

Slack (84 items), electrical, clocks, corners, parasitics, routing (0 markers), DRC, LVS, power (58.4 mW) and IR (VDD 0.336%, VSS 0.280%) pass. The setup slack of 0 is the end lockup latch of chain 7 borrowing 101 ps behind a falling-edge flop; hold is 8.2 ps at FF. None of the three failures comes from the layout:

- gatesim fails in every run from the random starts (seed2, seed3, all ones), on the synthesized netlist as on the final one, because assertions of the top's RTL fire at the first core edge, before the top's reset has acted (``rxdk_release_control.sv:101`` in this run). Seed 1 passes every run but one. The run ``mbist_stuck`` on ``u_module_2.u_ram_5.u_macro`` fails from every start because the register-file model finds its instance by a dotted path, and the flat netlist names it ``u_ram_5/u_macro``, so no bit is held stuck and BIST reports no fault.
- crossings lists 584 paths (576 in mbist) into the register files' write pins as crossings into a domain ``core_clk+rx_clk``. The write-clock mux is an OA222 whose consensus term passes both clocks whatever the select, so the checker keeps both clocks on the write clocks in every mode. The timing constraints stop the unused clock at the pins. The reset check fails in mbist for the same reason, with ``rx_rst_n`` reaching the write enables. Eight copies of the mux now stand in the layout, built alike.
- record needs a run with ``--record`` and its row in ``runs/signoff.csv``.

BIST ports and rebuilt muxes
----------------------------

Flat timing of the first finished top (``scripts/flat_timing.tcl`` on both levels' sign-off netlists and parasitics) found a path that neither level timed. The partition's buffer muxes were steered by ``bist_mode & bist_run``, its mbist constraints held ``bist_run`` at 1, and its other modes held ``bist_mode`` at 0, so the start of a run was never timed into the register files' ports:

::

   Startpoint: u_mbist_control/bist_run$_SDFF_PP0_ (core_clk)
   Endpoint: u_module_0/u_ram_1/u_macro (core_clk)
     1302.38   data arrival time (raddr_in[5], after five slew buffers at the top
                                  and 592 ps inside the partition)
     1179.19   data required time
     -123.19   slack (VIOLATED)

The write clock and the write port now follow ``bist_mode & ~test_mode`` alone, as the plan has it, and the read port and the engine follow ``bist_run`` through a register beside the pins (review row R28). A first bench run with the read port on the mode as well failed ``test=resets`` and ``test=mbist_traffic``: the top still releases flits for a few cycles after the TAP sets the mode, and those read the engine's address. The mbist constraints no longer hold ``bist_run``.

The first sign-off run on that layout (``rx-s4``) passed the 584 write-pin crossings of each mode, since the floorplan stage now rebuilds the write-clock OA222 as an AO22. It failed the reset entry in mbist instead:

::

   fail reset/rx_rst_n: in mode mbist, rx_rst_n to u_write_control.write_pending: stage 1 of 2
   (u_write_control.write_pending) must feed one flip-flop of its own clock and nothing else, ...
   rx_rst_n reaches u_ram_0.u_macro.wen_in, which is no flip-flop

The receive reset's test bypass, ``test_mode ? rx_rst_n : synchronized``, was the same OA222 form, and its consensus term let the raw reset reach the write enables, which run on ``core_clk`` in mbist. The floorplan stage of both levels now rebuilds every OA222 of that form as an AO22 (two in the partition, one at the top). The same run failed LVS only because the GDS had not been streamed again.

The whole sign-off of the rebuilt layout (``rx-s5``) passed 25 checks. Crossings and the run record failed only on their pending rows, under which nothing failed any more. Gate-level simulation failed in two ways, both outside the layout:

- From the all-ones start, ``flit_data`` moved at the second core edge of the power-up reset (288 errors). The bench's resets started low, so the reset synchronizers' cell models, which clear on a falling edge, saw none and cleared only at the first clock edge, one edge later than the hardware. The bench's resets now start high and fall at time zero.
- The planted stuck bit in ``u_module_2.u_ram_5.u_macro`` was never set, because the gate-level harness names that instance ``u_u_ram_5.u_macro``. The macro models now compare paths without leading ``u_`` prefixes.

A gate-level run alone (``--only gatesim``) then passed all 24 runs on the synthesized and final netlists from every start, and the whole sign-off of the same layout (``rx-s6``) passed:

::

   SIGNOFF PASS rx_module: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``rx-s3`` (layout of 96a451f)
     - ``rx-s6`` (layout of 773250e)
   * - cells after synthesis
     - 15,502
     - 15,459
   * - placed cells
     - 19,452
     - 18,934
   * - utilization
     - 56.31%
     - 55.87%
   * - hold at FF
     - 8.2 ps
     - 8.1 ps
   * - clock slew, insertion of rx_clk at SS
     - 22.8 ps, 180 ps
     - 22.5 ps, 179 ps
   * - power, IR drop
     - 58.4 mW, 0.336%
     - 58.3 mW, 0.336%
   * - crossings
     - 584 unlisted a mode
     - none unlisted

Power on the steady window
--------------------------

Sign-off took power, and the static drop at that power, as the average of the whole workload run, which includes reset, the configuration writes, the alignment wait, the drain after the link goes idle and the readback. The workload now prints the ends of its steady window (``stream_start_ns`` 250.5, ``stream_end_ns`` 2170.5, 1,920 core cycles of back-to-back flits), and ``[power] from_ns`` and ``to_ns`` name them. We measured both bases on the layout of ``rx-s6`` with ``--only power,ir``:

.. list-table::
   :header-rows: 1

   * - run
     - basis
     - power
     - drop VDD
     - drop VSS
   * - ``rx-w0``
     - whole run, 2,245.5 ns
     - 58.30 mW
     - 0.302%
     - 0.336%
   * - ``rx-w1``
     - steady window, 1,920 ns
     - 58.44 mW
     - 0.310%
     - 0.342%

The register files' clock power (44.5 mW of the 58.4) runs in every cycle, so the window adds only 0.2%. The drop stays far under the partition's 0.6% and under the 0.57% that leaves 5% of it, so the partition's grid is unchanged.

Not run or left open
--------------------

- The flow's ECO stage found nothing to repair on extracted wires in the final run, so it only carried the database through.
- The M5 straps of the grid end 23 nm outside the die at the north and south edges (GRT-0041 in the route log). No check has flagged them.
- The rx_clk tree now has one buffer ahead of its root and core_clk one ahead of its root, which the top's tree has to allow for; the views carry it.
