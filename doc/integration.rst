Integration notes
=================

``rxdk_top`` receives one four-module UCIe link. The chiplet carries two links and therefore two instances of the block. Each instance takes the PHY's parallel output of four modules on its south edge and delivers one 2048-bit flit per core cycle on its north edge. The ports and registers are specified in the Interface specification, and the budgets at the ports are given in the plan (section Port budgets).

Hand-off
--------

``make handoff`` writes one folder for each level, ``build/handoff/rx_module/`` and ``build/handoff/rxdk_top/``, from the layouts in ``build/NAME/`` and the runs of ``signoff/NAME.toml``. Nothing of it is kept in the repository. An input that exists is taken as it stands, and a missing one is built by the target in the table below. We take existing files as they are because the rules of the views and of the GDS compare times with the flow's scripts, which a fresh checkout makes newer than any build, so a dependency on them would rebuild both layouts. To refresh an input, run its target first. The hand-off never starts a sign-off run, and it stops when a level has none.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - file in ``build/handoff/NAME/``
     - contents
     - built by
   * - ``NAME.gds``
     - layout of the level (see GDS below)
     - ``make gds-NAME``
   * - ``NAME.lef``
     - abstract with pins and routing obstructions
     - ``make views-NAME``
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - timing models at SS, TT and FF, each written in a session of its own from the functional SDC without driving cells
     - ``make views-NAME``
   * - ``NAME.v``
     - netlist after the last ECO, without taps and fill
     - ``make finish-NAME``
   * - ``spef/NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - parasitics of the sign-off run
     - ``signoff run signoff/NAME.toml``
   * - ``sdc/NAME_MODE_CORNER.sdc``
     - constraints of the modes ``func``, ``shift``, ``capture`` and ``mbist`` as the sign-off's timer holds them after reading each mode, one file for each corner
     - ``signoff run signoff/NAME.toml``
   * - ``sdc/source/``
     - the mode files that ``signoff/NAME.toml`` lists, with the files that they source
     - repository
   * - ``NAME_pins.tsv``
     - pin order
     - ``make finish-NAME``, then ``scripts/pin_order.py``
   * - ``test/NAME_scan_chains.tsv``
     - each chain from ``scan_in`` to ``scan_out`` with its flip-flops, lockup latches, shift cycles, polarity and its segments in shift order
     - ``make finish-NAME``, then ``scripts/scan_handoff.py``
   * - ``test/NAME_scan_order.tsv``
     - every element of every chain in shift order, with its segment, cell, clock port, edge and whether it inverts
     - as above
   * - ``test/NAME_scan_excluded.tsv``
     - the flip-flops left out of the chains, with the reason
     - as above
   * - ``test/NAME_mbist_macros.tsv``
     - every macro under BIST with its instance path, engine, fail bit (and ``MBIST_STATUS`` bit at the top), size and march length
     - ``scripts/bist_handoff.py``, from the RTL and the final DEFs
   * - ``test/NAME_mbist_sequence.tsv``
     - the sequence that runs the BIST, at the partition's ports or through the TAP at the top
     - as above
   * - ``manifest.tsv``
     - every file of the folder with its size in bytes and its md5, written last
     - ``make handoff``

The scan and BIST tables are generated from the chain reports of the finish stage, the RTL and the final DEFs, and they agree with the tables in Scan chains and memory BIST. The scan polarity counts the scan flip-flops, which invert because they have a ``QN`` output only. The shift simulation (Scan chains and memory BIST, section Shift simulation) confirms it on the netlists. The sign-off's gate-level runs ``test=mbist`` and ``test=mbist_stuck`` on both final netlists are the BIST results.

Pin order
~~~~~~~~~

``scripts/pin_order.py`` reads the PINS section of the level's final DEF (``build/NAME/finish.def``). Each pin shape of a signal port gets one row with its edge (``north``, ``east``, ``south`` or ``west``), its place in the order along that edge, its direction and layer, the position of the pin's centre along the edge in um from the die's lower-left corner, and the pin's width along the edge. The edges follow in that order, each from the lowest position to the highest. ``VDD`` and ``VSS`` are left out, because at the top they are area pins on M9. The script fails on a DEF that it cannot read, a port without a pin shape, and a pin that does not touch the die edge.

.. list-table::
   :header-rows: 1

   * - level
     - die
     - north
     - south
     - west
   * - ``rx_module``
     - 115.992 x 77.22 um
     - 672
     - 546
     - 0
   * - ``rxdk_top``
     - 490.32 x 140.94 um
     - 2,183
     - 2,184
     - 23

No pin lies on the east edge of either level.

Parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's extraction rules hold a single RC corner, so the sign-off writes the same SPEF under SS, TT and FF, and the three files of a level are identical. The flow's ``build/NAME/finish.spef`` comes from the same single corner, extracted by the flow without the via resistances that the sign-off sets. The timing models of all three corners were written with it. In the partition it gives 16.75 pF in total against 15.38 pF from the sign-off's extraction, over the same 20,120 nets.

The mode SDCs measure the port budgets from the mean clock arrival at the level's registers through a helper of the sign-off command, so they only run where that command is installed. The hand-off therefore carries each mode as the sign-off's timer wrote it back, with every budget resolved to its reference pin. The reference pins differ between corners, which is why each corner has its own file.

GDS
~~~

The stream of ``rxdk_top`` contains the ``rx_module`` cell, placed four times, with the same 192,577 shapes and 97 child cells as the partition's own stream, because the stream step of the top reads ``build/rx_module/finish.gds`` with the standard cells' GDS. The 32 register files (``fakeregfile_128x64``) and the 8 capture RAMs (``fakeram7_64x256``) are placed as empty cells. The kit gives these macros LEF and Liberty views but no layout, and the stream step is told to let them stay empty. Both sign-off runs read these streams with the macros empty.

