rxdk_top runs
=============

These notes follow the top from placement to sign-off. Until the partition's own views exist, the top reads an abstract of ``rx_module`` written by ``flow/rxdk_top/partition_lef.tcl`` and ``partition_model.tcl`` from the partition's latest database (``RX_MODULE_MODEL_STAGE``), so every figure below that crosses a partition pin rests on that abstract and is an estimate. Figures are from the flow's own reports at the slow corner for setup and the fast corner for hold, in all four modes, unless stated.

Placement: where the 7,000 buffers came from
--------------------------------------------

The first placement ended with -267 ps in func from the capture readback, which the RTL then registered inside each macro pair. Rerun on the new RTL, with the timing-driven placer as it was, it still carried 5,841 buffers from the timing-driven placement and 1,043 from ``repair_design``:

.. code-block:: text

   [INFO GPL-1013] Total timing-driven delta area: 572.50 (+40.99%)
   rebuffer-> glue,port:flit_data   2022
   rebuffer-> glue                  1968

The timing-driven placer kept its own buffers (``GPL-0100 ... virtual: false``), about two on each of the 2048 flit nets, where the output register's inverter drives both the output buffer in the north strip and the BIST multiplexer at the capture macro. The slices are held in hard-fenced regions, so these buffers found no room in the band and were spread across the partitions: 455 of them stood in the south strip, and one flit path ran from the band down to the south strip and back up to its pin, through nine buffers (478 ps, -8 ps at the port).

With ``-keep_resize_below_overflow 0`` the placer keeps none of its buffers and only weights nets. ``repair_design`` then adds buffers along the routes that need them, and a setup repair at placement sizes the rest. On the same netlist:

.. list-table::
   :header-rows: 1

   * - run
     - placer buffers kept
     - repair at placement
     - buffers added
     - func WNS (ps)
     - func TNS (ps)
   * - first placement, old RTL
     - yes
     - ``repair_design``
     - about 7,000
     - -267.0
     - -2113.7
   * - registered readback
     - yes
     - ``repair_design``
     - 6,884
     - -60.3
     - -84.3
   * - placer buffers dropped
     - no
     - ``repair_design``
     - 3,062
     - -147.2
     - -1191.9
   * - and setup repair, readback select two cycles
     - no
     - ``repair_design``, ``repair_timing``
     - 3,167
     - -60.4
     - -60.4

Most of the 3,000 buffers that remain build trees for nets that reach every macro pair or every partition: ``scan_en`` (301), the BIST write value and select, each on 2048 multiplexers across the die, the readback selects, and ``ctrl_deskew`` into the partitions (406). The flit nets need almost none.

The readback register ``pair_word_q`` failed by up to 95 ps without the placer's buffers. Its word select ``readback_word_q`` fans out to 512 multiplexer inputs in each of the four macro pairs, across the whole top. The select is loaded with the request and ``pair_word_q`` takes the word two edges later, while the configuration port holds ``cfg_in_ready`` low until ``readback_valid``. ``sdc/rxdk_top/readback.tcl`` gives that path two cycles, with the reason written there and in the constraints document.

