Plan
====

Guillemot-RXDK receives one UCIe link of four modules in ASAP7 at 1.0 GHz. Every module delivers 16 data lanes and one valid lane, 32 UI per lane in each cycle of its own forwarded clock. A receive partition (``rx_module``) locks onto the valid framing of one module, deskews its lanes and writes one 512-bit slice per flit into an elastic buffer. The same layout is placed four times. The top (``rxdk_top``) lines the four modules up on a common flit boundary and releases one 2048-bit flit per core cycle on ``flit_data``.

The behaviour at the ports and registers is stated in the Interface specification and is not repeated here.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - layers
   * - partition
     - ``rx_module``
     - ``u_module_0`` to ``u_module_3``, one layout
     - M1 to M6
   * - top
     - ``rxdk_top``
     - the block handed to chip integration
     - M1 to M7 for signals, M8 and M9 for power

The partitions are four separate instances rather than a generate loop, so that their names in netlists and DEF need no escapes. The supplies are ``VDD`` and ``VSS``.

Data flow
---------

Partition pipeline
~~~~~~~~~~~~~~~~~~

Almost all of the partition runs on ``rx_clk``. A flit is complete when the word that holds its last UI on the valid lane has been sampled, on receive edge *n*. It then moves through these stages:

.. list-table::
   :header-rows: 1

   * - stage
     - receive edge
     - contents
   * - input register
     - *n*
     - ``phy_data`` (16 lanes of 32 UI) and ``phy_valid``
   * - deskew stage
     - *n* + 1
     - every lane shifted by its deskew, from a window of the newest word and the ``DESKEW_UI`` - 1 UI before it
   * - write register
     - *n* + 2
     - the flit's 32 UI of every lane, picked at the frame phase from the last two deskewed words, with the write address
   * - macro write
     - *n* + 3
     - entry written, ``wr_ptr_gray`` advanced on the same edge

A word that holds an earlier UI of the flit waits in the input register and the deskew history until edge *n* (see Latency). The write register loads on every receive edge, and the register files take it only on the edge after a flit completes.

The valid-pattern detector works beside the gearboxes on the valid lane of the input register. It finds the 8-UI group phase, classifies each group, counts lock and loss, and marks frame starts with their frame phase. The frame phase selects the flit's position in the write register, and the lane's deskew sets the shift of the deskew stage. ``DESKEW_UI`` is 48, the largest accepted value, because the partition came out under its planned size at every setting (see Size). The history and the width of the shifters grow with it, which is why it moves the partition's size more than anything else. Values from 16 to 48 keep the throughput and stay inside the latency limit (see Latency).

The buffer is eight ``fakeregfile_128x64`` register files (``u_ram_0`` to ``u_ram_7``). Register file *j* holds lanes 2\ *j* and 2\ *j* + 1, so one buffer entry is the module's whole 512-bit slice of a flit. Every write is a full word. The write pointer has seven address bits and a wrap bit. Its Gray copy leaves on ``wr_ptr_gray`` from a register clocked on the same edge as the macro write. A pointer seen by the top therefore never covers an unwritten entry, even when the receive clock stops between two edges.

``ctrl_enable`` and ``ctrl_realign`` are levels that are synchronized into the receive domain and answered on ``status_enabled`` and ``status_realign_ack``. The thresholds are synchronized too, and the detector takes a value only after three equal samples, because a write or a core reset can change them while the module runs. The deskew wires feed only the gearboxes' data path and are held static by the top, which writes them only while the module shows itself disabled. A heartbeat register toggles every four receive cycles, so that the top can see a stopped forwarded clock.

The core-clock part of the partition is small. It contains the read ports of the eight register files, driven by ``rd_en`` and ``rd_addr``, whose outputs leave unregistered on ``rd_data``. It also contains the partition's BIST engine (March C- on all eight register files at once, with a sticky fail bit per macro) and the clock multiplexers that put every write port on ``core_clk`` in mbist mode. The mode is synchronized to ``core_clk`` and asks the receive side to hold, and the port changes hands only when the hold has come back, so the pointer never counts a write that the register files did not take. Each SRAM, clock multiplexer and synchronizer sits behind its own wrapper module. The design has no clock gates (see below).

Top pipeline
~~~~~~~~~~~~

The top runs on ``core_clk``, apart from the TAP. A written entry reaches ``flit_data`` through these steps:

#. The partition's ``wr_ptr_gray`` crosses a two-stage synchronizer, one per module, placed beside the release controller. Status and heartbeat bits cross synchronizers of their own.
#. The release controller compares the four synchronized pointers with the common read pointer. The entry at the read pointer is released when every module's pointer is past it, and the decision is registered.
#. The decision is copied into one register stage per partition, placed at that partition's north pins. This stage drives ``rd_en`` and ``rd_addr``. The chip-wide one-cycle loop thus becomes a local loop in the middle of the top plus one pipeline stage to each partition.
#. The register files sample ``rd_en`` and ``rd_addr`` on the next core edge, and their read data go straight up into the output register. The output register holds 2048 bits as four 512-bit slices, one above each partition. Each slice loads on an enable from the delayed release.

