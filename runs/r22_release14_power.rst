=============================================================
Run record: power recovery of release 1.4 at both levels
=============================================================

1 Where the power went in release 1.3
=====================================

Release 1.3 drew 11.89 mW in the partition and 96.18 mW at the top with
its four partitions, on the sustained workload at tt (``signoff``'s
power_mw, runs 99 and 100, estimates at the top). The breakdown below is
that of ``make power`` (flow/scripts/power_table.py) on the final
databases of run 99 (tg_channel and sika_tg-eco2), with the flow's own
extraction at tt and the activity of ``signoff``'s workload run. Its
totals were 11.889 mW (-0.00% against ``signoff``) and 96.082 mW
(-0.11%). The top's difference lies almost wholly in its 360 output port
buffers (0.103 mW), whose cause was not found.

The power by group is given in the following table. Register clock pins
are the register power of a second run in which the data pins are held
still. At the top the SRAMs count their Liberty power plus 4.0 mW each
(the specification's SRAM figure), and each partition counts with its own
run's 11.889 mW.

================================  ======  ========  ======  ========
Group                             tg_channel        sika_tg
--------------------------------  ----------------  ----------------
\                                 Cells   mW        Cells   mW
================================  ======  ========  ======  ========
Clock tree buffers, inverters        937     5.776     822     8.664
Clock gates                          132     0.327      51     0.134
Register clock pins                3,630     3.250   2,593     2.776
Registers, data part               3,630     0.470   2,593     0.250
Combinational logic               22,117     2.066  18,759     2.218
SRAM macros (Liberty)                  -         -       4    18.482
SRAM macros (4.0 mW each)              -         -       4    16.000
Partitions                             -         -       4    47.558
Total                                        11.889            96.082
================================  ======  ========  ======  ========

By unit, each pin's multiplier drew 0.97 to 1.05 mW, its reorder stage
0.94 to 0.97 mW, its adder 0.31 to 0.33 mW, its time-set store 0.19 to
0.26 mW and its edge output 0.14 to 0.16 mW. The input block drew 0.60 mW
and the spare cells 0.57 mW. At the top each SRAM drew 4.79 to 4.99 mW of
Liberty power, the fail pipe 3.32 mW (u_fail_north 2.26, u_fail_south
1.06), the sequencer 1.04 mW and the issue, accumulator and period blocks
0.79 to 0.87 mW each.

The register groups that took the most power in the partition are given in
the following table, with their clock edges with the gate open against
their data changes over the workload (120,858 ns).

==============================  =====  =====  ===========  ============  =====
Group                           Regs   mW     Clock edges  Data changes  Ratio
==============================  =====  =====  ===========  ============  =====
g_pin[].u_reorder.entry[]       1,592  0.532    1,201,976       277,210    4.3
g_pin[].edge_time[]               128  0.475    1,289,155       110,673   11.6
g_pin[].u_mult.partial_sum[]      108  0.398    1,087,724       106,275   10.2
g_pin[].u_mult.partial_carry[]    108  0.360    1,087,724         4,108  264.8
g_pin[].offset[]                   84  0.321      846,008       102,569    8.2
g_pin[].u_mult.in_fraction[]       56  0.238      564,005       109,587    5.1
g_pin[].head_time[]               128  0.226      516,224       110,688    4.7
edge_fine[]                        40  0.183      402,861        78,376    5.1
g_pin[].u_reorder.valid[]          44  0.173      443,147            16  27697
count_next[]                       22  0.098      221,573        20,127   11.0
==============================  =====  =====  ===========  ============  =====

The causes read from these tables, with the saving that each was expected
to give, are listed below.

- The partition's free tree ended in 125 clkbuf_16 leaf buffers, which
  drew 3.1 mW. The tree builder takes the largest buffer of its list for
  its leaves. A clkbuf_8 leaf was expected to save about 0.9 mW.
- 763 registers of the partition were clocked every cycle (the CTS log's
  clk_regs net), among them the slot, multiplier, adder and edge output
  registers, whose data changed at one edge in 5 to 265. Each pin's
  pipeline carries edges for about 40% of the workload. Gating them by
  their stage's valid bit was expected to save about 1.1 mW of register
  clock pins and part of the leaf buffers behind them.
- The multiplier's operands (slot fraction and type) loaded every cycle,
  so its adder tree toggled with no edge to scale. With the slot
  registers gated, the tree switches only with a slot read.
- Each SRAM port was clocked every cycle, and the SRAM view charges
  13.8 pJ for every rising edge of clk0 and clk1 whatever the selects.
  Neither port is selected during the workload, so gating each port's
  clock was expected to save nearly all of the 18.48 mW.
- The reorder entries and the time-set words were already gated (0.53
  and 0.18 mW), and were left as they were.
- The top's fail pipe (194 registers on the free clock, data changing at
  one edge in eight), its sequencer and distribution registers, the
  spare flip-flops on the tree (about 0.45 mW) and the dummy loads were
  not changed, since the SRAM gating was expected to meet the top's
  target on its own. Cells upsized beyond their paths' needs were not
  examined.

