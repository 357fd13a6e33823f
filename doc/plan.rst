garonne_sic
===========

garonne_sic is the self-interference canceller of a full-duplex underwater
acoustic modem. Eight hydrophones and the projector's own reference signal
arrive from the converter front end as complex baseband samples at 24 kS/s.
For each hydrophone the block estimates the projector's leakage with a
256-tap filter, subtracts it, and adapts the taps by dichotomous coordinate
descent recursive least squares (DCD-RLS). A cubic Farrow resampler removes
far-end Doppler from the eight residuals, and an eight-channel fractionally
spaced decision-feedback equalizer turns them into soft symbols for the
decoder. A 136-bit recording bus of the storage subsystem passes through the
block from west to east.

The block is one flat level in IHP SG13G2 with ten kit SRAMs. Its main clock,
clk_dsp, runs at 118 MHz and reaches three regional clock gates through a
planned trunk.

The other parts of the specification are:

.. toctree::
   :maxdepth: 1

   interface
   spec
   spec_equalizer
   clocking
   floorplan
   integration
   design_review

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock and region
     - function
   * - fe_fifo
     - clk_fe write, clk_dsp read, ungated
     - asynchronous FIFO of 16 words of 36 bits with Gray pointers
   * - sequencer
     - clk_dsp, ungated
     - set framing, pass schedule, region enables, memory clear after reset,
       status counters
   * - mac_lane, MAC_LANES copies
     - filter
     - complex multiply-accumulate for the FIR, residual and correlation
   * - update_lane, four copies
     - update
     - shift-add update of one 48-bit residual entry a cycle
   * - dcd_control
     - update
     - leading coordinate, step choice for each hydrophone, tap write
   * - resampler
     - equalizer
     - cubic Farrow on eight channels, rate offset from a register
   * - equalizer
     - equalizer
     - eight-channel T/2 DFE, 8 feedforward taps a channel, 16 feedback
       taps, LMS
   * - symbol_fifo
     - clk_dsp, ungated
     - four-word output FIFO on the valid/ready stream
   * - reg_port
     - clk_reg
     - request/acknowledge register port and register file
   * - settings_crossing
     - clk_reg and clk_dsp, ungated
     - settings shadows and status snapshot, moved by one toggle handshake
   * - rec_pipe
     - clk_rec
     - two register stages of the recording bus, west and east

MAC_LANES is 2. Three lanes shorten only the FIR passes and were not needed
for the cycle budget (see Pass schedule).

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
   * - u_ref
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - word j: x[n-j] and lag j
   * - u_tap0, u_tap1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - tap k of hydrophone pairs (0, 1) and (4, 5) in u_tap0, (2, 3) and
       (6, 7) in u_tap1
   * - u_res0 to u_res5
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - row g*256 + k: residual entry k of hydrophones 4g to 4g+3, 192 bits
       over the six macros; port A reads, port B writes
   * - u_eqs
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 80 DFE coefficients, 64 feedforward delay words, 32 Farrow history
       words

Each macro stands behind a wrapper that ties A_DLY and B_DLY to 1 and the
BIST inputs inactive. The read data is registered at the macro with no logic
in front of the register, because the access time at the slow corner is 6.4
to 6.7 ns of the 8.474 ns period. Memory contents survive a reset, so the
sequencer clears them after rst_dsp_n.

Processing
----------

A sample set is processed in passes that share the single port of u_ref:
the reference pass, the FIR passes, the correlation passes and the DCD
updates of the two hydrophone groups. Pass schedule gives their cycles. At
two MAC lanes a set takes 3,644 cycles at nu = 2 and 4,204 at most at
nu = 3, against the specification's 4,500 of the 4,917 cycles in a sample
period. The resampler and equalizer then work on the set's residuals in
their own region, in under 600 cycles, while the canceller waits for the
next set.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - scan_en
     - regional gates
   * - func
     - clk_dsp 8.474 ns, clk_fe 81.38 ns, clk_reg 40 ns, clk_rec 10 ns
     - 0
     - driven by the sequencer
   * - shift
     - every clock 40 ns
     - 1
     - held open by their test enable