The output slices and the gearboxes' write registers were first planned on gated clocks. In simulation a register on a clock derived from another register's output can take that register's new value on the same edge, which released every flit one entry late in the first bench runs. Both now run on the free clock. Under sustained traffic the gates would have been open in every cycle, so the workload's power is unchanged, and only idle power rises.
#. ``flit_valid`` is a separate register on the free-running clock with a synchronous reset. It is loaded in every cycle, so it falls in the first cycle without a flit.

The module-alignment controller sits beside the release controller. It holds ``ctrl_realign`` until all four modules acknowledge, then accepts the alignment only if the four restarts arrive within the window *W*. Pointers are trusted only after an accepted alignment, because the return of a pointer to zero is not a one-bit Gray step. A lost lock, a frame fault, a module that goes down, a stopped heartbeat or too many unreleased entries stop release and capture and start a realign.

The capture buffer consists of eight ``fakeram7_64x256`` macros, two above each partition. Capture macro *j* holds ``flit_data[256*j+255 : 256*j]``, so the pair above partition *k* stores that partition's slice. Every released flit is written at a circular pointer in the cycle after it leaves the output register. The configuration registers with their packet interface, the MBIST controller and the IEEE 1149.1 TAP complete the top.

Test logic
~~~~~~~~~~

Scan uses eight chains in every partition and eight through the top's own flip-flops. Top chain *k* runs from ``scan_in[k]`` through chain *k* of all four partitions and the top's own segment *k* to ``scan_out[k]``. The partitions are passed from the far end of the die towards the first flip-flop of the top's segment, so that a chain whose segment lies in the west half goes from partition 3 to partition 0, and the others from 0 to 3. The hop into the top's segment is then at most one partition long. Flip-flops are mapped to the ``DFFHQNx1`` family and swapped to ``SDFHx1`` after the floorplan, and the 544 falling-edge PHY capture flip-flops go from ``DFFLQNx1`` to ``SDFLx1``. ``SDFH`` and ``SDFL`` have only a QN output, so the chains invert. In a chain, a clock's falling-edge flip-flops come just before its rising-edge ones, because a falling-edge flip-flop after a rising-edge one of the same clock would take the new bit half a cycle after launch and lose a shift cycle. A lockup latch (``DLLx1``) ends every chain and sits at every change of clock inside a chain. The TAP registers are reset asynchronously by ``trst_n`` and have no scan twin, so they are not scanned. The reset synchronizers are not scanned either, because ``test_mode`` bypasses them.

Memory BIST runs March C- on all 40 macros in parallel. The MBIST controller at the top starts the four partition engines and its own engine for the capture macros, and gathers the 40 fail bits for the TAP. Release and capture stop in mbist mode, and leaving the mode starts a realign.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - top port
     - partition port
     - func, capture, mbist
     - shift
     - drives
   * - ``core_clk``
     - ``core_clk``
     - ``core_clk``
     - 1.0 ns
     - 10 ns
     - top logic, capture macros, all read ports, BIST engines
   * - ``rx_clk_0`` to ``rx_clk_3``
     - ``rx_clk_k``
     - ``rx_clk``
     - 1.0 ns
     - 10 ns
     - receive logic and write ports of partition *k*
   * - ``tck``
     - ``tck``
     - none
     - 20 ns
     - 20 ns
     - TAP only

The five 1.0 GHz clocks share a reference frequency but have unknown phase, so all clocks are asynchronous to each other in func, capture and mbist. In shift mode the tester pulses every scan clock from one 100 MHz source, and the shift constraints give them one common waveform so that the lockup-latch paths between domains are timed. Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode. Timing is closed at SS (0.63 V, 100 C) for setup and at SS and FF for hold, and power is taken at TT.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - what is closed
   * - ``func``
     - 0
     - 0
     - 0
     - every functional path at 1 GHz, port budgets
   * - ``shift``
     - 1
     - 1
     - 0
     - scan chains at 100 MHz, lockup latches
   * - ``capture``
     - 1
     - 0
     - 0
     - launch-off-capture at 1 GHz inside each of the five domains
   * - ``mbist``
     - 0
     - 0
     - 1
     - BIST engines to every macro at 1 GHz, both register-file ports on ``core_clk``

Capture must close at the functional clock because some defects show only at speed. In the production-test study Digital IC Test Research Using Custom Chips (section N-Detect Test Sets), the same 313-pattern stuck-fault test let 3 defective parts escape at the characterized speed, 5 at a third of it and 7 at a thirtieth. In capture mode the domains remain asynchronous to one another, so a pattern pulses one domain at a time or masks the flip-flops that capture across domains.

``mbist_mode`` is a TAP register, which only synchronizers take: the BIST controller's and one in each partition. In the partition the multiplexers are steered by the select register of the handover, gated by ``~test_mode``, which keeps shift and capture independent of the TAP's state. The partition's func and mbist constraints set that register by case analysis on its output pin, so the register keeps its name through synthesis.

Port budgets
~~~~~~~~~~~~

