Interface specification
=======================

Guillemot-RXDK receives the four modules of one UCIe link. Each module's PHY delivers 16 data lanes and one valid lane, 32 UI per lane per forwarded-clock cycle. Each partition (``rx_module``) finds the valid framing, deskews its lanes and writes one 512-bit slice per flit into its elastic buffer. The top (``rxdk_top``) aligns the four modules, reads one entry from all four buffers per core cycle and drives one 2048-bit flit on ``flit_data``. This note states what is seen at the ports and registers of both levels, fully enough to verify from. Sizes and timing budgets are derived in the plan.

Conventions
-----------

- UI numbering. Word *n* of a lane is sampled on receive edge *n* and holds UI 32n to 32n+31. The PHY launches the word on the rising edge before, and it is valid from 400 ps after that edge until the edge itself. The partition captures it on the falling edge in between and retimes it onto edge *n*, so the PHY's zero hold time costs no delay cells. Latency counts from edge *n*. Bit ``32*l + i`` of ``phy_data`` is lane *l*, UI 32n+i, so bit 0 of a lane is its earliest UI. ``phy_valid[i]`` is the valid lane at UI 32n+i.
- Groups. The valid lane is read in groups of 8 UI. A group is *valid* when it carries 1111_0000 (its first four UI high, its last four low), *idle* when all eight UI are low, and *malformed* otherwise.
- Flits. A flit occupies 32 UI on every lane, that is four consecutive valid groups. The module's slice of a flit is 512 bits, lane *l* UI *u* at bit ``32*l + u``. Module *k*'s slice is ``flit_data[512*k + 511 : 512*k]``.
- All configuration fields are little-endian bit ranges of 32-bit registers.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``DESKEW_UI``
     - 48
     - deskew range of every lane, 0 to ``DESKEW_UI - 1`` UI
   * - tolerated module skew *S*
     - 2 core cycles (64 UI)
     - largest difference in arrival of one flit between modules
   * - alignment window *W*
     - 4 core cycles
     - *S* plus two cycles of synchronizer spread
   * - realign gap *G*
     - 32 groups (256 UI)
     - idle groups that must precede the frame start at which a module restarts
   * - occupancy limit
     - 8 entries
     - largest number of unreleased entries in any module while aligned
   * - heartbeat time-out
     - 16 core cycles
     - longest time without a heartbeat change

Ports of ``rxdk_top``
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rx_clk_k`` (k = 0 to 3)
     - in
     - 1
     -
     - forwarded receive clock of module *k*, 1.0 GHz, unknown phase
   * - ``rx_rst_n_k``
     - in
     - 1
     - async
     - receive reset of module *k*, active low
   * - ``phy_data_k``
     - in
     - 512
     - ``rx_clk_k``
     - 16 lanes of 32 UI
   * - ``phy_valid_k``
     - in
     - 32
     - ``rx_clk_k``
     - valid lane, 32 UI
   * - ``flit_data``
     - out
     - 2048
     - ``core_clk``
     - released flit, meaningful only while ``flit_valid`` is high
   * - ``flit_valid``
     - out
     - 1
     - ``core_clk``
     - one flit in this cycle
   * - ``cfg_in_data``, ``cfg_in_valid``, ``cfg_in_ready``
     - in, in, out
     - 64, 1, 1
     - ``core_clk``
     - configuration request
   * - ``cfg_out_data``, ``cfg_out_valid``, ``cfg_out_ready``
     - out, out, in
     - 64, 1, 1
     - ``core_clk``
     - configuration response
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 1 each
     - ``tck``
     - IEEE 1149.1 test access port; ``trst_n`` is asynchronous
   * - ``tdo``
     - out
     - 1
     - ``tck`` falling
     - test data out
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - scan control, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan clocks
     - scan chains

There is no backpressure on ``flit_data``. The receiver downstream must accept one flit per core cycle.