2 Changes
=========

The RTL adds the clock gates of Sika-TG specification 12.1, all of them
``tg_clock_gate`` instances whose test enable is ``scan_en`` or
``scan_mode``: one on each partition's slot registers, four on each pin
(both multiplier stages, the adder and the edge code registers), and one
on each SRAM's port 1 clock, which passes each read edge and the edge
after it. The same RTL carries release 1.3's STATUS[6] RANGE_LOW, whose
register is now on a scan chain. The partition's tree builder takes
clkbuf_8 leaf buffers, moves registers off branch nets, and gives the
farther half of any clock net slower than 0.20 ns at ss on the placement
estimate a leaf buffer of its own. At the top, each SRAM's clk0 pin and
the clock pin of its port 1 gate hang on the register tree, and the gate
stands beside the leaf driver that clocks it.

3 Runs
======

Runs 101 to 104 were built by make in the main work tree, and run 103 in
a second work tree at THREADS=4 on run 102's placement. Their figures are
``signoff``'s where a sign-off run is named, otherwise the flow's own.

Run 101 built the partition of the first gated RTL (slot, multiplier,
adder and code gates on ``scan_en`` alone) with clkbuf_8 leaf buffers
to GDS. It was not judged, because the test enable of the new gates
changed before it finished.

Run 102 rebuilt the partition on the RTL with ``scan_en`` or
``scan_mode`` on the new gates. ``signoff`` gave 9.07 mW against 11.89,
setup +0.451 ns and hold +0.088 ns, and failed two checks:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
         fail slew/func/tt_025C_1v80: 165.39 ps (at most 150),
         g_pin[2].u_out.edge_fire_reg/CLK; 44 of 3636 pins over
   FAIL  record       18 of 19 items passed
         fail power_mw: 9.0737, recorded as 11.889 (within 0.238)

The record check compares with runs/signoff.csv, which is renewed only
from a release build. The slew miss had a cause of its own. With 566 of
the partition's 763 free registers gated, the 197 left on the free tree
are sparse, and the tree builder hung them straight on its level-4
buffers. On clknet_4_14__leaf_clk_regs one clkbuf_16 drove 14 registers
from 36 to 215 um away and a dummy load. The top of run 102 had both SRAM
ports gated and the gates where placement put them. After the tree its
setup read -0.671 ns at ss, from u_ram_a_even.u_sram (clk0 falling) to
ram_rdata_a_even[5]_reg, with 1.272 ns of slew at the SRAM's clk0 pin
and the SRAM clocked 1.87 ns after the capture register. The run was
stopped there.

Run 103 moved registers off branch nets (193 of 356 moved) and gave
9.086 mW, setup +0.547 ns and hold +0.092 ns, with the same 44 pins at
169 ps. The registers on the slow nets were not on branch nets. The
clock-net split of section 2 was added for the next run.