The PHY, flit, configuration and TAP budgets at the top's ports are the specification's limits. They hold in func, capture and mbist, and the TAP budgets hold in all four modes. The scan budget is set here, at half the shift period.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
     - edge
   * - ``phy_data_k``, ``phy_valid_k``
     - ``rx_clk_k``
     - input 0.4 ns
     - south, under partition *k*
   * - ``rx_clk_k``, ``rx_rst_n_k``
     -
     - clock, asynchronous reset
     - south, under partition *k*
   * - ``flit_data``, ``flit_valid``
     - ``core_clk``
     - output 0.5 ns
     - north, slice *k* above partition *k*
   * - ``cfg_in_*``, ``cfg_out_*``
     - ``core_clk``
     - 0.45 ns in both directions
     - north, centre
   * - ``core_clk``, ``core_rst_n``
     -
     - clock, asynchronous reset
     - north, centre
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 10 ns, ``tdo`` counted from the falling edge
     - west
   * - ``tck``, ``trst_n``
     -
     - clock, asynchronous reset
     - west
   * - ``scan_in``, ``scan_out``
     - scan clocks
     - 5 ns in shift
     - west
   * - ``scan_en``, ``test_mode``
     -
     - constant in each mode
     - west

The partition's own budgets follow from these and from the top's wiring. They are estimates until the first top placement, and the flat timing check across the hierarchy has the final word.

.. list-table:: Partition port budgets (estimates)
   :header-rows: 1

   * - ports
     - budget at the partition pin
     - derivation
   * - ``phy_data``, ``phy_valid``
     - input 0.45 ns
     - the top's 0.4 ns plus about 0.05 ns for the south-strip buffer and its 4 um of wire
   * - ``rd_en``, ``rd_addr``
     - input 0.25 ns
     - launched by the read-address stage placed just above the pins
   * - ``rd_data``
     - output 0.4 ns
     - the top needs a few um of wire, the slice's setup and the uncertainty, and the partition keeps 0.6 ns for the clock tree, the macro's 0.218 ns clock-to-output and its wire to the pin
   * - ``wr_ptr_gray``, ``status_*``
     - 0.2 ns from the launching register to the top's first synchronizer stage, datapath only
     - the pointer wire assumed in the latency budget
   * - ``ctrl_enable``, ``ctrl_realign``, ``ctrl_*_threshold``, ``bist_mode``
     - 1.0 ns to the first synchronizer stage, datapath only
     - levels that cross into ``rx_clk``, and the mode into ``core_clk``
   * - ``ctrl_deskew``
     - 2 ns, with the reason written in the constraints
     - it feeds only the gearboxes' data path and changes only while the module shows ``status_enabled`` low, or by a core reset that a realign follows
   * - ``bist_run``, ``bist_done``, ``bist_fail``
     - 0.5 ns in each direction
     - the MBIST controller is up to about 200 um away in the middle of the top

Resets
------

The block has six asynchronous reset inputs: ``core_rst_n``, ``rx_rst_n_0`` to ``rx_rst_n_3`` and ``trst_n``. Each level has one reset synchronizer for ``core_clk``, and each partition has one for its ``rx_clk``. ASAP7 scan flip-flops have no asynchronous reset, so every register except those of the TAP takes a synchronous reset from its domain's synchronizer. In the scan modes ``test_mode`` bypasses the synchronizers and the reset inputs act directly. The TAP registers use ``DFFASRHQNx1`` and are reset by ``trst_n`` without a synchronizer, so the TAP is in Test-Logic-Reset whenever ``trst_n`` is low, even with ``tck`` stopped. ``trst_n`` must be low at power-up, and every reset must be held for at least 8 cycles of each clock. The Interface specification (section Resets) states what each reset alone does.

A receive reset must not let the top release an entry on a pointer that is about to jump. The module lowers its status bits on the first receive edge in reset and holds ``wr_ptr_gray`` for four more receive edges before clearing it. With both signals crossing on the same kind of wire and synchronizer, the top has seen the status fall at most 3.2 core cycles after that first edge (a metastable first stage included), and release is blocked from the next edge. The pointer clears on the fifth receive edge after the first, and the cleared value cannot reach the synchronizer outputs before about 6 cycles after the first edge. Release has therefore stopped about two core cycles before the jump can be seen, and the pointers are ignored until the next alignment is accepted.

A receive reset can also fall while the top takes the module's realign acknowledgement. The request synchronizer has no reset and samples through the receive reset. The top drops ``ctrl_realign`` when it takes the acknowledgements and raises no request while it sees a module disabled, and a module raises ``status_enabled`` only once out of reset. A legal reset keeps the module in reset for at least 10 receive edges, so the synchronizer has sampled the dropped request for several edges when the reset ends, and the module answers only the next request. Holding the synchronizer cleared through the reset would only matter for resets shorter than the rule (``runs/r27_reachability.rst``).

Floorplan
---------

Partition
~~~~~~~~~

The eight register files stand in one row under the north edge, as four mirrored pairs. In each pair the left file is mirrored (``MY``), so the pin edges of both files (M4, on the 33.6 um side) face one channel of 12 um. Neighbouring pairs stand back to back. A gap of 1.08 um (20 sites) between the second and third pair takes ``core_clk`` and ``core_rst_n``. The write register, the BIST multiplexers and the write-clock multiplexers of a pair sit in its channel, and the read data rise from the register files straight to the north pins above the channel.

.. list-table:: Register-file row (x in um, from the west edge)
   :header-rows: 1

   * - pair
     - left file (``MY``)
     - channel
     - right file (``R0``)
     - lanes
   * - 0
     - ``u_ram_0`` at 0.00
     - 8.36 to 20.36
     - ``u_ram_1`` at 20.36
     - 0 to 3
   * - 1
     - ``u_ram_2`` at 28.72
     - 37.08 to 49.08
     - ``u_ram_3`` at 49.08
     - 4 to 7
   * - 2
     - ``u_ram_4`` at 58.52
     - 66.88 to 78.88
     - ``u_ram_5`` at 78.88
     - 8 to 11
   * - 3
     - ``u_ram_6`` at 87.24
     - 95.60 to 107.60
     - ``u_ram_7`` at 107.60
     - 12 to 15