Eight scan chains are stitched after placement: two in the filter region and
one in each other region on clk_dsp (five), and one each on clk_fe, clk_reg and
clk_rec. No chain crosses a clock or a gate. Reset synchronizers and every
synchronizer stage but the last stay out of the chains, since a shifted value
there would reset a domain or break a synchronizer.

Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - SRAM read to its register
     - 6.4 to 6.7 ns of access at the slow corner, about 0.8 ns of slack
   * - register to SRAM input, hold
     - the macros need about 1.0 ns of hold at the slow corner and 0.4 ns
       at the fast corner; data, mask and address inputs get delay cells
   * - sequencer to a gate's enable
     - one cycle, about 5.5 ns of slack with the gates beside their enable
       registers
   * - recording bus, west stage to east stage
     - about 2.3 mm and 2 ns of buffered wire in 9.7 ns
   * - rec_out against rec_clk_out
     - the forwarded clock leaves from the east stage's branch, within about
       0.35 ns of the east stage's clock
   * - sym_ and reg_ ports
     - registered at the pins, about 4.8 ns and 18 ns left

Setup is timed with 5% on-chip variation and the specification's
uncertainty at the slow corner, and hold at both corners.

Hazards
-------

.. list-table::
   :header-rows: 1

   * - hazard
     - treatment
   * - SRAM read path close to the period
     - read data registered at the macro
   * - SRAM input hold of about 1.0 ns at the slow corner
     - a delay cell on each SRAM input that needs one
   * - regional gate enable is a one-cycle path
     - gates and their enable registers together at the trunk's end
   * - recording-bus latency and tracks
     - two stages only, balanced clk_rec branches, Metal5 corridor over the
       lower residual strip
   * - stale taps after reset
     - clear of every memory before the first set
   * - reset in the middle of a set
     - fixed channel order; the partial set is dropped and counted
   * - one side of a crossing in reset
     - both sides cleared through synchronizers, register set carried again
   * - settings written during a sample
     - applied at the next boundary from ungated shadows
   * - status read from clk_reg
     - a snapshot carried by the handshake, never a counter in motion
   * - rst_rec_n release
     - stages without reset, output mask released in step with the data
   * - decoder stalls sym_ready
     - ungated symbol FIFO; a word that finds it full is dropped and counted
   * - scan shift through gated regions
     - gates opened by test enable; chains do not cross gates or clocks

Release 1.1
-----------

Release 1.1 adds a counter clear and a VERSION register (Interface, section
Counter clear). The counters saturate within seconds and only rst_dsp_n
cleared them, which also clears the adapted taps. The host can now clear
them without a reset and read the count that each clear removed.

Release 1.1 is made as a functional ECO on the routed layout of release 1.0,
which stays buildable and unchanged. The RTL and test changes are patches
that the build applies to a copy of the 1.0 sources. The copy is
synthesized, and a scripted stage brings into the routed 1.0 database the
fan-in cones of every register that is new or whose next state changed,
removes the 1.0 gates that they replace, and places the new cells in free
rows beside their logic with every other cell held in place. New registers
join the scan chain of their own clock and hang on a leaf of their own tree.
The stage also places spare cells in each band for later metal-only fixes,
and holds each scan_out at 0 outside shift with an AND on scan_en. Only the
changed nets are routed again. Every change lies in ungated logic, so the
clock plan and its targets are those of release 1.0.

The sign-off compares the routed 1.1 netlist with a reference netlist.
Synthesis of the copy on its own rebuilds the whole design, and it builds
logic that the patches do not touch, such as the equalizer's complex
products, in another structure than release 1.0 did. The ECO keeps the 1.0
gates there, and a comparison of two unlike multiplier structures does not
finish. The reference therefore takes the gates, cell names and net names of
release 1.0's synthesis in every instance whose module the patches leave
unchanged, and the rest from the synthesis of the copy. The changed modules
are garonne_sic, reg_port, sequencer, settings_crossing and symbol_fifo. The
patches also add constants and types to garonne_pkg, and leave the settings
type that eq_region reads as it was.