Ports of ``rx_module``
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - 1 each
     -
     - receive clock and asynchronous reset
   * - ``phy_data``, ``phy_valid``
     - in
     - 512, 32
     - ``rx_clk``
     - as at the top
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1 each
     -
     - core clock and asynchronous reset
   * - ``rd_en``, ``rd_addr``
     - in
     - 1, 7
     - ``core_clk``
     - read request, sampled by the buffer macros on the next core edge
   * - ``rd_data``
     - out
     - 512
     - ``core_clk``
     - read data of the last read, unregistered macro outputs
   * - ``wr_ptr_gray``
     - out
     - 8
     - ``rx_clk``
     - Gray-coded count of written entries (7 bits of address and a wrap bit)
   * - ``status_lock``
     - out
     - 1
     - ``rx_clk``
     - valid framing is locked
   * - ``status_lock_lost``
     - out
     - 1
     - ``rx_clk``
     - lock was lost while writing; sticky until the next realign
   * - ``status_fault``
     - out
     - 1
     - ``rx_clk``
     - a malformed group or a partial flit arrived while writing; sticky until the next realign
   * - ``status_enabled``
     - out
     - 1
     - ``rx_clk``
     - acknowledges ``ctrl_enable``; low while in reset
   * - ``status_realign_ack``
     - out
     - 1
     - ``rx_clk``
     - acknowledges ``ctrl_realign``
   * - ``status_restarted``
     - out
     - 1
     - ``rx_clk``
     - writing restarted after the last realign
   * - ``status_heartbeat``
     - out
     - 1
     - ``rx_clk``
     - toggles every four receive cycles while out of reset
   * - ``ctrl_enable``, ``ctrl_realign``
     - in
     - 1 each
     - ``core_clk`` level
     - synchronized in the partition
   * - ``ctrl_deskew``
     - in
     - 96
     - static
     - lane *l* deskew at bits ``6*l+5 : 6*l``
   * - ``ctrl_lock_threshold``, ``ctrl_loss_threshold``
     - in
     - 4 each
     - ``core_clk`` level
     - lock and loss thresholds in groups, synchronized in the partition and used after three equal samples
   * - ``bist_mode``
     - in
     - 1
     - ``tck`` level
     - memory BIST mode, from the TAP, synchronized in the partition
   * - ``bist_run``, ``bist_done``
     - in, out
     - 1 each
     - ``core_clk``
     - BIST run level and completion; the engine runs, and owns the read port, from one core cycle after ``bist_run`` rises
   * - ``bist_fail``
     - out
     - 8
     - ``core_clk``
     - sticky fail bit per buffer macro
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 
     - 1, 1, 8, 8
     -
     - as at the top

``ctrl_deskew`` changes by a write only while the partition shows ``status_enabled`` low, and by a core reset, after which a realign discards every word written before it. A threshold that changes while the module runs can at most delay or advance a lock.

Receive path
------------

Lock
~~~~

The detector searches all eight group phases. It declares lock at phase *p* after ``ctrl_lock_threshold`` consecutive valid groups at that phase, and raises ``status_lock``. While locked it classifies every group at phase *p*. It loses lock after ``ctrl_loss_threshold`` consecutive malformed groups, lowers ``status_lock`` and searches again. A valid or idle group clears the malformed count. A threshold of 0 acts as 1, and a changed threshold is used from the sixth receive edge after the change at the latest, never in part. Idle groups alone neither lock nor unlock. Reset values are 4 for lock and 2 for loss.

The lock decision is taken once per receive word. Any idle or malformed group at a phase ends that phase's run of valid groups, so a lock threshold above 4 needs bursts longer than one flit. Runs are counted at all eight phases at all times, and when two phases reach the threshold in one word the lower phase wins. Lock is declared at the end of the word in which a run reaches the threshold, and framing starts with the following word. The malformed count runs only while locked and clears at each lock. No lock is declared in the word in which lock is lost. From the next word on, lock is declared at the end of any word that begins with a run at or above the threshold or in which a run reaches it.

Frames
~~~~~~

While locked, a *frame start* is a valid group that follows an idle group. The flit then covers that group and the next three, which must be valid. A further valid group right after them starts the next flit of the same burst. The frame phase (0 to 31) is the position of the frame start's first UI in its 32-UI word. Because bursts start on any group, the frame phase can change from one burst to the next. The link must send whole flits. After a malformed group, valid groups start no flit until an idle group has been seen, and framing starts afresh at every lock. The realign gap counts consecutive idle groups at the locked phase just before the frame start, only while locked.

Deskew
~~~~~~

The deskew *d* of a lane (0 to ``DESKEW_UI - 1``) is the number of UI by which the lane leads the valid lane. For a frame start at absolute UI *F* on the valid lane, UI *u* of the flit on lane *l* is taken from lane *l* at absolute UI ``F + u - d_l``. A deskew of 0 therefore takes the lane as it stands against the valid lane.