Below the row, the input registers sit along the south edge and the gearboxes fill the middle band. Lane order runs from west to east in both, so each lane's cells lie under the channel that writes it. The south edge is cut into 17 equal slots, lanes 0 to 7 in the first eight, the valid lane in the ninth and lanes 8 to 15 in the rest, with ``rx_clk`` and ``rx_rst_n`` within 1 um of the centre. The north pins of each pair lie over its channel (see Pins per edge).

The channel rows are short and closed by macros on both sides. The stock tap insertion leaves them without a tap, so the floorplan script adds one at the west end of every row piece that has none. Rows keep a 1 um halo from the macros. The power grid uses M1 and M2 rails, M5 straps at 2.7 um pitch and M6 straps at 5.4 um pitch, with the block's supply pins on M6. The M5 pitch was halved after the first static-drop run read 0.795% on ``VSS`` against 0.6%. Over the register files a second set of M5 straps at 2.16 um pitch joins every horizontal M4 supply stripe of a macro at about four places per net.

Top
~~~

The top is about 490 um wide and 150 um high. From south to north it is built in bands:

.. list-table:: Top bands (y in um, estimates until the partition height is set)
   :header-rows: 1

   * - band
     - y
     - contents
   * - south strip
     - 0 to 4
     - input buffers of the PHY ports, under their partition
   * - partitions
     - 4 to 90.9
     - ``u_module_0`` to ``u_module_3`` from west to east, 5 um apart
   * - output register
     - 91.9 to 96.0
     - one 512-bit slice above each partition, with its read-address stage at the partition's pins
   * - capture macros
     - 97.0 to 143.8
     - two ``fakeram7_64x256`` per partition as a mirrored pair around a 20 um channel, with the top logic beside them
   * - north strip
     - 146 to 150
     - output buffers of ``flit_data`` and the configuration ports

The partitions start at x = 5.5, 126.5, 247.5 and 368.5 um. The release controller, the synchronizers and the alignment controller sit in the middle of the capture band, between the macro pairs of partitions 1 and 2. The configuration block sits near its pins at the north centre. The TAP and the test control sit at the west end, near their pins. The flit bits of slice *k* leave the north edge above partition *k*. Macros block M1 to M4 only, so the flit wires and the capture write data cross the capture macros on M5 and M7.

Power enters from bumps at 45 um pitch onto M9 straps that alternate between ``VDD`` and ``VSS``. M8 straps spread it, and M7 straps join the partitions' M6 pins. M8 and M9 may be at most 2 um wide, and the deck wants 1 um between any two long edges on them, so both carry 1.96 um straps at a 6 um pitch, a third of each layer for each net. M7 carries straps of its widest width, 0.544 um, every 2.7 um in turn, and every 0.9 um over the partitions, where the top routes almost no signal on M7. M5 straps stand every 2.7 um, as in the partition, so that no cell of the output-slice band is more than about 1.4 um of M1 and M2 rail from a strap. Sign-off is given the bumps as the only feed points. A 45 um grid over the outline holds 33 bumps in three rows, 17 for ``VDD`` and 16 for ``VSS``. Each bump's 16 um pad lies over two M9 straps of its net and feeds them along the pad's whole length, so each bump is given as nine points 2 um apart on each of those straps.

The top's clock trees are built by the tree builder. ``core_clk`` reaches the top's registers, the eight capture macros and the four partitions' ``core_clk`` pins. The partitions' views state their own insertion delay, and the tree meets each partition pin that much earlier, so that the partitions' registers are clocked with the top's. The capture macros stay on the tree builder's macro tree, which balances them with the registers (see the top's run record for the alternatives that were tried). ``tck`` has its own small tree for the TAP, and each ``rx_clk_k`` is one buffer from its port to the partition's pin below it.

Sizes and margins
-----------------

Figures that rest on the planned cell counts or on the placeholder macro views are estimates and are marked so. Measured figures replace them in the README's table of targets as the runs produce them.

Latency
~~~~~~~

With no skew between modules, a lane word must reach ``flit_data`` within 14 core cycles of the receive edge that samples it. The worst word lies on the lane with the largest deskew and arrives with a nonzero frame phase, because it waits in the input register and the deskew history until the latest lane completes the flit. That wait is *w* = ceil((``DESKEW_UI`` - 1 + 31) / 32) receive cycles. The receive and core clocks have the same frequency, so cycles of the two add directly, and the phase between them is covered by the pointer step. The wire from the pointer register to the top's first synchronizer stage is estimated at 0.2 ns for about 200 um of buffered route.