Synthesis optimizes across module borders, so the 1.0 gates of a module do
not have its RTL ports, and they cannot be read into the synthesis of the
copy as fixed modules. The reference is instead assembled from the two flat
netlists by a script. A net that crosses between the two parts is joined to
a net of the other part that ABC's fraig proves equal to it, over registers,
ports and macro and clock gate outputs. Where the other part has no equal
net, or the join would close a combinational loop, the driving gate is
copied from its own netlist. In the 1.1 reference 71 gates of the 1.0 top
level are copied so, and the other 36,474 gates of the 30 unchanged
instances and 10,451 gates of the copy's synthesis stand as written. The
equivalence step then proves the reference equal to the 1.1 RTL, so the RTL,
the reference and the layout are joined by proofs.

Release 1.1-lp
--------------

Release 1.1-lp is the RTL of release 1.1 laid out again for power, a drop-in
replacement for 1.1 with the same function, register map, VERSION, outline,
pins and pin order, modes, scan ports and chain clocks. The goal is at most
45.0 mW on the sign-off workload at the typical corner in mode func, where
1.1 draws 50.1 mW, with every clock target of 1.1 met and insertion kept to
2.75 ns by plan.

The breakdown of 1.1 by cell role (runs/power-1.rst) puts 19.0 mW in the
SRAMs, which the RTL decides, 14.8 mW in register clock pins and 11.8 mW in
tree buffers, of which 9.9 mW in 1,309 buf_8 below the spine taps. The spine
drivers and taps themselves hold 1.0 mW, the SRAM hold delay cells 0.06 mW
and the logic under 1 mW. The derivative therefore works on the trees and
the register clock pins:

.. list-table::
   :header-rows: 1

   * - lever
     - treatment
   * - register clock pins
     - Synthesis infers the kit's scan-enabled latch gate (sg13g2_slgcp_1) on
       register groups of at least eight bits that share an enable, at most
       eight registers behind a gate. The ungated logic (sequencer, FIFOs,
       register port, settings crossing, symbol FIFO, recording bus, reset
       synchronizers) gets none, and neither do the MAC lanes, whose operands
       and accumulators load in about 55% of the filter region's open cycles,
       where a gate's own clock pin costs about what it saves. The test
       enable goes on scan_en when the registers become scan registers, or
       through an OR with scan_en where synthesis used it as a second enable
       term.
   * - the inferred gate's stage
     - A gate's registers share an enable but not a place, so after
       placement each gate is copied for every compact group of its
       registers (at most six within 50 um), and each copy drives its group
       without a tree, at the level of a leaf buffer. A copy whose registers
       fall outside their region's range of arrivals moves to the net that
       feeds its leaf buffer, or a nearby net of that level with room, where
       that brings them nearer the range.
   * - trees below the spine taps
     - buf_2 and buf_4, sized to the eight clock pins and short wires of a
       leaf, in place of buf_8; clk_rec, clk_fe and clk_reg keep their trees.
   * - spine taps
     - buf_8, since each tap drives a single tree root; the spine drivers stay
       buf_16 for their long Metal5 and TopMetal1 nets.
   * - SRAM inputs
     - delay cells against the macro's hold at both corners at once, on the
       new tree's arrivals, as in 1.1; their power is too small to matter.

The layout is otherwise the flow of release 1.0 on the 1.1 copy, with the
pins placed from the 1.1 layout's own table, and scan_out held at 0 outside
shift by an AND with scan_en, as the ECO of 1.1 does. flow/variant_lp.tcl
holds its settings and flow/variant_lp_gating.txt the registers without a
gate, each with its reason.

Extraction with the sign-off's via resistances reads some gate copies out of
their region's range once the layout is routed, and can put a memory's clock
pins at the edge of its region's registers. A trim stage on the routed
database (flow/trim.tcl) therefore extracts the layout as sign-off does and
treats each gate whose registers fall more than 0.03 ns outside the range,
and each memory less than 5 ps inside it. It tries, on the memory's or
gate's clock pins, a delay cell ahead of them (buf_1 or dlygate4sd1_1 to
dlygate4sd3_1), the net above their leaf buffer (which is removed where they
were its only load) and, for a memory, a buffer of its own on that net. Each
choice is timed in place and the one that leaves the widest margin inside
the range at both corners is kept. Hold is then repaired, the changed nets
are routed again, and the round repeats on a new extraction, four times at
most. The same stage routes again the nets that flow/variant_lp_reroute.txt
lists from markers of the sign-off's routing check.