The one endpoint left was the scan hop from ``u_module_3/scan_out[0]`` to the first flop of the top's segment 0, 350 um to the west. The splicing now passes the partitions from the far end of the die towards the segment's first flop (3 to 0 for the western segments), so the hop is one partition long. The bound on the hops outside shift names the stitched chain ends and was read before the stitching, which timed them at 1 GHz (-122 ps between two partitions' lockup latch and scan input): the top's placement hook now reads the constraints again after stitching.

Placement bands and fences
--------------------------

The first global route overflowed in one place only, the bottom of the capture channel above partition 1 (35 gcells, 154%):

.. code-block:: text

   [INFO GRT-1286] Routing has little room in the area from (177.8, 89.5) to (190.9, 100.3) um:
   1751 nets must cross its edge, and at these settings the router counts 1784 tracks across it.

Each capture macro has its 256 read-data pins on every M4 track of its lowest 12.3 um, so the 12 um channel had to take 512 read-data escapes beside the write data coming up from the output register. The channel is now 20 um, which the partition's width leaves room for. Global routing then closed, but detailed routing stopped improving at about 560 markers after nine iterations and was stopped. A short diagnostic route put the markers at the same channel mouth and on M7 over the partitions, on nets such as ``u_module_1/rd_data[426]``, whose load multiplexer stood in the south strip at y = 3 um while its flip-flop stood in the band at y = 83 um. The slices' regions are hard fences, and the RTL had just moved the slices from a gated clock to a load enable, so 2048 new multiplexers, a few hundred repair buffers and even some synchronizer flops found no room in the band or the middle of the die and were pushed through the partitions into the south strip.

The fix was in the fences, not the router: each slice's region now takes the multiplexer in front of every flip-flop's D as well as the inverter on its QN, the band grew from 15 to 20 rows, and the PHY input buffers have a region of their own in the south strip, which keeps every other cell out of it. After that placement put only the 2,180 PHY buffers in the south strip.

Clock trees
-----------

The tree is estimated on M5 (``set_wire_rc -clock -layer M5``) and built with BUFx4, BUFx8 and BUFx12 under a 30 ps skew bound. Three ways of clocking the capture macros were compared on the same placement, by the register spread and the hold buffers that repair then needed:

.. list-table::
   :header-rows: 1

   * - capture macro clock pins
     - registers at SS (ps)
     - macros against the mean (ps)
     - hold buffers
   * - hung on the nearest leaf after the tree (earlier placement)
     - 233 to 265
     - +27 to +52
     - 3,441
   * - hung two levels above the nearest leaf
     - 264 to 460
     - -69 to +75
     - 5,459
   * - behind a buffer of their own on the nearest leaf's parent
     - 263 to 284
     - +70 to +81
     - 4,330
   * - left on the tree builder's macro tree
     - 239 to 255
     - -1 to +10
     - 1,444

On a leaf, a macro sat 40 to 50 um from the leaf's driver, since its clock pin is at the macro's top corner beside the north strip, and its 25 fF came on top of the leaf's own load. It was then clocked after the output register that writes it, and each of the 2048 write bits took a hold buffer for the macro's 50 ps of hold. Higher up the tree the two macros of a pair and their wire slowed a trunk net, and the registers under it moved by up to 200 ps. Behind a buffer of their own, the macros came 70 to 80 ps late, because the parent's driver stood 50 to 90 um away. The tree builder's own macro tree balances the macros with the registers and with the partitions' ``core_clk`` pins, whose views give their insertion delay, so the macros stay there. The hold buffers that remain are on the write data, where the macros' 50 ps of hold meets a path of one flip-flop, one inverter and one multiplexer.

With the partition's own views (outline 115.992 x 77.22 um), the tree reads:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - buffers
     - insertion at SS (ps)
     - insertion at FF (ps)
     - skew at SS / FF (ps)
   * - ``core_clk``, top registers
     - 3,305 registers, 8 macros, 4 partition pins
     - 152
     - 273 to 295, mean 282
     - 160 to 178, mean 167
     - 21.5 / 17.9
   * - ``core_clk``, capture macros
     -
     -
     - 282 to 285
     - 164 to 167
     - within 3 of the mean
   * - ``core_clk``, partition pins
     -
     -
     - 167 at ``u_module_3``, plus 92 inside
     -
     -
   * - ``tck``
     - 58 TAP registers
     - 19
     - 212 to 219, mean 214
     - 126 to 135
     - 7.6 / 8.9
   * - ``rx_clk_k``
     - one partition pin
     - 1
     - one port buffer
     -
     -

The port registers (2,160, nearly all the output slices) stand within 13 ps of the mean at SS and 12 ps at FF. After the tree, setup has 102.5 ps to spare in func, capture and mbist and 165 ps in shift, and hold 10.1 ps at FF, after 1,346 hold buffers.

Hold at the capture macros
--------------------------

With the macros balanced, most hold buffers still stood on the capture write data (1,606 of 2,895 after global routing). The output register writes the macros through one inverter and one multiplexer, which is shorter than the macros' 50 ps of hold plus the 8 ps of uncertainty. Each leaf of the tree that clocks output-register flops alone now gets one more buffer after the tree is built (``adjust_clock_tree`` in ``flow/rxdk_top/clock.tcl``), so the register launches about 25 ps after the macros' edge, and the hold margin of the repair after the tree went from 10 to 5 ps. On the same placement:

.. list-table::
   :header-rows: 1

   * - output register leaves
     - hold margin (ps)
     - hold buffers after the tree
     - register spread at SS (ps)
     - farthest port register (ps)
     - setup WNS (ps)
   * - as built
     - 10
     - 1,499
     - 21.5
     - +12.7
     - 101.8
   * - one buffer later (75 leaves)
     - 5
     - 504
     - 60.0
     - +30.8
     - 85.1

Sign-off holds port registers within 5% of the period (50 ps) of the mean arrival, which the later output register keeps. The flit outputs lose about 10 ps of their slack, and the read data from the partitions gain about 25.

Detailed routing at the partitions' pin edge
--------------------------------------------

With the channels and fences fixed, global routing closed (setup 69.3 ps, hold 7.3 ps at FF on the global routes) and detailed routing left 349 markers after three further rounds on the nets around them. Nearly all stood within 0.2 um above the partitions' north edge, where their pins take every M3 and M5 track in places:

.. code-block:: text

   Lef58EolKeepOut M4 116, Cut Spacing V4 41, Metal Spacing M5 40, Short M4 33, Lef58SpacingEndOfLine M4 28
   Short net:_03550_ inst:u_module_0 (43.573, 81.472) - (43.642, 81.504) on Layer M6

The router turned wires on M4 and M6 right at the pin ends and dropped onto M5 pins from M6 inside the partition's obstruction. The extraction then refused the layout (``RCX-0577: 69 faults of the layout; no parasitics are kept``), so the ECO stage stopped. A trial on that database, with M4 kept free for 0.5 um above each partition and the 4,155 nets near the markers routed again, left 125 markers, of which 51 were M6 against the partitions. The floorplan now keeps M2, M4 and M6 free for 0.5 um above each partition, so that the wires leave the pins straight on M3 and M5 before they turn.

The trial was kept: M2, M4 and M6 are free for 0.5 um above each partition, and detailed routing closed with 0 markers at once. Four markers were left at configuration pins of the north edge, beside the M5 supply straps whose via stacks reach the edge rail on M3 and M4, so the pin placer now keeps the north pins 0.1 um clear of every M5 strap pair.

Two repairs had to be held back on the way. On the global routes, ``repair_design`` buffers every net that runs over the partitions and macros against its neighbours' switching, which no limit asks for:

.. code-block:: text

   [INFO RSZ-9972] Found 10031 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 14080 buffers in 11475 nets.
   [WARNING LPN-0062] Mode func met setup and misses it by 194.410 now.

and the capture channel overflowed again, so the top leaves that step out (``route_repair_design 0``). Hold repair with a positive margin pads ends that are far from failing: at 3 ps it put 1,400 buffers in, 683 of them on PHY inputs whose hold slack is over 200 ps in every mode. With a margin just under zero on the global routes it mends the real misses alone, and the ECO after extraction keeps half a picosecond.

The electrical check of the first timing sign-off found the four partitions' ``scan_en`` pins at a slew of up to 1.0 ns against 0.32. The port buffer drove them over 450 um on a net that case analysis holds constant in every mode, and the design repair leaves such nets alone. The partitions' pins now hang on the port's own net, which ``repair_design -case_ports`` gives one buffer tree.

The ECO stage extracts the routed layout with the sign-off rules before it repairs. On the last layout it found hold misses that the global-route estimate had not shown, and mended them:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
     - FF hold TNS (ps)
   * - global route, estimated
     - 72.2
     - 15.8
     - 4.2
     - 0
   * - routed, extracted, before the ECO
     - 188.0
     - -22.9
     - -17.8
     - -355.1
   * - finished, after the ECO
     - 150.8
     - 17.2
     - 4.8
     - 0

The ECO's setup repair also resized 4,461 cells on a layout that met setup, and 20,756 nets were routed again for them (with 0 markers at the end). It now runs only when setup fails.

.. list-table:: The finished top
   :header-rows: 1

   * - item
     - figure
   * - die
     - 490.32 x 140.94 um, partitions 115.992 x 77.22 um
   * - cells of the top
     - 23,113 (taps and fill left out), 3,305 registers
   * - repair buffers, hold buffers, clock buffers
     - 2,416, 776, 231
   * - ``core_clk`` registers at SS
     - 261 to 332 ps, mean 292 ps; port registers within 39.8 ps
   * - ``core_clk`` registers at FF
     - 151 to 198 ps, mean 171 ps; port registers within 26.6 ps
   * - capture macros against the mean
     - 14 to 29 ps early at SS, 5 to 18 ps at FF
   * - ``tck``
     - 213 to 215 ps at SS, 129 to 131 ps at FF
   * - routing
     - M2 to M7 for signals, 0 markers; M8 and M9 for supplies only

First whole sign-off
--------------------

The first whole run on the finished top (``signoff run signoff/rxdk_top.toml --record``) passed 21 checks, DRC (0 markers beyond the stock ones) and LVS among them, and failed these:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause and what followed
   * - ``slack`` hold at FF, all modes
     - -0.68 ps, ``cfg_in_data[16]`` to ``u_config/request_q[16]``, 2 endpoints
     - the flow's own timing read +4.8 ps there; the port budgets count from the mean arrival, which sign-off takes corner by corner. The ECO now gives every ending under 6 ps of extracted hold at FF a delay cell before its repair.
   * - ``clocks`` slew at TT
     - 64.9 ps against 60, 89 output-register clock pins
     - the delay buffer in front of the output register's leaves was a BUFx4; it is now a BUFx8.
   * - ``ir``
     - VDD 3.71%, VSS 4.70%, against 1.8%
     - the drop sat on M8 and M9 (the largest segment currents, 6 to 9 mA, ran on M8 beside the partitions). Both layers now carry 1.96 um straps, the widest that stay under their 2 um limit with a 1.04 um gap, at a 6 um pitch, and each bump feeds the two straps of its net under its pad.
   * - ``equiv``, ``rtl`` macros
     - 32 of 4,816 macro inputs differ
     - the partitions' ``scan_in`` pins are tied low in the RTL and joined to the chains by the stitching; ``[[inserted]]`` now holds them at 0 for the comparison, as it holds ``scan_en``.
   * - ``crossings``
     - 32 unlisted a mode; reset entry reaches the partitions' reset pins
     - the scan hops into the partitions' chains, and the partitions' own reset pins, now have entries of scheme ``other`` with their reasons.
   * - ``gatesim``
     - 0 of 24
     - an assertion of the BIST engine's RTL fires from the all-ones start (``rxdk_mbist_engine.sv:162``), in the RTL and both netlists alike; not a layout matter.
   * - ``levels``
     - the partition's run says FAIL
     - the partition's own run must pass first.

The run measured 283.9 mW, of which 265.7 mW in the macros: each capture macro gave 2.82 mW from its view (2.69 mW of clock and 0.13 mW of leakage, nothing from its data pins), so ``macro_mw = 1.18`` brings it to the specification's 4 mW exactly, and the setting stays.

Second whole sign-off
---------------------

On the layout with the wider M8 and M9, the BUFx8 delay and the ECO's delay cells (963 endings under 6 ps of extracted hold), setup, hold, clocks, equivalence and the RTL check passed. These stayed open:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause and what followed
   * - ``ir``
     - VDD 2.05% at a clock buffer in the band above partition 1, VSS 2.75% at partition 1
     - down from 3.71% and 4.70%. M7 straps, which join M8 to the partitions' M6 pins, stood one per net every 10.8 um at the 0.544 um that the layer's width table allows at most; they now stand every 5.4 um. The partition's current enters the analysis at one point of its pins, so its node also carries the drop inside the partition's own pins.
   * - ``electrical``
     - ``test_mode`` at the partitions' pins, 1.04 ns against 0.32
     - the floorplan's own buffer on ``test_mode`` drove the whole net, which case analysis holds constant and the design repair leaves alone; the buffer is gone and the port's net gets its tree with ``-case_ports``, as ``scan_en`` does.
   * - ``crossings``
     - the reset entry's ``rx_rst_n_*`` matched nothing
     - the receive resets reach only the partitions' pins, which the new entry takes; the reset entry names ``core_rst_n`` alone.

The ``-case_ports`` tree was not what landed for ``test_mode``: its eight loads stand far apart, so the placement hook builds a chain of four repeaters instead, one beside each partition's pins, each driving its partition's ``test_mode`` and the next repeater.

Flat timing of the second finished top
--------------------------------------

``make flat-timing`` reads both levels' final netlists and extracted parasitics from their sign-off runs and times every mode at SS and FF in sessions of their own (``scripts/flat_timing.tcl``). On the layout of the second sign-off with the partition of ``rx-s3`` (run ``flat-1``) func, shift and capture met, and mbist at SS did not:

.. code-block:: text

   mbist    slow       -123.2      -7115.9        8.9          0.0       -123.2         64.7

The path ran from ``u_mbist_control/bist_run`` through five slew buffers across the top and 592 ps inside partition 0 to a register file's read address. Neither level timed it: the partition's mbist constraints held ``bist_run`` at 1, and its other modes blocked it with ``bist_mode`` at 0. The partition's RTL now steers its write side by the static mode and its read side by a registered ``bist_run`` (review row R28, and the partition's run record). The mbist session at FF had not finished when the session that ran it ended.