.. list-table:: Latency in cycles
   :header-rows: 1

   * - step
     - clock
     - 16 UI
     - 32 UI
     - 48 UI
   * - wait for the flit's last UI, *w*
     - receive
     - 2
     - 2
     - 3
   * - deskew stage
     - receive
     - 1
     - 1
     - 1
   * - write register
     - receive
     - 1
     - 1
     - 1
   * - macro write and ``wr_ptr_gray``
     - receive
     - 1
     - 1
     - 1
   * - pointer wire and first synchronizer stage, with the phase
     - core
     - 1.2
     - 1.2
     - 1.2
   * - second synchronizer stage
     - core
     - 1
     - 1
     - 1
   * - release decision register
     - core
     - 1
     - 1
     - 1
   * - read-address stage at the partition
     - core
     - 1
     - 1
     - 1
   * - macro samples ``rd_en`` and ``rd_addr``
     - core
     - 1
     - 1
     - 1
   * - read data into the output register
     - core
     - 1
     - 1
     - 1
   * - total
     -
     - 11.2
     - 11.2
     - 12.2
   * - total with a metastable first stage
     -
     - 12.2
     - 12.2
     - 13.2
   * - margin to 14, worst case
     -
     - 1.8
     - 1.8
     - 0.8

Registering the Gray pointer on the macro write edge costs one receive cycle against a pointer loaded with the write register. Even so, the whole accepted range of ``DESKEW_UI`` stays inside the limit. At 48 UI the margin is 0.8 cycles, so no further register may enter the flit path, and every 0.1 ns added to the pointer wire comes straight off that margin. Alignment works on the pointers and never delays the data. The workload run measures the figure (``FIGURE latency_cycles``) as the worst over every lane, at the largest deskew and a nonzero frame phase.

Alignment window and realign gap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tolerated module skew is *S* = 2 core cycles (64 UI). A restart event crosses a two-stage synchronizer, which places it on one of two core edges by phase and can add one more cycle when the first stage goes metastable. Two restarts on the same frame start therefore appear at most *S* + 2 cycles apart at the top, and the window is set to *W* = *S* + 2 = 4 so that such an alignment is always accepted.

A module restarts only at a frame start that follows at least *G* idle groups. Two different frame starts that both qualify are separated by at least one flit (4 groups) and the *G* idle groups after it, which is (4 + *G*) x 8 UI, or 1 + *G*/4 core cycles. At the top the skew can take up to *S* cycles off that distance and the synchronizers up to 2 more. Restarts on different frame starts must still appear more than *W* apart:

   1 + *G*/4 - *S* - 2 > *W*, that is *G* > 4 (*W* + *S* + 1) = 28 groups.

We take *G* = 32 groups (256 UI). With a module skew up to *S*, restarts on different frame starts then appear at least 9 - 2 - 2 = 5 core cycles apart, one cycle more than *W*, and such an alignment is rejected. The Interface specification (section Realign handshake) gives the outcome for every skew. Because the idle groups are counted whether or not the module has seen ``ctrl_realign`` fall, modules that see the fall at different times during one gap still restart on the same flit. The link sends such a gap when it retrains, and the Interface specification (section Realign handshake) states how often it must.

The heartbeat time-out follows the same reasoning. The heartbeat toggles every four receive cycles and its synchronizer adds up to two cycles of spread, so a running clock shows a change at least every 6 core cycles. A time-out of 16 core cycles leaves more than twice that, and a stopped clock is reported within about 19 cycles.

Occupancy limit
~~~~~~~~~~~~~~~

While the link is aligned with back-to-back flits, the earliest module holds more unreleased entries than the latest one. We count the entries that the top can see in the earliest module:

.. list-table::
   :header-rows: 1

   * - contribution
     - entries
   * - module skew *S*
     - 2
   * - synchronizer spread between two modules
     - 2
   * - entry seen in the latest module but not yet released
     - 1
   * - release decision register
     - 1
   * - largest occupancy in normal operation
     - 6
   * - limit
     - 8

The limit of 8 leaves 2 entries for normal operation to spare, and a module that drifts beyond the tolerated skew is caught. It is also far below the 128 entries of the buffer. Release stops within two core cycles of the first occupancy of 9, long before the earliest module could overwrite an unreleased entry, which takes 119 more writes. Writing starts only after an accepted realign, so the lock threshold adds nothing to the occupancy.

Partition outline
~~~~~~~~~~~~~~~~~

The width follows from the register-file row:

   4 x (2 x 8.36 + 12.0) + 1.08 = 115.96 um, or 115.992 um on the 0.054 um site grid.

The height follows from 56% utilization of the area that the block will have after the scan swap, the lockup latches, the clock tree and repair, so that the routed block stands at 56%. The floorplan script computes it from the synthesized netlist:

   height = (1.10 x (A\ :sub:`cells` + A\ :sub:`swap` + A\ :sub:`lockup`) + A\ :sub:`macros` + A\ :sub:`taps`) / (0.56 x width),

rounded up to a pair of rows (0.54 um). The factor 1.10 is the allowance for the clock tree and repair. The area therefore comes from synthesis, and the table below is an estimate from the planned 21,000 cells, of which about 4,000 are flip-flops. The mean area of the other cells (0.09 um\ :sup:`2`) is assumed.

.. list-table:: Partition area (estimate)
   :header-rows: 1

   * - item
     - derivation
     - um\ :sup:`2`
   * - flip-flops
     - 4,000 x 0.2916 (``DFFHQNx1``)
     - 1,166
   * - other cells
     - 17,000 x 0.09
     - 1,530
   * - scan swap
     - 4,000 x (0.3645 - 0.2916), ``SDFHx1`` against ``DFFHQNx1``
     - 292
   * - lockup latches
     - 16 x 0.2187
     - 3
   * - after clock tree and repair
     - 1.10 x the sum of the above
     - 3,291
   * - register files
     - 8 x 8.36 x 33.6
     - 2,247
   * - taps
     - 10 per row, 322 rows, 0.0292 each
     - 94
   * - total at 56%
     - 5,632 / 0.56
     - 10,057

