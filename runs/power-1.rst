power-1: sign-off power of releases 1.0 and 1.1 by cell role, region and unit
==============================================================================

Release 1.1 draws 50.092 mW on the sign-off workload at the typical corner in
mode func, and 1.0 draws 49.904 mW. The plan for release 1.1-lp asks for at
most 45.0 mW, with each lever given a saving and an insertion delay cost from
the breakdown of 1.1 before the first layout. This record gives that
breakdown and the estimates.

``scripts/power_breakdown.py`` was run on the sign-off outputs of run
signoff-5 (power/instances.tsv, power/power.log, power/power.tcl, report.json
and activity/activity.tcl of each configuration) with each release's routed
netlist with physical cells. It was also run on the outputs of run signoff-3,
the last layout before the regional spines (44.906 mW), which remain in an
older build folder. Its netlist and power table agree instance for instance,
which the script checks. The script reads the Liberty files that the sign-off
read, classifies every instance by its name and connections, and fails where
an instance fits no rule or the role sums leave the sign-off's total by more
than 0.1%. The three runs fit every instance, and the sums equal the totals.
The roles also reproduce the sign-off's own groups exactly: clock 13.636 mW,
sequential 15.826 mW and macro 19.045 mW on 1.1.

::

  sign-off power 50.092 mW: internal 43.521, switching 6.557, leakage 0.015; 200318 pins, 0 of them without workload activity
  sign-off groups (mW): clock 13.636, sequential 15.826, combinational 1.585, macro 19.045, pad 0.000
  sum of the roles 50.092 mW, -0.0000% of the total
  sign-off clock group 13.636 mW; roles trunk and spine buffers, balance buffers, tree buffers, regional gates, inferred clock gates: 13.636 mW
  sign-off sequential group 15.826 mW; roles register clock pins, registers, other than clock pins, spare cells: 15.826 mW
  sign-off macro group 19.045 mW; roles SRAMs: 19.045 mW

Register clock pins
-------------------

The power table gives a register's power as one figure. The script splits
its internal power into the clock pin's share and the rest, the way power
analysis sums it: each state condition of the clock pin's Liberty tables,
weighted by its probability from the workload's pin duties, times the clock
pin's toggle rate. The tables depend a little on the clock slew, which the
sign-off's outputs do not give per pin. The slew is taken where the figures
match the whole internal power of the registers whose other pins never
toggle (28 ps on both releases, between the tables' first point and the
sign-off's largest clock slew). A register whose figure exceeds its whole
internal power (by 2.6% at most, 0.008 mW over 1,093 registers) is capped
there. The switching power of the leaf nets, register clock pins included,
stays with the tree buffers that drive them.

By cell role
------------

.. list-table::
   :header-rows: 1

   * - role
     - 1.0 cells
     - 1.0 mW
     - 1.1 cells
     - 1.1 mW
     - change mW
   * - trunk and spine buffers
     - 86
     - 1.455
     - 86
     - 1.457
     - +0.002
   * - balance buffers
     - 107
     - 0.357
     - 107
     - 0.357
     - 0.000
   * - tree buffers
     - 1,766
     - 11.761
     - 1,769
     - 11.809
     - +0.048
   * - tree buffers, clk_dsp filter
     - 544
     - 4.987
     - 545
     - 4.999
     - +0.012
   * - tree buffers, clk_dsp update
     - 478
     - 2.670
     - 478
     - 2.673
     - +0.003
   * - tree buffers, clk_dsp equalizer
     - 272
     - 0.207
     - 272
     - 0.207
     - 0.000
   * - tree buffers, clk_dsp ungated
     - 240
     - 2.960
     - 240
     - 2.972
     - +0.012
   * - tree buffers, clk_rec
     - 51
     - 0.625
     - 51
     - 0.625
     - 0.000
   * - tree buffers, clk_fe
     - 120
     - 0.184
     - 120
     - 0.184
     - 0.000
   * - tree buffers, clk_reg
     - 61
     - 0.129
     - 63
     - 0.149
     - +0.020
   * - regional gates
     - 3
     - 0.013
     - 3
     - 0.013
     - 0.000
   * - register clock pins
     - 6,052
     - 14.757
     - 6,127
     - 14.847
     - +0.090
   * - registers, other than clock pins
     - 6,052
     - 0.924
     - 6,127
     - 0.926
     - +0.002
   * - SRAM hold delay cells
     - 953
     - 0.062
     - 957
     - 0.062
     - 0.000
   * - other hold and repair buffers
     - 9,186
     - 0.727
     - 9,244
     - 0.729
     - +0.002
   * - SRAMs
     - 10
     - 19.054
     - 10
     - 19.045
     - -0.009
   * - logic
     - 37,287
     - 0.794
     - 37,632
     - 0.794
     - 0.000
   * - spare cells
     - 0
     - 0
     - 234
     - 0.053
     - +0.053
   * - physical cells (fill, tie cells, antenna diodes)
     - 161,397
     - 0.000
     - 160,662
     - 0.000
     - 0.000
   * - total
     -
     - 49.904
     -
     - 50.092
     - +0.188

Trunk and spine buffers are the clk_dsp trunk (0.079 mW), the spine drivers
and taps of each region (ungated 0.373 mW with its root, filter 0.321, update
0.322, equalizer 0.023) and the clk_rec trunk and branches with the
forwarded clock's buffer (0.338 mW). SRAM hold delay cells are the delay cells
and hold repair's buffers whose outputs reach only SRAM inputs (858 delay
cells and 99 buffers on 1.1). The 1.1 change costs 0.188 mW: the 71 new
clk_reg registers and their tree (0.096 mW), the spare registers, which are
clocked (0.053 mW), and the ECO's clock buffers.