Release 1.2
-----------

Release 1.2 changes two constants of release 1.1. After a clear the
equalizer's centre feedforward coefficient w_h,3 is 4,096 + 0j (0.25) on each
channel in place of 2,048 (0.125), and VERSION (0x15) reads 0x0102. The
register map, the residual output, the clear's timing and every other
constant are those of release 1.1.

The specification gives the equalizer's convergence for signals of about
4,000 per component (Resampler and equalizer arithmetic, section Equalizer).
Release 1.1 starts the filter at the mean of the eight channels, so at that
level the first soft symbols come out at half the decision amplitude, and
LMS spends its first symbols raising every coefficient before the error
reflects the channel. With 4,096 the filter starts at twice the mean, and
such a signal starts at the decision amplitude (Resampler and equalizer
arithmetic, section Clear and initial state).

Release 1.2 is made in the metal layers of release 1.1's routed layout, as a
chip whose base layers carry release 1.1 would take it. Every cell of 1.1,
spares and fill included, keeps its master, place and orientation, and no
cell is added, removed, resized or moved. The change is held to Metal1 to
Metal4 and Via1 to Via3. Metal5 and the layers above keep their shapes,
because they carry the recording-bus corridor, the regional spines, the
upper clock wiring, the macro straps, the trunk and the core straps.

The clear's term of u_eqs write-data bit 27 is formed by an and-or gate that
release 1.1 already has. Its output net runs on Metal5, so it keeps its pins,
and the gate loses the term by a tie on its state input. A spare MUX2 then
drives the input of bit 28's hold delay cell: while the decoded clear state is
high it passes the counter term, and otherwise bit 28's other data, which is 0
in the clear state. Every SRAM data pin therefore keeps its delay cells, which
u_eqs needs for about 1 ns of hold at the slow corner. VERSION uses four more
spare cells of the equalizer band near the register port. A NAND2 and a NOR2
decode a read of 0x15 from existing address and access terms, and two MUX2
set bit 1 and clear bit 0 at the inputs of the existing read-multiplexer
gates. No spare drives a register or SRAM pin. flow/eco2_patch.tsv lists the
change pin by pin.

The router moves neighbouring nets and clock wiring of a routed database
whatever their wire type. The changed nets are therefore routed alone, on
Metal2 to Metal4, in a session on the 1.1 layout in which every other net is
held, and their wiring is joined into the patched layout. A net that gains or
loses a pin is cut and joined only where it has no shape on Metal5 or above,
and the stage stops if a change would need one.

The base must be the released 1.1 and not a rebuild that has drifted. A
fingerprint of release 1.1's final layout, with its placed cells and the
shapes of each GDS layer, is committed, and the 1.2 stage stops when the
rebuilt 1.1 does not match it.

The RTL and test changes of release 1.2 are patches in eco/1.2/. The build
applies them to a copy of the 1.1 copy in build/garonne_sic_eco2. The copies
of 1.1 and 1.1-lp take only the patches of 1.1, so both rebuild as released.

The reference for the sign-off's equivalence is assembled as for release
1.1. It takes the gates of release 1.1's reference in every instance whose
module release 1.2 leaves unchanged, and the synthesis of the 1.2 copy for
eq_region, for reg_port, which reads the changed constant of garonne_pkg, for
sram_256x32, the wrapper of u_eqs, whose instance holds the last gates of the
clear's write data after synthesis, and for the top level. The reference and
the routed 1.2 netlist are each proved equal to the 1.2 RTL.

Release 1.2 has its own sign-off configuration, garonne_sic_eco2, with the
limits of release 1.0. Its start is the routed 1.1 layout, and its [frozen]
table holds the following of the start:

.. list-table::
   :header-rows: 1

   * - frozen item
     - held from release 1.1
   * - ports
     - every port
   * - base_layers
     - the same cells in the same places, spares and fill included
   * - clock_tree
     - the tree's cells, their places and sinks
   * - pins, pin_order
     - the pin shapes, and each pin's edge and order
   * - outline
     - the die and the core
   * - layers
     - the wires, vias and fill on Metal5, Via4, TopVia1 and TopMetal1