Writing
~~~~~~~

A module writes only after a realign (see below). Once writing, every complete flit is written to the entry at the low seven bits of the write pointer, and the pointer then increments. ``wr_ptr_gray`` is updated on the receive edge on which the macros capture that write, so a pointer that the top sees never covers an entry that is not yet written, even if the receive clock stops.

Writing stops, and the pointer freezes, when any of these happens while writing:

- a malformed group, or an idle group inside a flit (``status_fault`` is set);
- loss of lock (``status_lock_lost`` is set);
- ``ctrl_enable`` low (``status_enabled`` falls);
- a receive reset.

Writing resumes only through the next realign. The receive clock must not gain or lose an edge while the modules are aligned. A lost edge that drops a whole flit between idle groups is not seen by the module, so the flits released until the next realign mix two flits of the link. A lost edge that cuts a flit raises ``status_fault``. A single bit error on the valid lane therefore costs a realign, and never shifts one module against the others.

``status_lock_lost`` is set by any loss of lock from the restart until the next realign, even after a fault has already stopped writing. ``status_fault`` is set only while writing. A flit is written only if ``status_enabled`` was high when its last group was framed, so at most one flit is still written after ``status_enabled`` falls.

Realign handshake
~~~~~~~~~~~~~~~~~

1. The top raises ``ctrl_realign``. Each module, once it sees it, stops writing, clears its write pointer to 0, clears ``status_lock_lost``, ``status_fault`` and ``status_restarted``, and raises ``status_realign_ack``.
2. When the top sees all four acknowledgements, it lowers ``ctrl_realign``. Each module lowers ``status_realign_ack`` when it sees the drop.
   The write pointer clears and ``status_realign_ack`` rises on the same receive edge. A flit still on its way to the macros at that edge is not counted.
3. Each enabled, locked module then restarts writing at its first frame start that follows at least *G* idle groups, and raises ``status_restarted``. The idle groups are counted whether or not the drop has been seen, so modules that see the drop at different times within one gap restart on the same flit.
4. The top accepts the alignment when all four restarts are seen within *W* core cycles of each other. Otherwise it counts a rejected alignment and starts again at step 1.

The window opens at the first restart that the top sees. The alignment is accepted in the cycle in which the fourth restart is seen, if that is at most *W* cycles after the first, and rejected in the cycle in which the count reaches *W* with a restart still missing. There is no time-out before the first restart or while the top waits for acknowledgements, so a module whose receive clock has stopped holds the handshake until its clock returns or it is disabled. The top raises ``ctrl_realign`` again only after every acknowledgement of the previous request is low, and drops it only when it sees every acknowledgement high and every ``status_restarted`` low. A module clears ``status_restarted`` no later than it raises ``status_realign_ack``.

Modules that restart on different frame starts are at least 1 + *G*/4 = 9 core cycles apart at their ports. With a module skew up to *S*, that is at least 9 - *S* - 2 = 5 cycles at the top, more than *W*, so such an alignment is always rejected. The link must send an idle gap of at least *G* groups at least once every 4,000 UI after a realign request, as it does while it retrains. A module skew up to *S* is accepted, except that an attempt is rejected when the drop of ``ctrl_realign`` reaches the modules on both sides of a qualifying frame start, and the realign starts again. A larger skew is not allowed, because restarts on different flits can then fall within *W* and be accepted.

Heartbeat
~~~~~~~~~

``status_heartbeat`` toggles every four receive cycles while the module is out of reset. The top treats a heartbeat that has not changed for 16 core cycles as a stopped receive clock.

Top
---

Alignment and release
~~~~~~~~~~~~~~~~~~~~~

After the alignment is accepted the top keeps a read pointer, which starts at 0. It releases the entry at the read pointer in a cycle in which every module's synchronized write pointer is past it. The entry is read from all four partitions at once and appears on ``flit_data`` with ``flit_valid`` high. At most one flit is released per core cycle, and flits leave in the order in which they arrived. A flit whose four slices came from different flits of the link is never released.

With back-to-back flits on all modules, one flit leaves per core cycle. With no skew between modules, every lane word reaches ``flit_data`` at most 14 core cycles after the receive edge that samples it at ``phy_data``, at every deskew and frame phase.

Release stops, the matching ``ERROR`` bit is set, capture stops and a realign starts when any of these is seen while aligned:

