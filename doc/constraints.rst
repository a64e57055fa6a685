Timing constraints
==================

Each level has one SDC per mode (``func.sdc``, ``shift.sdc``, ``capture.sdc`` and ``mbist.sdc`` in ``sdc/rx_module/`` and ``sdc/rxdk_top/``), in ps and fF. A mode file sets the mode's case analysis and sources the shared parts: ``clocks.tcl`` (clocks, uncertainty, derates), ``interfaces.tcl`` (drivers, loads and the budgets of every port group) and, at the top, ``crossings.tcl`` (the bounds between clock domains inside the block) and ``readback.tcl`` (the two-cycle select of the capture readback). Port budgets use ``at_mean_arrival`` from the sign-off helper, so they count from the mean clock arrival at the level's own registers once the tree is built.

Clocks and modes
----------------

``core_clk`` and the receive clocks run at 1000 ps in func, capture and mbist, and are unrelated. In shift all scan clocks get one 10,000 ps waveform, because the tester pulses them from one source, and the paths through the lockup latches between domains are timed. ``tck`` runs at 20,000 ps in every mode and is never a scan clock. Uncertainty is 30 ps for setup and 8 ps for hold. Cells and nets are derated by 5% early and late, and the register file and capture RAM, which have one typical view for every corner, by 10%.

.. list-table::
   :header-rows: 1

   * - mode
     - partition case analysis
     - top case analysis
   * - func
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_select*/QN`` 1
     - ``test_mode`` 0, ``scan_en`` 0
   * - shift
     - ``test_mode`` 1, ``scan_en`` 1
     - ``test_mode`` 1, ``scan_en`` 1
   * - capture
     - ``test_mode`` 1, ``scan_en`` 0
     - ``test_mode`` 1, ``scan_en`` 0
   * - mbist
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_select*/QN`` 0
     - ``test_mode`` 0, ``scan_en`` 0

The partition's ``bist_select`` is the register that hands the register files' write and read ports to the engine, after the receive side has acknowledged its hold. It drives its value inverted on ``QN``, so ``QN`` at 0 is the engine's side, and sign-off reads the layout flat, so the case analysis names that leaf pin. In shift and capture the select is left free, since ``test_mode`` already holds every multiplexer that it steers. The top leaves the TAP's mode free in every mode, because only synchronizers take it, and the capture RAMs' pins follow ``bist_run``, so the top times their functional and BIST paths in func and mbist alike.

Synthesis builds the write-clock multiplexer of the register files from an ``OA222`` with a consensus term, which passes both clocks whatever the select, and the floorplan stage rebuilds it as an ``AO22`` of the same function (review row R29). Its select is ``bist_select & ~test_mode``, which case analysis holds in every mode. Each partition mode also stops the clock that the select leaves out at the eight ``wclk`` pins (``core_clk`` in func, shift and capture, ``rx_clk`` in mbist), so that the timing does not rest on the cell that synthesis picks. In mbist both ports of every register file run on ``core_clk``. ``bist_run`` is free in every mode, since it only starts the engine (review row R28).

In func, capture and mbist the lockup-latch paths between domains are timed as if the clocks shared one waveform. The latch opens half a period after the launching edge, which meets that with about 400 ps to spare, so they need no exception.

Port budgets at the top
-----------------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - max, min
     - counted from
   * - ``phy_data_k``, ``phy_valid_k``
     - ``rx_clk_k``
     - input 400, 0
     - the ``rx_clk_k`` edge at the port
   * - ``flit_data``, ``flit_valid``
     - ``core_clk``
     - output 500, 0
     - mean arrival
   * - ``cfg_in_*``, ``cfg_out_*``
     - ``core_clk``
     - 450, 0 both ways
     - mean arrival
   * - ``tms``, ``tdi``
     - ``tck`` rising
     - input 10,000, 0
     - mean arrival
   * - ``tdo``
     - ``tck`` falling
     - output 10,000, 0
     - the falling edge
   * - ``scan_in``
     - ``core_clk``, shift only
     - input 5,000, 0
     - mean arrival
   * - ``scan_out``
     - ``core_clk`` falling, shift only
     - output 5,000, 0
     - the falling edge
   * - ``core_rst_n``, ``rx_rst_n_k``
     -
     - bound 1,000
     - the pin
   * - ``trst_n``
     -
     - bound 10,000
     - the pin

The PHY, flit and configuration budgets hold in shift as well, against the 10 ns clocks. Outside shift the scan pins carry nothing that is captured, because ``scan_en`` is 0. They are bounded by 1,000 ps and their hold is not checked. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs load 10 fF.

The top has no register on ``rx_clk_k`` (review row R19). ``at_mean_arrival`` then finds no sink, the partitions' registers being inside their views, and returns the bare clock, so the PHY budget counts from the ``rx_clk_k`` edge at the top's port. The top's clock wire to the partition and the partition's own insertion delay lie inside the 400 ps window. For setup they only help, since the capturing edge arrives later. For hold they would count in full, because data may change at the port edge while a rising-edge input register sees that edge one insertion delay later. At about 145 ps of insertion at SS and 90 ps at FF, each of the 544 PHY inputs would need that much delay in front of its register. The partition therefore captures the PHY on the falling edge of ``rx_clk``, in the middle of the data's valid window, and retimes the word onto the rising edge at once. Hold is then met by half a cycle with no delay cells, and setup keeps 50 ps plus the insertion delay for the path from the top's port to the capture register.