Third whole sign-off
--------------------

The top was built again on the partition's new views (``top-f3``). The floorplan stage rebuilt the top's one consensus-form multiplexer as an AO22, M7 carried its straps every 5.4 um, and ``test_mode`` ran on its repeater chain. The whole sign-off (``top-s3``) passed 28 checks, among them slack in every mode (setup +79.2 ps, hold +6.0 ps at FF), clocks (slew 35.2 ps, port registers within 24.8 ps of the mean), crossings, gatesim from every start, DRC, LVS, power and IR, and failed one:

.. code-block:: text

   fail slew/func/SS: 5 pins over; worst test_mode_repeater_2/A 0.3779 ns (at most 0.32),
        _19955_/B 0.3696 ns (at most 0.32)

The repair had sized every repeater down to a BUFx2, and the top's own ``test_mode`` loads, 30 to 50 um above the chain in the middle of the die, hung on the second repeater's net, which came to about 300 um. The repeaters are now BUFx8, held at that size, and the top's loads have a repeater of their own, which the placer puts among them.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-s2``
     - ``top-s3``
   * - setup, hold at FF
     - met, met
     - +79.2 ps, +6.0 ps
   * - IR drop VDD, VSS (limit 1.8%)
     - 2.05%, 2.75%
     - 1.67%, 1.65%
   * - power on the workload
     - not read
     - 284.0 mW, 265.2 mW of it in the partitions and capture macros
   * - electrical
     - ``test_mode`` at the partitions, 1.04 ns
     - ``test_mode`` repeater chain, 0.378 ns
   * - crossings, gatesim
     - fail, fail
     - pass, pass