The setting routing.top_layer keeps the layers above TopMetal1 empty. The
table is first tried with release 1.1 as both start and final; the command
refuses a final file equal to its start, so that trial reads the 1.1 layout
written again by the layout tool. Every target
of release 1.1 must hold on the 1.2 layout, with the clock report unchanged
but for the loads of the changed nets, and the recording bus at two cycles.

Release 1.1-lp carries no spare cells, so a chip on its base layers cannot
take a metal fix. Release 1.2 is made on the base layers of release 1.1
only.

Release 1.2-hs
--------------

Release 1.2-hs is the function of release 1.2 for a modem whose clock
generator runs clk_dsp at 130 MHz (7.692 ns). It is laid out again from the
1.2 RTL and replaces release 1.2 without a change at the chip level other
than the clock: the same function, register map and VERSION (0x0102), the
same outline, pins and pin order, modes, scan ports and chain clocks, and the
recording bus at two clk_rec cycles. At 130 MHz a sample period is 5,417
cycles, and the update keeps its limit of 4,500 cycles, so the processing of
a sample is unchanged.

.. list-table::
   :header-rows: 1

   * - item
     - 1.2
     - 1.2-hs
   * - clk_dsp period, setup uncertainty
     - 8.474 ns, 0.25 ns
     - 7.692 ns, 0.231 ns (3%)
   * - maximum delay of one clk_dsp period (clock crossings, rst_dsp_n)
     - 8.474 ns
     - 7.692 ns
   * - clk_fe, clk_reg, clk_rec, port budgets, shift mode, hold uncertainty
     - as specified
     - unchanged
   * - clk_dsp insertion, skew, regional gate pins, gated share
     - 3.0 ns (plan 2.75), 0.6 ns, 150 ps, 80%
     - unchanged, with skew at most 0.5 ns by plan
   * - outline, pins, layers, static IR drop
     - those of release 1.1
     - the same
   * - spare cells
     - 90 logic cells and 18 scan registers, placed by the ECO of 1.1
     - the same types and counts, placed by the flow before the tree

The grade has its own functional constraints (constraints/func_hs.sdc). They
are those of the releases before it with clk_dsp at 7.692 ns and 0.231 ns of
setup uncertainty, and with every maximum delay of one clk_dsp period (the
clock crossings and rst_dsp_n) at 7.692 ns. The shift constraints do not
depend on the clk_dsp period and are shared. The grade's copy is the 1.2
copy with a design file that gives clk_dsp 7.692 ns, so the testbench runs
the FIFO, the settings handshake and the symbol stream at the new clock
ratios, and the sign-off's gate simulation and the project's reset check run
at the new period.

Paths at 7.692 ns
~~~~~~~~~~~~~~~~~

The worst paths were measured before anything was planned on them (runs
hs-1). Timed with the sign-off's slow parasitics and the grade's constraints,
the released 1.1 layout fails 22 endpoints, every one a read of port A of a
residual memory (u_res2 to u_res5), by up to 0.140 ns. No logic class fails:
the next endpoints are reads of u_res0, u_res1 and the tap memories, then a
port path at +0.025 ns. The worst read loses 6.947 ns to the memory's access
and 0.317 ns to the scan register's setup, and its clock term is against it:
the memory's clock pin arrives 0.302 ns after its read register's early
arrival, 0.203 ns after common-path credit. Synthesis at 7.692 ns meets its
own estimate with 0.09 ns to spare, and the first placement with ideal
clocks leaves every endpoint positive, the residual reads closest (+0.078 ns).
The read class is therefore fixed by the clock tree, and no logic class needs
a pipeline stage, so the grade keeps the RTL of release 1.2.

SRAM clock lead
~~~~~~~~~~~~~~~