- ``status_lock`` low or ``status_lock_lost`` high (lock lost);
- ``status_fault`` high (frame fault);
- ``status_enabled`` low, from a disabled module or a receive reset (module down);
- no heartbeat change for 16 core cycles (clock stopped);
- more than 8 unreleased entries in any module (occupancy).

A realign also starts when the core reset ends, when ``CONTROL.realign`` is written with 1, when a module's enable bit changes from 0 to 1, and when memory BIST mode ends. While any module is disabled, no realign is attempted and nothing is released. Release stops in the cycle after a ``CONTROL`` write that disables a module. No flit leaves later than the third core edge after the one on which the write takes effect. The stop conditions above are judged only while aligned. An event that reaches the top as several conditions in different cycles, such as a malformed group that also ends lock, or one fault on every module, sets only the bits seen in the first of them. The heartbeat condition is 16 consecutive core cycles without a change of the synchronized heartbeat, that is, the synchronized heartbeat keeps one value for 17 consecutive core cycles. Occupancy is the binary write pointer minus the read pointer, and it is judged from registered values, so it is reported one or two cycles late. When an abort (memory BIST, a disable or a ``CONTROL.realign`` write) comes in the same cycle as the outcome of an alignment, the abort wins and neither count changes.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A request is taken on a ``core_clk`` edge with ``cfg_in_valid`` and ``cfg_in_ready`` both high. After taking a request the block lowers ``cfg_in_ready`` until the response to it has been taken (``cfg_out_valid`` and ``cfg_out_ready`` high on one edge). So one request is outstanding at a time, and responses come in request order. ``cfg_out_valid`` stays high, with ``cfg_out_data`` stable, until the response is taken. The response comes at least one cycle after its request. A write takes effect on the core edge that first offers its response.

.. list-table:: Request
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - opcode: 1 read, 2 write; any other value is a bad request
   * - 59:52
     - tag
   * - 51:32
     - word address
   * - 31:0
     - write data (ignored for reads)

.. list-table:: Response
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - status: 0 done, 1 not permitted now, 2 bad request, 3 bad value
   * - 59:52
     - tag of the request
   * - 51:32
     - address of the request
   * - 31:0
     - read data; 0 for writes and for every error

A request with an error changes nothing.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00000
     - ``ID``
     - RO
     - 0x5258444B
     - constant
   * - 0x00001
     - ``CONTROL``
     - RW
     - 0x0000000F
     - [3:0] module enable; [8] realign, reads 0, writing 1 starts a realign
   * - 0x00002
     - ``STATUS``
     - RO
     -
     - [3:0] lock; [7:4] module enabled as acknowledged; [8] aligned; [9] realign in progress; [10] capture running; [11] memory BIST mode
   * - 0x00003
     - ``ERROR``
     - W1C
     - 0
     - [3:0] lock lost; [7:4] frame fault; [11:8] module down; [15:12] clock stopped; [16] occupancy; [17] alignment rejected. Bit *k* of a 4-bit field is module *k*.
   * - 0x00004
     - ``FLIT_COUNT``
     - RO
     - 0
     - released flits, wraps at 2^32
   * - 0x00005
     - ``ALIGN_COUNT``
     - RO
     - 0
     - [15:0] accepted alignments, [31:16] rejected alignments, each saturating
   * - 0x00008
     - ``CAPTURE_CONTROL``
     - RW
     - 0
     - [0] start: writing 1 restarts capture, reads 0; [1] trigger: writing 1 stops capture, reads 0; [2] match enable
   * - 0x00009
     - ``CAPTURE_STATUS``
     - RO
     - 0x00000001
     - [0] running; [1] stopped by trigger or match; [2] stopped by an error; [3] stopped by memory BIST; [13:8] next entry to be written; [16] all 64 entries written since the start
   * - 0x0000A
     - ``CAPTURE_MATCH``
     - RW
     - 0
     - compared with ``flit_data[31:0]``
   * - 0x0000B
     - ``CAPTURE_MASK``
     - RW
     - 0
     - bits of ``CAPTURE_MATCH`` that are compared
   * - 0x00100 + 8k
     - ``THRESHOLD_k``
     - RW, guarded
     - 0x00000204
     - [3:0] lock threshold; [11:8] loss threshold of module *k*
   * - 0x00101 + 8k + j (j = 0 to 3)
     - ``DESKEW_k_j``
     - RW, guarded
     - 0
     - lane 4j+i deskew at [8i+5 : 8i], i = 0 to 3
   * - 0x10000 + 64e + w
     - ``CAPTURE_DATA``
     - RO, guarded
     -
     - bits 32w+31 to 32w of captured entry *e* (e, w = 0 to 63)