Flat timing of that layout (``flat-2``) met every mode at SS and FF:

.. code-block:: text

   mode     corner   setup_ps setup_tns_ps    hold_ps  hold_tns_ps across_setup  across_hold
   func     slow          0.0          0.0       21.8          0.0        167.7         90.9
   func     fast            -            -        6.0          0.0            -         37.8
   shift    slow          0.0          0.0       21.8          0.0         92.0         71.2
   shift    fast            -            -        6.0          0.0            -         32.0
   capture  slow          0.0          0.0       21.8          0.0         92.0         90.9
   capture  fast            -            -        6.0          0.0            -         37.8
   mbist    slow          0.0          0.0       21.8          0.0        167.7         90.9
   mbist    fast            -            -        6.0          0.0            -         37.8

The setup slack of 0 is the partitions' chain-end lockup latches, which borrow into the next phase, as in the partition's own sign-off. The last two columns are the worst paths through a partition pin. Flat hold at FF is 6.0 ps against 6.0 ps in the top's sign-off and 8.1 ps in the partition's.

Fourth whole sign-off
---------------------

With the repeaters held at BUFx8 and the top's own ``test_mode`` loads on a repeater of their own (``top-f4``), the whole sign-off passed:

.. code-block:: text

   SIGNOFF PASS rxdk_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-s3``
     - ``top-s4``
   * - setup, hold at FF
     - +79.2 ps, +6.0 ps
     - +157.1 ps, +4.9 ps
   * - worst slew on ``test_mode`` at SS
     - 0.378 ns
     - under 0.32 ns (electrical passes)
   * - IR drop VDD, VSS (limit 1.8%)
     - 1.67%, 1.65%
     - 1.798%, 1.571%
   * - placed cells of the top
     - 24,985
     - 24,376
   * - clock slew, port registers from the mean
     - 35.2 ps, 24.8 ps
     - 34.5 ps, 24.5 ps
   * - power on the workload
     - 284.0 mW
     - 284.8 mW

