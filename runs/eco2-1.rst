eco2-1: release 1.2 in the metal layers of the routed 1.1 layout
================================================================

Release 1.2 starts the equalizer's centre tap at 4,096 after a clear and
reads VERSION 0x0102. Its RTL and test changes are eco/1.2/1-rtl.patch and
eco/1.2/2-bench.patch on a copy of the 1.1 copy, and the stage of
flow/eco2.mk makes the change in Metal1 to Metal4 of the routed 1.1 layout
from the table flow/eco2_patch.tsv. This record covers the bench on both
copies, the stage's trials, and the sign-off of the result.

Bench
-----

The 1.2 bench reads VERSION as 0x0102 in the registers and clears runs and in
every scripted run, and names the first eight soft symbols after each clear,
which it compares with the model's. The symbols run adds a clear after
adaptation, then 16 sets of one QPSK signal of 4,096 per component on all
eight channels. Run once with the 1.2 bench and vectors on the 1.1 RTL, seven
of the twelve runs failed, among them::

  registers: ERROR at 8642.860 ns: reset value: register 0x15 reads 0x00000101, expected 0x00000102
  clears:    VERSION: register 0x15 reads 0x00000101, expected 0x00000102
  symbols:   ERROR at 1823085.550 ns: soft symbol 3 after a clear (output word 26) is 0x10e0f120, model gives 0x20e0e120
  workload:  ERROR at 295045.396 ns: soft symbol 3 after a clear (output word 2) is 0xf54a0dd8, model gives 0xea001aad

The symbol after the added clear is (4320, -3808) against the model's
(8416, -7904), half the amplitude, as the 1.1 start gives. On the 1.2 copy
all twelve runs pass (13.7 s together), with 99.8% of lines and 99.3% of
branches covered and 26 of 30 and 17 of 20 mutants caught. The seven
survivors are those of release 1.1, in code that 1.2 does not touch. The two
faults of the configuration, which restore each 1.1 constant, fail the
registers and symbols runs.

The stage
---------

The stage first checks the rebuilt 1.1 layout against the committed
fingerprint of release 1.1 (eco/1.2/base-1.1.fingerprint: 216,831 cells and
34 GDS layers), which it matched. It then reads the 1.1 DEF, applies the
table, lists the wires on Metal5 and above of every net whose pins change,
and writes the patched DEF with those nets unrouted. A second session reads
the patched DEF, turns the wires of the 58,984 other nets into special
wiring with their exact shapes (931,654 shapes), and routes the changed nets
alone on Metal2 to Metal4. Their wiring is spliced into the patched DEF, and
a third session writes the database and netlists. The three sessions take
10 s.

The first table moved the clear's term by rewiring the and-or gate
u_eq_region.u_eqs._387_: its output net from bit 27's delay cells to bit
28's. That net runs on Metal5 between the two delay cells, and the stage
stopped::

  u_eq_region.u_eqs._178_ Metal5 602300 155720 671140 155920
  ...
  Error: eco2.tcl, 242 eco2: 7 shapes on Metal5 or above lie on changed nets

The table now keeps that net's pins. The gate loses the clear's term by a
tie on its state input (the spare's own tie cell), and a spare MUX2 selects
for bit 28's delay cells the counter term while the decoded clear state is
high, and bit 28's other data, which is 0 in that state, otherwise. The
first table is kept as the case eco2-upper-case, which must stop the stage.
VERSION takes a NAND2 and a NOR2 that decode a read of 0x15 from an access
term (u_reg_port._035_), the address's upper nibble (u_reg_port._012_) and
its lower nibble (eco1_net_92), and two MUX2 ahead of the second input of
the read-multiplexer gates of bits 0 and 1. The stage takes the nearest free
spare of each type:

.. list-table::
   :header-rows: 1

   * - function
     - spare
     - distance to its cells (um)
   * - bit 28 of u_eqs write data
     - spare_equalizer_1_mux_1
     - 285.4
   * - read of 0x15, first term
     - spare_equalizer_2_nand_0
     - 226.5
   * - read of 0x15
     - spare_equalizer_2_nor_1
     - 117.4
   * - VERSION bit 0
     - spare_equalizer_2_mux_0
     - 103.3
   * - VERSION bit 1
     - spare_equalizer_2_mux_1
     - 148.4

The first layout disconnected the tie cells left with no load. The
sign-off's frozen check then counted three cells removed, since a cell with
no connection leaves the netlist, though the DEF kept them in place. Each
tie now keeps its net, and the stage lists 18 changed nets: 15 routed
again and the 3 tie nets that lost their loads. The router left no
violation and no antenna fault, with 3,309 um of wire (2,552 um on Metal3)
and 172 vias.

The first reference took u_eqs, whose module sram_256x32 does not change,
from release 1.1's reference. Its proof against the 1.2 RTL came out
NOT-EQUIVALENT at u_eqs A_DIN[27] and A_DIN[28]: synthesis places the last
gates of eq_region's write data, the clear's term among them, in the
wrapper's instance. sram_256x32 is therefore among the changed modules of
the reference, with eq_region, reg_port and the top level.

Frozen
------

The command refuses a final layout whose content is its start
("frozen.start is the final layout itself"), so the trial of the table
reads the 1.1 layout written again by the layout tool (make
eco2-frozen-trial)::

  PASS  frozen       10 of 10 items passed, 63 s
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0

On the 1.2 layout::

  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=18

The 18 rerouted nets are the stage's list (build/garonne_sic_eco2/eco/patch/
changed_nets.txt): eco1_net_145, eco1_net_77, eco1_net_92, eco2_centre_bit28,
eco2_version_bit0, eco2_version_bit1, eco2_version_low, eco2_version_read,
net8885, the tie nets of spare_equalizer_1_mux_1, spare_equalizer_2_mux_0,
spare_equalizer_2_mux_1, spare_equalizer_2_nand_0 and
spare_equalizer_2_nor_1, u_eq_region.u_eqs._033_, u_eq_region.u_eqs._177_,
u_reg_port._012_ and u_reg_port._035_.