The estimate gives 10,057 / 115.992 = 86.7 um, or 86.94 um on the row grid, so the outline is about 116.0 x 86.9 um. A ``DESKEW_UI`` of 48 adds 16 history bits per lane (256 flip-flops) and wider shifters, which raises the height and leaves the width unchanged.

Channels
~~~~~~~~

The register-file channel is 12 um wide. The busiest channel carries 181 north pins (its 128 read-data bits, 24 deskew bits and 4 scan pins, and the 25 pointer, status and control pins), and at one M5 track each these need 181 x 0.048 = 8.7 um. With a 1 um halo on each side that is 10.7 um. About 330 wires run vertically in the channel: read data up to the pins, write data and addresses from the gearboxes, and the deskew bits down to them. The channel offers 333 M3 tracks and 250 M5 tracks, a little fewer under the straps, so about half of the vertical tracks stay free. The cells are small by comparison. 128 write-register flip-flops, about 160 BIST multiplexers and two clock multiplexers take about 70 um\ :sup:`2` of the 403 um\ :sup:`2` channel. The width is set by pins and wires.

The channel between the two capture macros above each partition is 20 um. It holds the BIST multiplexers on the macros' pins (about 2 x 264) and the readback multiplexer, about 120 um\ :sup:`2` of cells in 936 um\ :sup:`2`. The width is set by wires. Each macro's 256 read-data pins take every M4 track of its lowest 12.3 um, so the bottom of the channel carries 512 read-data escapes beside the write data that come up from the output register. At about 64 vertical tracks per um on M3, M5 and M7, these need some 16 um. The first layout had a 12 um channel, and global routing overflowed at the read-data pins of the pair above partition 1 (1,751 nets across 1,784 tracks).

The partitions stand 5 um apart, against the limit of 10 um. No signal crosses between partitions below the output-register band, so the gap holds only the two 1 um halos and a few rows for taps and fill.

Pins per edge
~~~~~~~~~~~~~

In the technology LEF M3 and M5 are vertical (pitch 0.036 um and 0.048 um) and M4 is horizontal (0.048 um). Pins on the north and south edges therefore use M3 and M5, and pins on the east and west edges use M4. We count the M5 tracks alone, which is the stricter case.

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - pins
     - length (um)
     - M5 tracks
     - tracks used
   * - partition
     - south
     - 546 (512 lanes, 32 valid, clock, reset)
     - 116.0
     - 2,416
     - 23%
   * - partition
     - north, per channel
     - up to 181 (672 in all)
     - 11.0 usable
     - 229
     - 79%
   * - top
     - south
     - 2,184 (546 per partition)
     - 490
     - 10,208
     - 21%
   * - top
     - north
     - 2,183 (2049 flit, 132 configuration, clock, reset)
     - 490
     - 10,208
     - 21%
   * - top
     - west
     - 23 (TAP and scan)
     - 150
     - 3,125 (M4)
     - under 1%

On the partition's south edge each lane's 32 pins share one slot of 6.8 um, which holds 121 M5 tracks, so every pin has about four tracks. The north channels are the densest place. They fit on M5 alone with one track per pin, and M3 adds 305 tracks in the same 11 um. The register files' own pins are on M4 along the 33.6 um edge, 210 pins on 700 tracks, and the capture macros have 521 pins on 975 tracks along their 46.8 um edge.

Top outline
~~~~~~~~~~~

The width is 4 x 116.0 + 3 x 5 = 479 um of partitions and gaps, plus about 5.5 um at each end, or 490 um. The height is the sum of the bands: 4 (south strip) + 86.9 (partition) + 1 + 5.4 (output slice, 20 rows) + 1 + 46.8 (capture macros) + 1 + 4 (north strip) = 150.1 um. The output slice holds 512 flip-flops, the inverters on their QN outputs and the load multiplexers in front of their D inputs, about 270 um\ :sup:`2`, and its 20 rows give it about 520 um\ :sup:`2` beside the read-address stage. With 15 rows the multiplexers found no room in the band. The floorplan script takes the partition's height from its LEF, so the outline follows the partition. The top's own logic (16,000 cells planned) needs about 3,000 um\ :sup:`2` at 56%, while the capture band leaves about 7,000 um\ :sup:`2` beside the macros. The top's size is therefore set by the partitions and the capture macros, not by its logic.

IR drop
~~~~~~~

The specification allows a static drop of 3% per rail at 1.25 times the power of back-to-back scrambled flits on all modules. The drop is linear in the current, so the allowance is 3% / 1.25 = 2.4% at the power of that stream, which is where sign-off measures it. Both levels take power and drop over the workload's steady window only (``[power] from_ns`` and ``to_ns``), which the workload prints as ``stream_start_ns`` and ``stream_end_ns``. The window opens 64 cycles after the first released flit and closes when the link goes idle, so it holds 1,920 core cycles of back-to-back flits on every module and leaves out reset, configuration, alignment, drain and readback. The partition's drop counts from its M6 pins and the top's drop from the bumps to those pins, so the two add. We give the partition 0.6% and the top 1.8%. At the typical 0.7 V these are 4.2 mV and 12.6 mV. The top carries the current of the whole block, about 0.37 A at 1.25 times the estimated power, or about 23 mA per ``VDD`` bump. A partition carries about 56 mA over a short distance, but its register files draw their current through thin M4 stripes, hence the dense M5 straps over them.