IEEE 1149.1 changes ``tdo`` on the falling edge of ``tck``, and the next device takes it on the rising edge (review row R10). Counted from the rising edge, a 10 ns output delay would leave nothing, so ``tdo`` has ``-clock_fall`` and its 10 ns count from the edge that launches it, which leaves the half period from launch to the port. Every scan chain ends in a lockup latch that opens on the falling edge, so ``scan_out`` is budgeted the same way.

Partition port budgets
----------------------

The partition's budgets follow from the top's budgets and its wiring. They count from the mean arrival at the partition's registers, except the PHY inputs and the bounds, which run from the pin or the launching register with clock latency ignored. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs load 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - budget (ps)
     - how it follows from the top
   * - ``phy_data``, ``phy_valid``
     - input 450, 0, from the ``rx_clk`` pin
     - the top's 400 plus about 50 for the south-strip buffer and its 4 um of wire. The top counts from its port edge (R19), so these count from the partition's clock pin and not from the mean register. The falling-edge capture registers take the data half a cycle after launch.
   * - ``rd_en``, ``rd_addr``
     - input 250, 0
     - launched by the read-address stage placed just above the pins, so it covers a clock-to-output, a few um of wire and the skew between the two levels' trees
   * - ``rd_data``
     - output 400, 0
     - the top needs the wire to its output slice, the slice's setup and the skew, and the partition keeps 570 for the register file's clock, its 218 clock-to-output and the wire to the pin
   * - ``bist_run``, ``bist_done``, ``bist_fail``
     - 500 both ways, min 0
     - the MBIST controller is up to about 200 um away in the middle of the top
   * - ``wr_ptr_gray``, ``status_*``
     - bound 200 from the launching register to the pin
     - the top bounds the crossing by one core period. The rest covers the partition's clock insertion, which sits inside its view, the top's wire to the synchronizers and their setup.
   * - ``ctrl_enable``, ``ctrl_realign``, ``ctrl_*_threshold``
     - bound 400 from the pin to the first synchronizer stage
     - the top bounds the crossing by one receive period, 600 of it from its register to the pin
   * - ``ctrl_deskew``
     - bound 1,000 from the pin
     - the top bounds it by 2,000, half of it for its own wiring from the configuration block
   * - ``bist_mode``
     - bound 400 from the pin to the first synchronizer stage
     - the top bounds the TAP's mode into ``core_clk`` by one core period
   * - ``rx_rst_n``, ``core_rst_n``
     - bound 1,000 from the pin
     - as at the top
   * - ``scan_in``
     - shift: input 5,500, 0
     - the top's 5,000, or the previous partition's lockup latch opening on the falling edge, plus up to 500 of top wire
   * - ``scan_out``
     - shift: output 500, 0
     - the next segment's wire and the setup of its first scan flop, after the lockup latch has launched on the falling edge


Crossings
---------

Every crossing and asynchronous input keeps a bound: ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``. No clock groups are used, and no false path covers a whole clock. Each exception carries its reason in the SDC.

.. list-table::
   :header-rows: 1

   * - crossing
     - bound (ps)
     - reason
   * - Gray pointers into ``core_clk``
     - 1,000
     - one bit changes per step, and one core period keeps one step's bits apart from the next
   * - status into ``core_clk``
     - 1,000
     - keeps the spread between modules within the two synchronizer cycles that the alignment window allows
   * - ``ctrl_enable``, ``ctrl_realign`` and the thresholds into ``rx_clk``
     - 1,000
     - levels, one receive period; a threshold value is used only after three equal samples
   * - deskew
     - 2,000
     - feeds only the gearboxes' data path; a write changes it only while the module shows itself disabled and writes nothing, and the enable follows at least two core cycles later and then passes two receive edges, and a core reset that returns it to its reset value is followed by a realign that discards every word written before it
   * - TAP mode and start into ``core_clk``
     - 1,000
     - levels into the synchronizers of the top and of each partition
   * - hold request into ``rx_clk``, and the hold back into ``core_clk``, inside each partition
     - 1,000
     - levels of the memory BIST handover, each side waiting two edges of its own clock
   * - BIST done and fail into ``tck``
     - 1,000
     - both load on one core edge, and done passes two ``tck`` edges before the TAP shows it, so the fail bits are stable whenever done reads 1
   * - ``core_rst_n``, ``rx_rst_n_k``
     - 1,000
     - clear pins of the synchronizers, and in the scan modes the bypass into every register
   * - ``trst_n``
     - 10,000
     - every TAP register sees the release within half a ``tck`` period, with ``tms`` held high

Capture readback
----------------

A readback picks one 32-bit word from the 64 words of the eight capture macros in two registered steps. The word within a macro pair is picked by ``readback_word_q``, which spans the whole top to reach all four pairs, and is loaded into ``pair_word_q`` two core edges after the select itself was loaded with the request. The configuration port holds ``cfg_in_ready`` low until ``readback_valid``, so no second request can change the select in between. ``readback.tcl`` therefore gives the paths from ``readback_word_q`` to ``pair_word_q`` two cycles for setup, with hold kept on the launching edge. The macro data into ``pair_word_q`` and the pair select into ``readback_data`` keep one cycle.

Macro power in sign-off
-----------------------

Sign-off adds ``[power] macro_mw`` to the power that a macro's Liberty already gives. The placeholder views charge 1.345 pJ on each edge of each clock pin and 0.13 mW of leakage, and about a microwatt for the data pins. At 1 GHz a ``fakeregfile_128x64``, with both clocks running, already comes to 5.51 mW, above the 3 mW that the statement of work takes for an active register file. Its setting is 0, so the partition's power is conservative by about 2.5 mW per register file. A ``fakeram7_64x256`` comes to 2.82 mW, and its setting of 1.18 mW brings it to the statement's 4 mW. That is exact while capture runs and conservative while it is stopped.
