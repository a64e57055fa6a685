Deskew range against partition size
====================================

The lane deskew range moves the partition's size more than anything else, so we synthesized the partition at the three ends of the accepted range before fixing ``DESKEW_UI``. Each run used the project's synthesis script with the func constraints at the SS corner, on the partition RTL of commit ``89d2b02`` and its parent, before the PHY inputs moved to falling-edge capture.

.. list-table::
   :header-rows: 1

   * - ``DESKEW_UI``
     - cells
     - registers
     - slack estimate after synthesis
     - latency share (receive cycles)
   * - 16
     - 11,552
     - 2,567
     - met, 3 ps
     - 5
   * - 32
     - 12,897
     - 2,823
     - met, 47 ps
     - 5
   * - 48
     - 14,336
     - 3,079
     - met, 54 ps
     - 6

Every setting came out under the planned 21,000 cells per partition, so we chose 48, the setting nearest the plan. The gearboxes hold about 2,600 of the registers at 32 UI, and each 16 UI adds one history bit per UI on every lane. The partition stays about 30% under its planned size with the function complete. We did not pad it. The latency total at 48 UI is 12.2 core cycles against the limit of 14 (see the plan, section Latency).

After the PHY capture moved to the falling edge (544 more registers) and the write and output registers moved off gated clocks, synthesis at 48 UI gave 15,510 cells.