Power
~~~~~

.. list-table:: Power at TT, workload of back-to-back scrambled flits (estimate)
   :header-rows: 1

   * - level
     - logic (mW)
     - macros (mW)
     - total (mW)
   * - one partition
     - 15
     - 24 (8 x 3)
     - 39
   * - four partitions
     - 60
     - 96
     - 156
   * - top
     - 20
     - 32 (8 x 4)
     - 52
   * - block
     - 80
     - 128
     - 208

The block takes about 0.21 W, or 2.8 W/mm\ :sup:`2` over its 0.0735 mm\ :sup:`2`, and 0.26 W at 1.25 times the workload. The macro figures are the specification's 3 mW per active register file and 4 mW per capture macro while capturing.

Sign-off adds ``[power] macro_mw`` to the power that a macro's own Liberty gives, so the setting must be derived from those views. The placeholder views charge 1.345 pJ on each edge of every clock pin (2.69 mW per clock pin at 1 GHz), 0.013 pJ per data-pin transition and 0.129 mW of leakage. A register file has two running clock pins and 64 write-data pins, so its view already gives about 5.9 mW. A capture macro has one clock pin, and its clock and leakage come to 2.82 mW, so ``macro_mw`` adds 1.18 mW to each capture macro and 0 to each register file. Whatever the data pins add on top comes from the workload's activity, so the capture figure is exact or conservative while capturing, and the register-file figure is conservative by about 2.5 mW. The power judged by sign-off over the steady window is about 0.29 W against the 0.21 W above, and the IR-drop check is judged at that higher power. Most of it is clock and macro power, which runs in every cycle, so the window raises the figure by less than 1% over the average of the whole workload run.

Scan chains
~~~~~~~~~~~

.. list-table:: Flip-flops (estimate)
   :header-rows: 1

   * - level
     - main groups
     - flip-flops
   * - partition
     - lane registers from the input register to the write register 2,528 (158 per lane), BIST engine about 530, valid lane, detector, frame and write control, synchronizers about 400
     - about 3,500, planned as 4,000
   * - top
     - output register 2,049, configuration registers about 750, synchronizers, alignment, release, capture and BIST control about 250
     - about 3,000

The partition's count grows by 16 flip-flops per lane for every 16 UI of ``DESKEW_UI``, and the plan of 4,000 covers 48 UI and what synthesis adds. The top's count assumes that its BIST engine reduces each capture macro's 256-bit read word to its compare result before registering it. An engine that registered every read bit would add 2,048 flip-flops.

.. list-table:: Chains (estimate)
   :header-rows: 1

   * - level
     - chains
     - mean length
     - longest allowed (1.05 x mean)
     - lockup latches
   * - partition
     - 8
     - 500
     - 525
     - 16 (chain ends and one change of clock per chain)
   * - top's own segments
     - 8
     - 375
     - 394
     - 8 (chain ends)
   * - full chain from ``scan_in[k]`` to ``scan_out[k]``
     - 8
     - 2,375
     -
     -

The stitching cuts each level's flip-flops into eight vertical strips of equal count, so chain lengths differ by at most one flip-flop and meet the 1.05 bound by construction. Loading one pattern takes 2,375 shift cycles at 100 MHz, or about 24 us.

Memory BIST time
~~~~~~~~~~~~~~~~

March C- performs 10 operations per address, one per core cycle, on every macro at once. The register files need 10 x 128 = 1,280 cycles and the capture macros 10 x 64 = 640, so the run is set by the register files at about 1,284 core cycles with the engine's start and read pipeline. The TAP runs at 50 MHz, so one TCK cycle is 20 core cycles, and the TAP traffic dominates:

.. list-table:: TAP sequence (estimate)
   :header-rows: 1

   * - step
     - TCK cycles
   * - Test-Logic-Reset to Run-Test/Idle
     - 1
   * - instruction scan, ``MBIST_CTRL``
     - 10
   * - data scan, mode 1 and start 0
     - 7
   * - data scan, mode 1 and start 1
     - 7
   * - instruction scan, ``MBIST_STATUS``
     - 10
   * - three 42-bit data scans until done reads 1
     - 141
   * - instruction scan and data scan that end the mode
     - 17
   * - total
     - 193

The first status capture comes 12 TCK cycles (240 core cycles) after the start and the second at 1,180 core cycles, both before the engines finish. The third finds done. The whole sequence takes 193 x 20 = 3,860 core cycles, under the planned 5,000 and far below the specification's 20,000. The two mode writes are 140 core cycles apart, well beyond the 8 cycles that the write-clock multiplexers need before BIST starts. The BIST run measures the figure (``FIGURE mbist_cycles``).

Release 1.1
-----------

Release 1.1 adds spare cells to both levels, so that a later fix can be made in the metal layers alone, and rehearses one such fix up to sign-off. The function, the RTL, the ports and the 1.0 placement stay as they are. Release 1.2 repairs three faults of the RTL (design review, rows R30 to R32) and lays both levels out anew by their own rules, without spare cells. The spare stage and the metal-only ECO below work on the 1.0 databases of the RTL of Release 1.1, so they stay in the repository outside the build and run at commit 8a7e41d.