The clock cells of the layout before the spines (signoff-3) show where the
spines' power went. From signoff-3 to 1.0 the clock group grew from 8.656 to
13.586 mW, by 4.930 mW:

.. list-table::
   :header-rows: 1

   * - role
     - signoff-3 cells
     - signoff-3 mW
     - 1.0 cells
     - 1.0 mW
   * - trunk and spine buffers
     - 20
     - 0.443
     - 86
     - 1.455
   * - balance buffers
     - 19
     - 0.049
     - 107
     - 0.357
   * - tree buffers (clk_dsp, buf_8 / buf_4 / buf_2)
     - 219 / 626 / 339
     - 7.048
     - 1,132 / 275 / 127
     - 10.824
   * - tree buffers of the other clocks
     - 294
     - 1.106
     - 232
     - 0.937

Three quarters of the increase lies in the trees below the taps, which the
tree builder made of buf_8 where the stock trees had mostly buf_4 and buf_2
(674 of 1.1's 1,004 clk_dsp leaf buffers are buf_8). At the same toggle rate a
buf_8 draws twice the internal power of a buf_4 (6.9 against 3.5 uW a leaf
buffer in the filter region). The spine drivers and taps themselves add
1.012 mW and the balance buffers 0.308 mW.

By region
---------

Registers and SRAMs belong to the region of the gate that their clock pins
trace back to, clock cells to the region of the sinks below them (the trunk,
above the gates, is shared), and other cells to the region of the registers,
SRAMs and ports that their outputs reach.

.. list-table::
   :header-rows: 1

   * - region
     - 1.0 mW
     - 1.1 mW
     - 1.1 clock cells
     - 1.1 register clock pins
     - 1.1 SRAMs
   * - filter
     - 16.753
     - 16.782
     - 5.421
     - 5.800
     - 5.000
   * - update
     - 21.467
     - 21.478
     - 3.113
     - 3.364
     - 14.029
   * - equalizer
     - 0.763
     - 0.765
     - 0.241
     - 0.227
     - 0.015
   * - clk_dsp ungated
     - 7.416
     - 7.464
     - 3.485
     - 3.784
     -
   * - clk_dsp trunk (shared)
     - 0.079
     - 0.079
     - 0.079
     -
     -
   * - clk_fe
     - 0.453
     - 0.453
     - 0.184
     - 0.266
     -
   * - clk_reg
     - 0.430
     - 0.527
     - 0.149
     - 0.375
     -
   * - clk_rec
     - 2.437
     - 2.438
     - 0.962
     - 1.031
     -
   * - logic of several regions and output ports
     - 0.106
     - 0.106
     -
     -
     -

On the workload the filter region is open in 80.1% of the clk_dsp cycles,
update in 50.6% and equalizer in 5.8% (the regional gates' GATE duty), and
the sign-off credits the closed cycles already. The registers and trees of
the ungated logic draw 7.3 mW, which the specification keeps ungated.

By unit
-------

.. list-table::
   :header-rows: 1

   * - unit
     - 1.1 registers
     - 1.0 mW
     - 1.1 mW
     - 1.1 register clock pins mW
   * - (top level)
     - 905
     - 17.541
     - 17.646
     - 2.991
   * - u_ref
     - 64
     - 3.888
     - 3.886
     - 0.251
   * - u_res0 to u_res5, each
     - 32
     - 2.440 to 2.453
     - 2.439 to 2.452
     - 0.079
   * - u_sequencer
     - 487
     - 2.140
     - 2.150
     - 1.982
   * - g_mac[0]
     - 280
     - 1.209
     - 1.209
     - 1.063
   * - u_rec_pipe
     - 276
     - 1.198
     - 1.198
     - 1.031
   * - g_mac[1]
     - 280
     - 1.190
     - 1.190
     - 1.071
   * - u_dcd_control
     - 410
     - 1.011
     - 1.011
     - 0.931
   * - u_settings
     - 363
     - 0.891
     - 0.975
     - 0.973
   * - u_tap0, u_tap1, each
     - 64
     - 0.942 to 0.944
     - 0.942 to 0.944
     - 0.240
   * - u_symbol_fifo
     - 147
     - 0.713
     - 0.713
     - 0.713
   * - u_fe_fifo
     - 716
     - 0.601
     - 0.601
     - 0.598
   * - g_update[0] to g_update[3], each
     - 205
     - 0.578 to 0.586
     - 0.578 to 0.586
     - 0.476
   * - u_eq_region
     - 923
     - 0.438
     - 0.439
     - 0.227
   * - 8 smaller units
     - 136
     - 0.196
     - 0.196
     -

The top level holds every clock cell (13.636 mW on 1.1), the repair buffers
and the 905 registers of the sample staging, history and lags. The memory
units hold their macro, hold delay cells and read registers.

Levers
------

The SRAMs draw 19.045 mW (38%), 14.029 mW of it in the six residual macros
that the update passes read and write in every cycle. That share follows from
the RTL and the workload and is the limit of this job. The levers act on the
clock cells (13.636 mW), the register clock pins of the gated regions
(9.391 mW) and the logic. Savings are at the typical corner on the sign-off
workload. Insertion costs are slow-corner cell delays from the kit's Liberty
tables at 0.1 ns input slew and 30 fF, about a leaf net's load (24 fF at
typical, from the leaf buffers' switching power and toggle rate). Release 1.1
has 2.319 ns of clk_dsp insertion at the slow corner against the plan's
2.75 ns, which leaves 0.43 ns.

.. list-table::
   :header-rows: 1

   * - lever
     - estimated saving
     - insertion cost (slow)
   * - inferred clock gates on idle register groups, each in place of a leaf
       buffer
     - 4.3 mW
     - +0.14 ns (+0.29 ns as a stage of its own)
   * - tree buffers below the taps sized to load: buf_4 leaves where no gate
       takes the leaf
     - 1.3 mW
     - +0.05 ns
   * - spine taps sized to their one load, taps balanced by position in place
       of balance buffers; spine drivers kept
     - 0.8 mW
     - about +0.04 ns
   * - tree buffers below the taps sized to load: upper levels
     - up to 1.2 mW
     - +0.05 ns a level, 0.10 to 0.15 ns
   * - logic downsized by repair after the tree
     - about 0.2 mW
     - none
   * - SRAM hold delay cells sized at both corners
     - 0 to 0.06 mW, possibly a small increase
     - none

Inferred gates. The script groups the registers of the gated regions by
register vector and measures how often each register loads in its region's
open cycles. Synthesis names each register by its kind, so a register without
an enable loads in every cycle. For a register with one, the D cone is taken
to the first logic level at which the register's own output appears, its
other inputs are weighted by their workload duties (a signal and its inverse
count as one), and the register holds where D follows its output. The share
of cycles in which it loads is then divided by the region's open share, which
assumes loads only in open cycles and so overstates the share where an
enable is also asserted in closed cycles. Of the 3,745 registers with an
enable, 3,733 were measured; the other 12 lie in no vector counted below. In
no measured register does the output change more often than its load share
allows. Of the 9.391 mW of register clock pins in the gated
regions, 4.217 mW sits in vectors of eight or more registers with an enable,
2.810 mW in vectors that load in under 10% of the open cycles and 3.125 mW in
vectors under 50%:

.. list-table::
   :header-rows: 1

   * - region
     - clock pins mW
     - without an enable mW
     - in vectors of 8 or more with an enable mW
     - loading in under 10% mW (vectors)
     - loading in under 50% mW (vectors)
     - clock pins and leaf nets in the idle cycles of those under 50% mW
   * - filter
     - 5.800
     - 2.548
     - 3.252
     - 1.934 (19)
     - 2.189 (23)
     - 3.175
   * - update
     - 3.364
     - 2.574
     - 0.769
     - 0.769 (17)
     - 0.769 (17)
     - 1.113
   * - equalizer
     - 0.227
     - 0.021
     - 0.196
     - 0.107 (19)
     - 0.167 (27)
     - 0.235

In the filter region these are the sample staging and residual vectors of the
top level (most hydrophone_sample and residual vectors load in under 0.1% of
the open cycles, reference_sample and a few others in 9% to 41%),
history_newer, history_older and lag_kept (6%) and lag0. In the update region
they are the vectors of u_dcd_control (best_0 and best_1 load in 1.4% of the
open cycles, step_exponent, threshold, doubled and coordinate in under 6%).
The saving is each vector's idle share times its clock pins and its share of
the leaf buffers' power (the leaf buffer's power divided by its sinks), 4.52
mW, less the gates' own clock pins: about 228 gates at eight registers each,
at 1.8 uW each at the full clock rate (the regional gates' internal power)
times their region's open share, 0.18 mW. That gives 4.3 mW, 4.1 of it in the
filter and update regions. An slgcp_1 at 30 fF takes 0.29 ns against 0.15 ns
for the buf_8 leaf it replaces.

Tree buffers below the taps. They are the largest clock role (11.809 mW) and
hold most of what the spines added. Halving the internal power of the 674
buf_8 leaves (3.353 mW) and the input load that they put on the level above
gives about 2.0 mW; the leaves of gated vectors, about a third, are taken by
the gates, which leaves 1.3 mW. A buf_4 leaf takes 0.19 ns against 0.15 ns.
The 459 upper-level buf_8 draw 2.390 mW of internal power, where the stock
trees had 215; their sizing is bounded by the skew that the trees must keep.

Spine drivers and taps. The 57 taps are buf_16 that each drive one tree root
(0.559 mW internal, 0.039 mW switching); as buf_4 they would draw a quarter of
that and load the spine nets with 0.7 pF less, about 0.5 mW in all. The 107
balance buffers draw 0.357 mW, most of which placement by position can take.
The nine spine drivers draw 0.096 mW of their own and drive about 0.4 pF of
spine each (0.327 mW switching); sizing them down saves little and slows the
spine, so they stay. The spines' 0.61 ns for about 5 mW therefore does not
scale back with insertion delay: three quarters of that power is in buffer
sizes below the taps that cost tens of picoseconds.

Logic and SRAM hold cells. Logic and repair buffers draw 1.523 mW, of which
0.357 mW is their cells' internal power and the rest mostly wire; downsizing
changes the internal power and pin loads only, about 0.2 mW. The SRAM hold
delay cells draw 0.062 mW in all, since the SRAM inputs toggle little, so
sizing them at both corners is about correctness and may add cells.

In the order of the table, the first three levers give about 6.4 mW for about
0.23 ns, 43.7 mW within 2.55 ns, before logic and the upper tree levels.

Not checked
-----------

The clock pin split and the load shares are estimates from the Liberty
tables and the sign-off's activity, not from timing of the layout. The load
shares take the D cone's inputs as independent and take each vector as one
enable; synthesis with inferred gates may group the registers otherwise.
The insertion costs are single-cell delays from the tables, not a routed
tree. The workload is the sign-off's (seed 1); glitch power is left out by the
sign-off. The savings overlap where noted and were not measured on a layout.