Before tape-out the memories' own GDS must be merged into these cells by name. The simplest way is to add the files to ``cell_gds`` in ``flow/rx_module/setup.tcl`` and ``flow/rxdk_top/setup.tcl``, drop the macros from ``gds_allow_empty``, and stream both levels again, since the stream step reads every file of that list into the layout as it does for the partition. DRC and LVS must then run again on the merged streams.

Checks
~~~~~~

The partition's views in the hand-off must be exactly the ones that the top's layout and sign-off read. Before the top's floorplan runs, the flow writes the md5 of the four views that the top reads (``$(PARTITION_VIEWS)``) to ``build/rxdk_top/stamps/partition_views.md5``. ``make handoff`` then runs ``scripts/handoff_check.py``, which fails unless every copy in ``build/handoff/rx_module/`` has

- the md5 that this record gives for the same file,
- the md5 of the file that ``signoff/rxdk_top.toml`` names for the ``rx_module`` macro, with ``$partition_views`` from its ``[vars]``,
- the sha256 that the top's sign-off run lists for that file among the inputs in its ``report.json``.

The GDS copy is compared with the last two. The check also fails unless both sign-off runs passed. It has been seen to fail on a copy of the slow model from an earlier layout and on a record of a floorplan that read the abstract's LEF (``tests/cases/handoff``). The pin order has its own bad cases in ``tests/cases/pin_order``. ``tests/run_checks.sh`` runs both.

The record is written whenever make considers the top's floorplan, which is rebuilt whenever a view is newer. A view copied over with an old time would still escape it, but not the comparison with the sign-off run's inputs. In the release run (``rel-2``), which built both levels from an empty build folder, the record was written before the top's floorplan from the views that the partition's flow had just written, and ``make handoff`` found the five hand-off copies equal to it and to the inputs of ``top-r1`` in all nine comparisons.

Spare cells
-----------

Release 1.2 is a new layout of the repaired RTL and carries no spare cells. Release 1.1 had spare clusters on both levels, added by an ECO on the routed 1.0 databases, and a metal-only ECO flow rehearsed on them (``eco/spares``, ``eco/realign_guard``). Those stages, their sign-off configurations (``signoff/*_spares.toml``, ``signoff/*_guard.toml``) and their test cases stay in the repository, outside the build and CI. They work on the 1.0 databases of the RTL of Release 1.1 and run at commit 8a7e41d, where the README of that commit describes them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - input
     - what the chip provides
   * - ``core_clk``
     - 1.0 GHz
   * - ``rx_clk_0`` to ``rx_clk_3``
     - the modules' forwarded clocks at 1.0 GHz, frequency-locked to the core clock's reference, any phase; memory BIST needs them too (Interface specification, section Memory BIST, step 2)
   * - ``tck``
     - 50 MHz at most, asynchronous to the other clocks
   * - scan clocks
     - 100 MHz in shift, all pulsed from one source
   * - ``core_rst_n``, ``rx_rst_n_0`` to ``rx_rst_n_3``
     - asynchronous, active low, held for at least 8 cycles of each clock
   * - ``trst_n``
     - asynchronous, active low, low at power-up
   * - ``test_mode``, ``scan_en``
     - low in functional operation

Each reset may be asserted alone. The Interface specification (section Resets) states what each one does to the rest of the block.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at the kit's 0.7 V. Timing is signed off at 0.63 V (SS) and at FF. The grid is fed from bumps at 45 um pitch, with ``VDD`` and ``VSS`` alternating on the M9 straps. The sign-off IR-drop figure treats the bumps as the only feed points and leaves the package out, so the chip must place its bumps on those positions. M8 and M9 carry only the block's power, and its signals use M1 to M7. The plan estimates about 0.21 W for one instance with back-to-back scrambled flits (plan, section Power). Sign-off measured 285.8 mW at TT over the workload's 1,920 core cycles of back-to-back flits on every module (``top-r1``), of which each partition is the 58.44 mW of its own run (``rx-r1``) and each capture macro 4.0 mW as its view and settings state it. The static drop over the same window is 1.385% on ``VDD`` and 1.106% on ``VSS`` from the bumps to the partitions' pins, and 0.310% and 0.342% inside the partition, 1.727% together against 2.4%.

What the link must do
---------------------

The block relies on the link and the chip for the following:

- Send whole flits of 32 UI (four valid groups) on every module.
- After a realign request, send an idle gap of at least 32 groups (256 UI), as the link does while it retrains (Interface specification, section Realign handshake).
- Keep the skew between modules within 64 UI (2 core cycles), and the deskew of every data lane against its module's valid lane within 0 to 47 UI (``DESKEW_UI`` is 48).
- Accept one flit in every core cycle in which ``flit_valid`` is high, since ``flit_data`` has no backpressure.
- Hold ``trst_n`` low at power-up.
- Hold every reset low for at least 8 cycles of each clock.

Bring-up
--------

After reset every module is enabled with lock thresholds of 4 and 2 groups and zero deskew, and the block aligns by itself at the first idle gap of 32 groups. To load trained deskew values for module *k*, clear its enable bit in ``CONTROL`` and wait until ``STATUS`` shows it disabled. Then write its ``DESKEW_k_j`` and ``THRESHOLD_k`` registers and set the enable bit again. The block realigns, and ``STATUS`` shows the link aligned once the next idle gap has passed.