Unlisted fields read 0 and ignore writes. An unlisted address, or a write to a read-only register, is a bad request.

A write to a guarded ``THRESHOLD_k`` or ``DESKEW_k_j`` is answered *not permitted* unless module *k* is disabled in ``CONTROL`` and its ``status_enabled`` shows it (``STATUS[4+k]`` low). A deskew field of ``DESKEW_UI`` or more is answered *bad value*, and the whole write is dropped. A read of ``CAPTURE_DATA`` is answered *not permitted* while capture runs and while memory BIST mode is on. When several errors apply, bad request is answered first, then not permitted, then bad value. ``FLIT_COUNT`` counts cycles with ``flit_valid`` high. ``STATUS[9]`` is high from the moment a realign is wanted until it is accepted, including while the top waits for a disabled module or for memory BIST to end, and it is 1 after reset. Any threshold from 0 to 15 is allowed. Even the largest leaves the 128-entry buffer far from full, because the occupancy limit of 8 entries stops release first. Reads of the guarded settings are always permitted.

Capture buffer
~~~~~~~~~~~~~~

Capture runs after reset. While it runs, every released flit is written to the next entry of 64 in a circle. It stops:

- when ``CAPTURE_CONTROL.trigger`` is written with 1;
- after writing a flit whose ``flit_data[31:0]`` matches ``CAPTURE_MATCH`` in the bits of ``CAPTURE_MASK``, when match is enabled;
- when release stops on an error (any of the conditions under alignment and release);
- when memory BIST mode starts.

Once stopped, the buffer holds the last flits released before the stop, the matching flit included. A stop on an error waits for the flits already released (at most three), so the newest entry is the last flit delivered on ``flit_data``. Trigger, match and memory BIST stop at once. The cause bits of ``CAPTURE_STATUS`` show every cause present in the stop cycle. A write with both start and trigger applies the start first, which leaves capture stopped by trigger at entry 0. A start while memory BIST mode is on stops again at once with bit 3 set. So does the capture that a core reset starts while the mode is on. The flit released in the cycle of a start write is not part of the new capture. Every write to ``CAPTURE_CONTROL`` also writes match enable. The oldest is at ``CAPTURE_STATUS`` next entry when all 64 have been written, else at entry 0. Writing ``CAPTURE_CONTROL.start`` clears the status and starts again at entry 0.

Test access port
~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The chip's own boundary scan provides SAMPLE/PRELOAD and EXTEST, because this block has no pads.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0001
     - ``IDCODE`` (selected by Test-Logic-Reset)
     - 32 bits, 0x10D4B001
   * - 0010
     - ``MBIST_CTRL``
     - 2 bits: [0] memory BIST mode, [1] start
   * - 0011
     - ``MBIST_STATUS``
     - 42 bits: [0] done, [1] any fail, [41:2] fail bits of the 40 macros
   * - 1111 and every other code
     - ``BYPASS``
     - 1 bit, captures 0

Capture-IR loads 0101. Data registers shift from ``tdi`` into their most significant bit and out of bit 0. ``tdo`` changes on the falling edge of ``tck`` and is low outside Shift-IR and Shift-DR. ``MBIST_CTRL`` captures its current value and updates on Update-DR. The TAP's registers reset asynchronously while ``trst_n`` is low, which puts the TAP in Test-Logic-Reset with ``IDCODE`` selected and ``MBIST_CTRL`` cleared. Entering Test-Logic-Reset through ``tms`` clears ``MBIST_CTRL`` as well, so the block never stays in memory BIST mode after a TAP reset. The instruction register and ``MBIST_CTRL`` take their new values on the rising ``tck`` edge that leaves Update-IR or Update-DR. ``trst_n`` must be low at power-up.

Fail bit *m* of ``MBIST_STATUS`` (m = 0 to 39) is macro *m mod 8* of partition *m / 8* for m below 32, and capture macro *m - 32* for the rest. Buffer macro *j* of a partition holds lanes 2j and 2j+1. Capture macro *j* holds ``flit_data[256*j + 255 : 256*j]``.

Memory BIST
~~~~~~~~~~~

