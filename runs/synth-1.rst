synth-1: first whole synthesis
==============================

Commit e3135db, MAC_LANES 2, synthesis at the slow corner.

The first synthesis of the whole RTL gave 48,725 cells, 6,039 registers and
2.038 mm2 with the macros (0.691 mm2 of cells). Without buffers and ties
there were 46,386 logic cells. The plan had estimated 32,000 instances and
5,100 registers.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - equalizer region
     - 10,124
     - 923
   * - MAC lanes, two
     - 11,578
     - 560
   * - update lanes, four
     - 9,310
     - 804
   * - DCD control
     - 3,839
     - 410
   * - fe_fifo
     - 2,850
     - 716
   * - sequencer
     - 1,686
     - 488

With three lanes the count was 52,494, so MAC_LANES stays at 2, the value
nearest the plan. Both are far above the plan's estimate, which came from a
register count and not from a synthesis; no logic was added or removed to
move the count. With clock, scan-enable, port and SRAM hold cells the layout
holds about 51,500 cells.

The synthesis timing report gave -1.59 ns by fan-out wire loads on the
equalizer's symbol accumulator and the MAC lanes' products, while its layout
estimate gave +0.08 ns. Placement (place-1) settled it: +0.065 ns.