Run 104 was ``make signoff`` in the main work tree. Its top stopped in
the clock tree stage, which had moved each SRAM gate beside its macro pin
(ODB-0359 on a gate held FIRM, and one gate 602 um from its nearest
leaf). With the gate beside its leaf driver and a buffer to the pin, the
tree stage gave -0.409 ns at ss on the same APB read path from dout0,
whose route runs the length of the SRAM column through 13 buffers
(4.07 ns). Port 0 was therefore left on the free clock, and only port 1
is gated.

Run 105 is ``make signoff`` in the main work tree at commit 0b8db9a (the
partition with the clock-net split, the top with port 1 gated alone). Its
partition gave ``signoff``'s 9.239 mW on the workload, setup +0.116 ns at
ss, hold +0.080 ns at ff and a clock slew of 146.4 ps at tt, with every
check passing but record (its figures against release 1.3's in
runs/signoff.csv). The split gave 9 nets a leaf buffer of their own in
two passes.

4 The partition before and after
================================

The partition's power by group on the workload, before (run 99,
release 1.3) and after (run 105), is given in the following table, from
``make power`` on each final database (both within 0.00% of
``signoff``).

================================  ========  ========  ========
Group                             Run 99    Run 105   Change
================================  ========  ========  ========
Clock tree buffers, inverters     5.776     4.194     -1.582
Clock gates                       0.327     0.398     +0.071
Register clock pins               3.250     2.116     -1.134
Registers, data part              0.470     0.519     +0.049
Combinational logic               2.066     2.012     -0.054
Total (mW)                        11.889    9.239     -2.650
================================  ========  ========  ========

By unit, summed over the four pins, the change is given in the following
table.

================  ========  ========  ========
Unit              Run 99    Run 105   Change
================  ========  ========  ========
u_mult            4.067     2.342     -1.725
u_add             1.285     0.773     -0.512
u_out             0.599     0.414     -0.185
u_store           0.931     0.754     -0.177
u_reorder         3.821     3.643     -0.178
u_input           0.603     0.664     +0.061
spare cells       0.570     0.631     +0.061
================  ========  ========  ========

The two causes gave about what was predicted. The clkbuf_8 leaves and the
gated subtrees took 1.58 mW off the tree (0.9 mW predicted for the leaves
alone), and the gated stages took 1.13 mW off the register clock pins
(1.1 mW predicted). The multiplier's adder tree saved little (0.05 mW in
all the logic), because its operands change only with slot reads, and
those come in the 40% of the workload that carries edges. The gated
stages now load once in 4.7 clock edges or fewer against each data
change (edge_time 516,096 edges for 110,642 changes, against 1,289,155
before). The reorder valid bits (44 registers, 0.173 mW, 16 changes)
and the clock counter stay on the free clock.

The setup slack of the partition fell from +0.253 to +0.116 ns at ss,
within its +0.10 ns floor, and its cell area is 264,683 um2 (release 1.2:
264,665 um2, limit 269,958 um2). The clock slew of 146.4 ps at tt leaves
3.6 ps to the limit.

5 The top of run 105
====================

The top of run 105 reached GDS. Its power on the workload, from
``signoff run --only power`` on that build, is 75.054 mW against release
1.3's 96.18 mW (-22.0%, an estimate on the SRAMs' typical-only view).
``make power`` gave 74.950 mW (-0.14%). The power by group is given in
the following table.

================================  ========  ========  ========
Group                             Run 99    Run 105   Change
================================  ========  ========  ========
Clock tree buffers, inverters     8.664     7.325     -1.339
Clock gates                       0.134     0.143     +0.009
Register clock pins               2.776     2.765     -0.011
Registers, data part              0.250     0.256     +0.006
Combinational logic               2.218     2.229     +0.011
SRAM macros (Liberty)             18.482    9.277     -9.205
SRAM macros (4.0 mW each)         16.000    16.000    0
Partitions                        47.558    36.956    -10.602
Total (mW)                        96.082    74.950    -21.132
================================  ========  ========  ========

The port 1 gates took half of the SRAMs' Liberty power, as predicted for
one port of two. The clock tree's 1.34 mW fell with the SRAM clock pins'
wires, which now carry the gated clock.