Memory BIST runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) on all 40 macros in parallel, with a solid data background. The sequence through the TAP is:

1. Write ``MBIST_CTRL`` with mode 1, start 0. Release and capture stop once the top has seen the mode.
2. Write ``MBIST_CTRL`` with mode 1, start 1. The controller raises ``bist_run`` to the five engines at least 8 core cycles after it has seen the mode. Each partition takes ``bist_mode`` through a synchronizer of its own and asks its receive side to hold. From the receive edge on which the hold is seen, the partition writes nothing and its pointer stands still, and a flit that arrives during the hold is neither written nor counted. Only when the hold has come back to ``core_clk`` do the macros' write port and write clock pass to the engine, which runs only from then on, so the port changes hands in step 1, or before the run when both bits are set in one scan. Every pin of the capture macros moves to the top's engine with ``bist_run``, and the partitions' read ports move when their engines start, when release has long stopped. When the mode ends, each write port returns to the receive side one core edge before the hold is released. Memory BIST needs every receive clock running until the write ports have changed hands. A partition whose receive clock is stopped keeps its port, and done stays 0 until the clock returns.
3. Read ``MBIST_STATUS`` until done is 1. A macro's fail bit is set on any mismatch.
4. Write ``MBIST_CTRL`` with 0. A realign follows. A memory BIST run overwrites the elastic and the capture buffers.

With every receive clock running and ``tck`` at 50 MHz, the whole sequence takes under 20,000 core cycles.

Resets
------

Every reset input is asynchronous. Each level synchronizes ``core_rst_n`` to ``core_clk``, and each partition synchronizes ``rx_rst_n`` to ``rx_clk``. The clocks must run for at least 8 cycles of each clock while a reset is low. In scan modes the reset inputs act directly.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it does
   * - ``core_rst_n``
     - Clears the top's core logic and the partitions' read ports and BIST engines. Registers return to their reset values. ``cfg_in_ready``, ``cfg_out_valid`` and ``flit_valid`` are low from the first core edge of the reset until it ends. ``flit_data`` holds its value. When the reset ends, ``cfg_in_ready`` is high within 3 core cycles and a realign starts. The receive domains run on. Settings that return to their reset values while a module is enabled do no harm, because a threshold change can at most delay or advance a lock, and the realign that follows discards everything written before it.
   * - ``rx_rst_n_k``
     - Module *k* clears every status output (heartbeat, lock lost and fault included) on its first receive edge in reset. A write that is pending at that edge is taken and counted, and nothing is written after it. ``wr_ptr_gray`` holds its value for four more receive edges and is 0 after the sixth, so the top stops release before the pointer jumps. While aligned, the top sets ``ERROR`` module down and stops release and capture. It realigns once the module is out of reset. After ``rx_rst_n_k`` rises, the words of the first two receive edges may be ignored, and every later word is used. The other modules and the configuration port are unaffected.
   * - ``trst_n``
     - Puts the TAP in Test-Logic-Reset and clears ``MBIST_CTRL``. If memory BIST mode was on, it ends and a realign follows. Traffic is otherwise unaffected.

No port accepts a transfer while the logic behind it is in reset. ``cfg_in_ready`` is low during the core reset. A module in receive reset writes nothing after its first receive edge in reset, and its pointer does not advance after that edge. The TAP ignores ``tms`` while ``trst_n`` is low.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Capture write against a ``CAPTURE_DATA`` read
     - The read is answered *not permitted* while capture runs, because the single-port macros are written in every released cycle.
   * - Deskew or threshold write to an enabled module
     - *Not permitted*, until ``CONTROL`` disables the module and ``STATUS`` shows its acknowledgement. Nothing is written.
   * - Deskew write right after a disable
     - *Not permitted* while the acknowledgement is still on its way. Release stops as soon as the disable is written, so no flit is built with a half-changed setting.
   * - Memory BIST against traffic
     - BIST wins. Release and capture stop when the mode is seen, and a realign follows the end of the mode.
   * - Read of an entry that is being written
     - Cannot happen. An entry is read only after its pointer has crossed the synchronizer, at least two core cycles after the write.
   * - ``CONTROL.realign`` during a realign
     - The running realign starts again from step 1.
   * - Trigger and error in one cycle
     - Capture stops once. ``CAPTURE_STATUS`` shows both causes.
   * - ``ERROR`` write-one-to-clear and a new error in one cycle
     - The bit stays set.