Spare clusters
~~~~~~~~~~~~~~

Each level's set comes from its own netlist. ``eco/spares/choose_set.py`` counts the functions of the 1.0 final netlist and takes, besides the gates that every cluster needs (two inverters, a strong buffer, two NAND2, two NOR2, AND2, OR2, AOI22, OAI22, XOR2, XNOR2 and two flip-flops of the design's scan type), the two most used complex gates (AO32 and AO21 in both levels), each in the drive strength that the netlist uses most among those that the don't-use list allows. The counts that chose them are written to ``build/NAME_spares/reports/spare_set.txt``. A cluster is 19 cells with its own tie-high and tie-low, 2.43 um\ :sup:`2` in the partition and 2.35 um\ :sup:`2` at the top.

Every standard cell must lie within 25 um (Manhattan) of each cell of one cluster. A cluster spreads over about 3 um around its centre, so the centres are planned for a reach of 22 um (``eco/spares/plan.py``). The cells are grouped by band, between rows of macros, and by channel, between the macros of one row. In the (x + y, x − y) coordinates a reach is a square of side 44 um, so each group takes the better of the best offset of that lattice and one line of centres along the group, 44 um apart. A centre also needs room, which the 1.0 rows do not give everywhere: twice the cluster's row length free within 4 um and three rows of it, two stretches of those rows that hold a flip-flop, and no macro within 2 um. A centre without room moves to the nearest point that has it, and the cells that such a move leaves out get clusters of their own.

.. list-table::
   :header-rows: 1

   * - level and group
     - cells
     - clusters
   * - partition, band under the register files
     - 14,892
     - 10 (lattice)
   * - partition, four channels between register files
     - 558 to 874 each
     - 1 each
   * - partition, centres moved for room
     -
     - 3
   * - partition, total
     - 20,586
     - 17
   * - top, south band under the partitions
     - 2,377
     - 12 (line)
   * - top, band of the output registers and controllers
     - 7,466
     - 13 (line)
   * - top, north band
     - 2,391
     - 12 (line)
   * - top, nine channels beside the capture RAM pairs
     - 220 to 2,505 each
     - 2 or 3 each, 21 in all
   * - top, total
     - 28,389
     - 58

Each band of the top spans the whole 490 um width, so a line of centres 44 um apart needs 12 or 13 clusters, and each channel is too far from the bands for their clusters to reach its middle. The top therefore needs 58 clusters and 4.1% of its standard-cell area, more than the first estimate of about 40 clusters and 3%, which counted about three clusters a band over each partition and did not count the channels. The partition's 17 clusters are 1.5% of its standard-cell area, where a dozen clusters (1%) was estimated, because the register files leave four channels that each need a cluster of their own and three centres of the lattice had to move for room. The spare check holds each level to exactly its derived count, to the 25 um distance and to a band of share (1 to 2% in the partition, 2.5 to 4.5% at the top).

The stage starts from the level's routed 1.0 database. It removes the filler, places each spare on the free site nearest to its cluster's centre with every 1.0 cell left where it is, routes the tie nets and the wires that the new pins displace, and fills the rows again. The 1.1 top starts from the 1.0 top database with the 1.1 partition's views, so none of the top's synthesis or floorplan rules runs again.

Metal-only ECO
~~~~~~~~~~~~~~

A metal-only ECO starts from a level's 1.1 database and connects spare cells in place of their ties. It adds, moves and resizes no cell. The router moves neighbouring wires and clock trunks when it is allowed to, so the ECO's nets are routed in a session whose DEF holds every other net as special wiring, and that wiring is spliced back into the layout's DEF. The ECO's sign-off compares every metal and via layer with the 1.1 database, with the ECO's nets as the only exceptions, and keeps the base layers, placement, clock tree, pins and outline.

The rehearsal (``eco/realign_guard``) gates the realign request of the partition with the write control's reset delay, as the review of R27 shaped it. Its RTL patch is applied to a copy under ``build/``, whose synthesis is the reference of the equivalence proof. The two signals exist in the netlist only as QN nets of scan flip-flops, so the gate is the spare OR2 of the inverted nets, which gives the inverted guarded request. It takes the synchronizer's eight functional loads, and the next scan input stays on the flip-flop, so the scan chains are unchanged. The top of the rehearsal is the 1.1 top database unchanged, signed off with the rehearsal partition's views and GDS. The sign-off's ``frozen`` check refuses a start equal to the final layout, since such a comparison proves nothing, so the rehearsal top's ``[frozen]`` table is the 1.1 top's own: it starts from the 1.0 top database and keeps ports, pins, pin order, outline, placement, clock tree and logic, with ``spare_*`` as the only exception. A project step (``make frozen-rxdk_top_guard``) finds its DEF equal to the 1.1 top DEF, byte for byte. Both rehearsal sign-offs must give SIGNOFF PASS, and the project steps of 1.1 must pass with the rehearsal partition: flat timing in every mode, scan shift through every chain at both levels, the four-state run, BIST on the whole netlist and the target scripts. The sign-off judges no scan path, so only the scan shift would see a chain broken by the ECO. The rehearsal is not released, because R27 cannot occur under the reset rule, and the product stays 1.1 without it.
