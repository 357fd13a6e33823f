Integration
===========

This section is for the team that places garonne_sic in the modem chip.

Views
-----

``make views`` writes the hand-off views from the routed database:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - build/garonne_sic/final/garonne_sic.gds
   * - abstract
     - build/garonne_sic/views/garonne_sic.lef
   * - timing models
     - build/garonne_sic/views/garonne_sic_MODE_CORNER.lib, for func and
       shift at the slow and fast corners
   * - netlist
     - build/garonne_sic/final/garonne_sic.v
   * - parasitics
     - build/garonne_sic/views/garonne_sic_CORNER.spef
   * - constraints
     - constraints/func.sdc, constraints/shift.sdc

Each timing model is written in a session with only its own corner loaded,
from constraints without driving cells, so that the fast model carries fast
clock-to-output delays.

Supplies
--------

VDD and VSS are the block's only supplies. Their pins are the TopMetal1
straps, which run north to south over the whole block. The chip grid joins
them from TopMetal2, which the block leaves free. The SRAM array supply
(VDDARRAY!) is joined to VDD inside the block. The specification's static
drop limit of 3% per rail applies to the block alone; a chip grid that adds
its own drop must share the limit out between the levels.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north, centre
     - fe_valid, fe_data, clk_fe, rst_fe_n
   * - south, west of centre
     - sym_valid, sym_data, sym_ready, rst_dsp_n; clk_dsp at the centre
   * - south, east of centre
     - reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata, clk_reg,
       rst_reg_n, then scan_en, scan_in, scan_out
   * - west, at the lower residual strip
     - rec_in, clk_rec, rst_rec_n
   * - east, at the lower residual strip
     - rec_out, rec_clk_out, each rec_out bit mirrored to its rec_in bit

Signal pins are on Metal2 (north and south) and Metal3 (west and east).

Clocks and timing
-----------------

clk_dsp, clk_fe, clk_reg and clk_rec must be treated as asynchronous to each
other. Inside the block every crossing is synchronized, so the chip needs no
exception beyond declaring them unrelated. rec_out must be captured with
rec_clk_out, not with the chip's own copy of clk_rec: the bus is two clk_rec
cycles long from rec_in to the register that rec_clk_out clocks downstream.

The port budgets of the interface specification assume the drivers and
loads given there. In scan shift the chip drives scan_en to 1 and every clock
at 40 ns; scan_in[7:0] and scan_out[7:0] are the chains listed in the
specification's Modes section, clocked as follows.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - region
   * - 0, 1
     - clk_dsp
     - filter
   * - 2
     - clk_dsp
     - update
   * - 3
     - clk_dsp
     - equalizer
   * - 4
     - clk_dsp
     - ungated
   * - 5
     - clk_fe
     -
   * - 6
     - clk_reg
     -
   * - 7
     - clk_rec
     -

Resets
------

The four resets are asynchronous and active low. The interface
specification gives their minimum lengths. They may come in any order, and
each domain can be reset alone while the others run.