The VDD drop is now 0.002 points under its limit, at a ``core_clk`` leaf buffer in the band above partition 1. It moved from 1.67% with the layout alone, since the grid is unchanged, so the margin rests on where placement put the clock leaves. ``scripts/check_ir_sum.py`` adds the partition's 0.336% for 2.134% against the 2.4% of the two levels together.

Flat timing of the final layout (``flat-3``) met every mode, with hold at FF 4.9 ps on a path inside the top's alignment controller and 29.0 ps across the partition pins:

.. code-block:: text

   mode     corner   setup_ps setup_tns_ps    hold_ps  hold_tns_ps across_setup  across_hold
   func     slow          0.0          0.0       21.7          0.0        161.6         73.7
   func     fast            -            -        4.9          0.0            -         32.4
   shift    slow          0.0          0.0       21.7          0.0         89.2         69.1
   shift    fast            -            -        4.9          0.0            -         29.0
   capture  slow          0.0          0.0       21.7          0.0         89.2         73.7
   capture  fast            -            -        4.9          0.0            -         32.4
   mbist    slow          0.0          0.0       21.7          0.0        161.6         73.7
   mbist    fast            -            -        4.9          0.0            -         32.4

On the same netlists the scan shift simulation shifted every chain through the top and its four partitions at its expected length (2,219 to 2,224 cycles), and the four-state power-up simulation found no control output unknown after reset.