The top is not signed off. ``signoff`` reads +0.357 ns of setup at ss
and +0.049 ns of hold at ff, the flow's own figures on the extracted
layout alike, and the flow's repair passes left six pins over the 0.5 ns
slew limit:

.. code-block:: text

   _11438_/Y                               0.50    1.12   -0.62 (VIOLATED)
   eco_3_drv_220847/A                      0.50    1.12   -0.62 (VIOLATED)
   eco_3_drv_120846/A                      0.50    0.86   -0.36 (VIOLATED)
   _11440_/Y                               0.50    0.86   -0.36 (VIOLATED)
   u_ram_a_odd.u_sram/clk1                 0.50    0.61   -0.11 (VIOLATED)
   u_ram_b_odd.u_sram/clk1                 0.50    0.51   -0.01 (VIOLATED)

Two are the SRAMs' clk1 pins, which the port 1 gates' buffers (clkbuf_8)
reach over the wire from beside the leaf driver, and which the repair
passes leave alone as clock nets. The other two nets are period-table
read terms of u_period (a221oi_1) whose buffers the third pass set away
from their drivers. Neither has been repaired yet.

The fixed port-delay references no longer hold for pclk on this tree
(flow/scripts/port_reference.py, run on run 105's top):

.. code-block:: text

   FAIL port_reference: flow/sika_tg.func.sdc: apb_prdata[22]_reg/CLK lies
   12.85 of sign-off's tolerance from the mean of pclk at ss_100C_1v60,
   over the bound of 0.75

The 123 pclk registers' mean arrival at ss is 1.876 ns, and the nearest
register lies 208 ps before it, so no single pclk register lies within
``signoff``'s 1% of the mean on this tree. The clk reference
(u_dist_1/cfg_wdata[5]_reg) lies within 0.17 of the tolerance at every
corner. The cause of the spread of pclk's arrivals was not examined.

6 Open and unchecked
====================

- The top's full ``signoff`` run of run 105 gave SIGNOFF FAIL, 27 checks
  passed, with four failed: electrical (the slew misses above), sdc (the
  pclk references, 241 ps from the mean at ss), clocks and record. The
  clocks check found a port skew of 0.591 ns against 0.5 at ss
  (u_fifo.entry_1[66]_reg at 5.596 ns, mean 5.005, 274 of 537 port
  registers over) and 166 ps of clock slew at tt on spare_05's flip-flops
  (8 pins over). The record check compares with release 1.3's top in
  runs/signoff.csv.
- The top's cell area is 250,450 um2, 4.4% above release 1.2's 239,884
  um2 against the 2% allowed. Where the added area lies was not
  examined.
- The own checks of run 105 gave: scan shift of both final netlists
  passed (16,732 of 16,732 scan flops chained at the top, RANGE_LOW's
  register among them), four-state passed with the 72 gate enables
  known, IR summed to 0.078% and 0.083%, the floorplan and channel
  checks passed, and the power breakdown agreed with ``signoff`` within
  0.14%. Flat timing failed at ss in both modes on boundary skew, 0.866
  ns against 0.5 (u_dist_1/cyc_valid_reg to
  u_channel_1/u_input.in_valid_reg), with every budget met (least margin
  +0.062 ns). The view clock check failed at 4 of 12 pins (u_channel_1/clk
  at ss, 0.2469 ns against the views' 0.22 ns, tolerance 22 ps), and
  port_reference failed on pclk as above. The partition's insertion delay
  grew with its gated subtrees, as design review G4 expected, and the
  top's delay line and trunk must be matched to it again.
- Two clean builds of a release commit, ``signoff run --release``,
  ``make handoff`` of the new base and the tag v1.4 remain.
- The SRAM's behaviour with its port 1 clock stopped after a read was
  checked only on its behavioural model.
- The power saving of section 1's other causes (the top's fail pipe,
  sequencer and distribution registers, spare flip-flops on the tree,
  upsized cells) was not attempted, since both levels' targets were met
  without them.

The routed layouts of run 105 are in runs/images/sika_tg_run105.png and
runs/images/tg_channel_run105.png (written by flow/scripts/image.tcl and
reduced with ImageMagick's ``convert -resize``).
