Integration notes
=================

``rxdk_top`` receives one four-module UCIe link. The chiplet carries two links and therefore two instances of the block. Each instance takes the PHY's parallel output of four modules on its south edge and delivers one 2048-bit flit per core cycle on its north edge. The ports and registers are specified in the Interface specification, and the budgets at the ports are given in the plan (section Port budgets).

Hand-off
--------

The Makefile builds every view from a clean checkout. None of them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - ``rxdk_top`` with the four ``rx_module`` instances and all 40 macros merged
   * - LEF abstracts
     - ``rxdk_top`` and ``rx_module``, with pins and routing obstructions
   * - Liberty timing models
     - ``rx_module`` and ``rxdk_top`` at SS, TT and FF, each written in a session of its own from an SDC without driving cells (``make views-rx_module views-rxdk_top``)
   * - netlists
     - both levels after the last ECO, with SPEF and the constraints of each mode
   * - pin orders
     - every port's edge, layer and position
   * - scan description
     - the eight chains, their order through the four partitions and the top, the lockup latches and the inverting scan cells (Scan chains and memory BIST, generated tables by ``make scan-doc``)
   * - BIST description
     - the TAP instructions, the MBIST sequence and the map of the 40 fail bits to macros (Scan chains and memory BIST)
   * - BIST results
     - the sign-off's gate-level runs ``test=mbist`` and ``test=mbist_stuck`` on both levels' final netlists, a passing run and a run with a planted fault in each level's macros

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - input
     - what the chip provides
   * - ``core_clk``
     - 1.0 GHz
   * - ``rx_clk_0`` to ``rx_clk_3``
     - the modules' forwarded clocks at 1.0 GHz, frequency-locked to the core clock's reference, any phase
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

The block has one supply pair, ``VDD`` and ``VSS``, at the kit's 0.7 V. Timing is signed off at 0.63 V (SS) and at FF. The grid is fed from bumps at 45 um pitch, with ``VDD`` and ``VSS`` alternating on the M9 straps. The sign-off IR-drop figure treats the bumps as the only feed points and leaves the package out, so the chip must place its bumps on those positions. M8 and M9 carry only the block's power, and its signals use M1 to M7. The plan estimates about 0.21 W for one instance with back-to-back scrambled flits (plan, section Power). Sign-off measured 0.285 W at TT on the bench's workload, of which 0.265 W is the four partitions and the capture macros as their views and settings state them. The static drop from the bumps is 1.80% at the top and 0.34% in the partition.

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