Power on the steady window
--------------------------

``top-s4`` took power and drop as the average of the whole workload run. Both levels now take them over the workload's steady window of 1,920 core cycles of back-to-back flits (``[power] from_ns`` and ``to_ns``). On the layout of ``top-s4``, with ``--only power,ir``:

.. list-table::
   :header-rows: 1

   * - run
     - basis
     - power
     - drop VDD
     - drop VSS
   * - ``top-w0``
     - whole run
     - 284.77 mW
     - 1.798%
     - 1.571%
   * - ``top-w1``
     - steady window
     - 286.34 mW
     - 1.817% (fails 1.8%)
     - 1.581%

Each partition counts with the 58.3 mW of its own run and the capture RAMs with their Liberty and ``macro_mw``, 265.2 mW together, so the window moves only the top's own logic. Even so the VDD drop crossed the top's share.

Where the drop builds up
------------------------

The worst cell of ``top-w0`` is ``clkbuf_leaf_66_core_clk`` at (229.23, 89.91) um, in the output-slice band above partition 1, at 12.6 mV. To see what each part of the grid adds, we ran the sign-off's drop analysis on the same database with one layer's or one cut layer's resistance set near zero at a time. The drop that remains:

.. code-block:: text

   layer made ideal   none  M1    M2    V1    V2    V3    V4    M5    V5    M6    V6    M7    V7    M8    V8    M9
   VDD drop (%)       1.80  1.65  1.65  1.66  1.72  1.67  1.71  1.61  1.78  1.50  1.78  1.42  1.77  1.37  1.72  1.36