Masks
-----

``make eco2-masks`` compares the 1.1 and 1.2 GDS layer by layer. Seven masks
change, Metal1 to Metal4 and Via1 to Via3. Metal1 and Via1 change where the
old tie wires of the five spares are taken off their inputs and where the
new wires reach the cell pins::

  Metal1.drawing         8/0                  11              13  yes
  Metal2.drawing         10/0                 67              90  yes
  Via1.drawing           19/0                 11              13  yes
  Via2.drawing           29/0                 17              36  yes
  Metal3.drawing         30/0                 51             270  yes
  Via3.drawing           49/0                  4              71  yes
  Metal4.drawing         50/0                  7             113  yes
  kit cells              -                     0               0  no
  changed layers: Metal1.drawing Metal2.drawing Via1.drawing Via2.drawing Metal3.drawing Via3.drawing Metal4.drawing

Timing
------

The flow's timing of the 1.2 layout equals that of 1.1 within 0.7 ps. The
worst paths through the changed nets keep wide margins:

.. list-table::
   :header-rows: 1

   * - nets
     - setup, slow (ns)
     - hold, slow (ns)
     - hold, fast (ns)
   * - u_eqs bit 28 (eco2_centre_bit28, net8885, _033_, _177_)
     - +3.714
     - +1.340
     - +0.440
   * - VERSION (eco2_version_*, _012_, _035_, eco1_net_*)
     - +33.442
     - +1.337
     - +0.485

Sign-off
--------

``make eco2-signoff-run SIGNOFF_FLAGS=--record`` on this layout (40 min 54 s;
its largest process held 7.9 GB)::

  PASS  frozen       10 of 10 items passed, 260 s
  PASS  equiv        6 of 6 items passed, 168 s
  PASS  slack        42 of 42 items passed, 175 s
  PASS  clocks       28 of 28 items passed, 284 s
  PASS  drc          3 of 3 items passed, 2150 s
  PASS  gatesim      24 of 24 items passed, 923 s
  PASS  faults       2 of 2 items passed, 45 s
  SIGNOFF PASS garonne_sic_eco2: 32 passed; not applicable: levels, record

The project's steps on the same layout all passed: the two proofs of the
equivalence step (the 1.2 reference and the routed netlist against the 1.2
RTL, each EQUIVALENT in about 23 minutes), the reference case (release 1.1's
reference against the 1.2 RTL, NOT-EQUIVALENT), the clock report on the
sign-off's extraction, the scan flush (8 of 8 chains) and the reset check
with their cases, the floorplan and scan check with its case, the GDS check,
the base check and its moved-cell case, the 1.1-lp rebuild check, the mask
comparison and its cases, and the Metal5 case of the stage.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (signoff-6)
     - 1.2
   * - setup, hold slack (ns)
     - +0.623, +0.050
     - +0.623, +0.050
   * - clk_dsp insertion slow / fast, skew (ns)
     - 2.319 / 1.069, 0.270
     - 2.319 / 1.069, 0.270
   * - power (mW)
     - 50.09
     - 50.09
   * - IR drop
     - 0.11%
     - 0.11%
   * - cells, cell area
     - 58,472 placed, 887,768 um2
     - the same cells in the same places
   * - DRC markers, LVS
     - 0, matched
     - 0, matched

Not run here: the sign-off of 1.2 from an empty build folder, which run
signoff-8 makes with the other releases.