A memory whose read path is short gets a clock lead L, its clock pin arriving
ahead of its own read-data registers. L is the setup check's clock term, the
early arrival at the read register less the late arrival at the memory's
clock pin after common-path credit. After the trees are built and the memory
pins hung on their leaf nets as in release 1.1, the tree stage times every
read path on a global route. A memory whose worst read slack is under
memory_lead_margin (0.10 ns) moves its read clock pin up its region's tree
to the latest net that arrives early enough for the shortfall plus that
margin, within 300 um of the pin and under the fanout limit. The nets of the
read registers' own spine taps are tried first, so that the memory's branch
splits from theirs at the tap, and the whole region's tree only where none
is early enough. The margin of 0.10 ns is 50 ps plus what flow and sign-off
timing of a single leaf have differed by. u_ref and u_eqs read in 5.0 to 5.5
ns and keep 1.1's rule that their clock pin lies inside their region's
register range, and so does every memory whose read path has the margin
without a lead. The memory input delay cells are then sized against the new
arrivals, at both corners, with scan_en free so that shift paths are timed
too: an earlier memory clock eases the hold of its inputs and costs their
setup.

Spares
~~~~~~

The flow places release 1.1's spare cells after the first global placement,
before the scan chains are stitched and the trees built. In each of the
filter, update and equalizer bands, halfway between its macro strips, a group
stands at a sixth, a half and five sixths of the core's width (beside the
gate cluster's fence, where the update band's middle group would fall in
it). Each group holds two each of sg13g2_inv_2, sg13g2_nand2_2,
sg13g2_nor2_2, sg13g2_mux2_1 and sg13g2_buf_2 with their inputs on a tie cell
of their own and kept from optimization, and two sg13g2_sdfrbpq_1 scan
registers with D tied low and the reset tied off, on their region's gated
clock. The spares stay at their places while the placer spreads the other
cells, and are legalized with them. The registers join their region's chain
and tree like their neighbours, and every spare counts in utilization.

Release 1.3
-----------

Release 1.3 is release 1.2 with two faults mended, and VERSION (0x15) reads
0x0103. Releases 1.0 to 1.2-hs carry both faults. The register map, the
residual output, the outline, pins and pin order, the modes, the scan ports
and chain clocks, and the recording bus at two clk_rec cycles are those of
release 1.2, so release 1.3 replaces it at the chip level.

.. list-table::
   :header-rows: 1

   * - function
     - releases 1.0 to 1.2-hs
     - release 1.3
   * - sign sigma of a DCD row
     - formed in the update lanes' first stage from the coordinate register,
       which the next update's fetch replaces one cycle after the last row is
       issued, so rows 254 and 255 of an update that another update follows
       compare with the next coordinate
     - formed when the row is issued and carried in the row's pipeline tag
   * - address of tap p for the update's read and write
     - taken from the coordinate register one cycle after the last row is
       issued
     - taken when the last row is issued
   * - words after one lost at a full sample FIFO
     - written, so a partial set can be completed by the later channels of
       another sample
     - dropped by the write side up to the next channel 0 that finds room,
       which ends the partial set as a restart

The first fault shows in the leakage case of Canceller arithmetic, section
Convergence, once coordinate 254 is chosen after row 254 took the wrong sign,
and the residuals then depart from the specified arithmetic. The second needs
the sample FIFO to fill, which happens only when sets arrive faster than
they are processed. The row pipeline of release 1.3 reads no state that a
later pass or update replaces: every other value that a row uses after its
issue (lag distance, memory addresses, hydrophone group, steps and their
signs) was already taken at issue, carried in the tag, or held until the
last row has used it. The changes add four registers, three tag bits in the
ungated sequencer and the write side's drop flag on clk_fe.

A metal change of release 1.2 cannot carry them, since its spare registers
stand on the gated clocks of the three regions and none on clk_fe or the
ungated clk_dsp tree. Release 1.3 is therefore laid out again from the 1.2
copy with the patches in eco/1.3, with the constraints and flow of release
1.0 at 118 MHz, the spare cells of release 1.1 placed by the flow as in
release 1.2-hs (flow/variant_r13.tcl), and the pins and pin order of release
1.2's abstract. The trim stage of release 1.1-lp then runs on the routed
database and moves each memory clock pin that the sign-off's extraction puts
within 5 ps of its region's range, so that every memory pin stays inside
its region's register range at both corners. Release 1.3 has its own
sign-off configuration, garonne_sic_r13, with the limits of release 1.0.