- The M1 and M2 rails, their vias and the stacks down from the M5 straps (V1 to V4) and M5 itself make about a third of the worst drop. The M5 straps stood 5.4 um apart, so the clock buffer sat up to 2.7 um of 18 nm rail from a strap, in the band where the slices draw the most current.
- M8 and M9 are at their limit: 2 um is their widest width and the deck wants 1 um between any two long edges, so 1.96 um straps every 3 um are the most metal they can carry.
- M7 and M6 carry the partitions' current, 233 mW of the 286, down to their M6 pins. The partitions' own pins stood at 11.6 mV, the next-worst place.
- The cuts between M6 and M9 add little (V5 to V7 under 0.03 points each).

We rebuilt the grid on the routed database of ``top-s4`` in a scratch session, for each change alone and for two together, and repeated the analysis:

.. code-block:: text

   change                                              VDD drop   worst place
   none                                                1.80%      clock buffer, slice band
   M5 straps every 2.7 um                              1.66%      partition 1 pins
   M7 straps every 2.7 um everywhere                   1.73%      clock buffer, slice band
   both                                                0.96%      partition 3 pins
   M5 every 2.7 um, M7 every 0.9 um over partitions    1.38%      partition 1 pins

The top routes 66.4 mm of signal on M7, of which 57.0 mm lie in the capture band and north strip, 8.7 mm in the slice band and 0.7 mm over the partitions. We took the last change, which leaves the north half's M7 as it was: M5 straps every 2.7 um, as in the partition, and four more M7 straps in every 5.4 um over each partition, in a macro grid of its own for each instance, so that M7 stands 0.544 um wide every 0.9 um there, VDD and VSS in turn.

On the rebuilt top (``top-f5``, flow figures) setup is +138.6 ps at SS and hold +5.1 ps at FF, as before, with no router violation. A first sign-off of it with ``--only power,ir,routing,slack,clocks,electrical,grid`` (``top-c1``) passed every check it ran, but its drop, 0.70% and 0.74%, is not a figure of this design. The partition's GDS had been streamed again since ``rx-s6``, so sign-off no longer took that run as the partition's own and counted each partition at the power of its timing view alone: 52 mW in the drop analysis, against 286 mW. We repeated the drop with each partition given the 58.44 mW of ``rx-w1`` as ``macro_mw`` in a scratch copy of the configuration (``top-c2``, ``--only power,ir``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-w1`` (grid of ``top-s4``)
     - ``top-c2`` (new grid)
   * - power on the steady window
     - 286.34 mW
     - 285.80 mW
   * - drop VDD (limit 1.8%, aim 1.71%)
     - 1.817%, at a clock buffer in the slice band
     - 1.385%, 9.7 mV at the pins of ``u_module_2``
   * - drop VSS
     - 1.581%
     - 1.106%, 7.74 mV at the pins of ``u_module_2``
   * - sum with the partition's 0.342% (limit 2.4%)
     - 2.159%
     - 1.727%

The trial had predicted 1.38%, so the scratch rebuilds are a fair guide for later grid changes. The worst place is now the partitions' own pins, where the current of a whole partition enters, and the slice band is no longer near it. The release sign-off judges the same layout with the partition's own run in place (``top-r1``, in the Release 1.0 runs record): 1.385% on VDD and 1.106% on VSS, as in ``top-c2``.

Not run or left open
--------------------

- DRC ran on 150 of the die's 750 windows, which sign-off draws; other windows need another ``--seed``. The 250,795 stock markers lie in rules that stock blocks break too and are not judged. The capture RAMs are black boxes taken as their LEF pins, and paths and power through them are estimates from their typical-only views.
- The top's IR margin on VDD was 0.002 points at ``top-s4``. The rebuilt grid leaves 0.415 points (1.385% against 1.8%, ``top-r1``), more than the 5% of the share aimed at.
