=========================================
Sika-TG integration: placement and hookup
=========================================

1 Design
========

Sika-TG is delivered to the chip as one hard block, ``sika_tg``, in
sky130hd. It contains four profile SRAMs (sky130_sram_2kbyte_1rw1r_32x512_8)
and four instances of the hardened channel partition ``tg_channel``, and it
is supplied by one pair of nets, VPWR and VGND. The chip places the block,
joins its met5 supply pins to the chip grid and connects its ports as
described here. Behaviour, ports and registers are defined in the Sika-TG
specification and the Sika-TG interface document.

The die of 1741 x 2826 um is frozen. Both levels were taken to GDS once in
the first full pass (runs 9 to 14 of the Sika-TG run table) on an earlier
die of 1690 x 2700 um, and have since been built on the frozen outline.
Both levels were signed off in release 1.0 (run 40) and again in release
1.0.1 (run 45). Release 1.1 changed the top of 1.0.1 on its layout
(section 10.5), and from release 1.2 that change is in the base RTL of the
top. Each figure below names the run that produced it.

2 Outline and pins
==================

2.1 Outline
-----------

Edges are named for the block in R0, north up. The partitions are stacked
along the east edge in R0, channel 0 at the south, and the SRAMs stand in
one column near the west edge (Sika-TG specification, section 11). The
outline figures are given in the following table.

===========================  ======================  ======================
Item                         First pass (run 14)     Frozen die
===========================  ======================  ======================
Die                          1690 x 2700 um          1741 x 2826 um
Partition outline            722.66 x 652.80 um      780.16 x 685.44 um
                                                     (run 13)
Channels between partitions  three of 21.76 um       three of 21.76 um
                                                     (run 18)
Core inset                   5.06 um at the sides,   5.06 um at the sides,
                             5.44 um at top and      5.44 um at top and
                             bottom                  bottom
===========================  ======================  ======================

No standard cell is placed inside the core inset. The inset follows from
the 5.0 um core margin rounded up to the site and row grid, so it does not
change with the die.

2.2 Pin sides and layers
------------------------

Signal pins lie on the die edge on met2 and met3, and supply pins on met5.
The sides, layers and placement rules are listed in the following table.

============================================  ==========  =====  ==========  ========================================
Ports                                         Edge        Layer  Pin (um)    Placement
============================================  ==========  =====  ==========  ========================================
clk                                           west        met3   1.0 x 0.3   centre of the central band, at the
                                                                             height of the channel between
                                                                             partitions 1 and 2
pclk, rst_n, presetn, vec_*, apb_*, scan_*    west        met3   0.8 x 0.3   spread by the pin placer over the
                                                                             680 um central band
edge_fire, edge_fine, edge_type               east        met3   1.0 x 0.3   straight east of the partition pin
                                                                             that drives each port
fail_in                                       south       met2   0.28 x 1.0  ascending bit order from west to east,
                                                                             centred on the column between the
                                                                             SRAMs and the partitions
fail_out                                      north       met2   0.28 x 1.0  as fail_in, each bit at the x of its
                                                                             fail_in bit
VPWR, VGND                                    west, east  met5   4.0 x 4.8   both ends of each met5 strap
============================================  ==========  =====  ==========  ========================================

The first dimension of a pin is its depth from the die edge. The pin
positions move with the partitions and the central band, so those of the
first pass hold only for its die. They are given in the following table,
read from the final layouts of runs 14 and 40 (doc/pins lists every pin of
run 40, whose pins are those of run 38). From run 33 on the west pins keep
20 um clear of the SRAMs' halos.

======================================  ========================================  =========================================
Ports                                   Run 14, die 1690 x 2700 um                Run 38, die 1741 x 2826 um
======================================  ========================================  =========================================
West pins except clk                    y = 1013.4 to 1692.3 um                   y = 1095.1 to 1734.3 um
clk                                     y = 1352.9 um                             y = 1415.4 um
edge_*                                  y = 25.4 to 2678.3 um                     y = 22.8 to 2806.0 um
fail_in, fail_out                       x = 731.5 to 908.4 um, pitch 1.84 um      x = 728.4 to 905.1 um, pitch 1.84 um
VGND, VPWR straps                       lower edges of the first pair at          not read for run 18
                                        y = 48.0 and 54.5 um, pitch 49.9 um
======================================  ========================================  =========================================

3 Clocks and resets
===================

3.1 Clocks
----------

The block has two clocks, which are asynchronous to each other. Each
signal that crosses between them passes the request and acknowledge
handshake of the Sika-TG specification (section 8), so the chip needs no
phase relation between clk and pclk. The clocks are listed in the
following table with the mean clock arrival at the top's registers,
measured from the clock pin, as signed off in runs 14 and 22. These arrivals are estimates
(section 9).

=====  =====================  ======  ===================================  =======================
Clock  Period, func           Shift   Mean arrival ss / tt / ff (run 14)   Run 22, ss / tt / ff
=====  =====================  ======  ===================================  =======================
clk    12.0 ns (83.3 MHz)     50 ns   5.00 / 2.75 / 1.82 ns                4.69 / 2.60 / 1.72 ns
pclk   20.0 ns (50 MHz)       50 ns   1.45 / 0.80 / 0.54 ns                1.46 / 0.80 / 0.54 ns
=====  =====================  ======  ===================================  =======================

In run 40 the mean arrival of clk at the top's registers was 4.80 ns at
ss and 1.77 ns at ff, and at the partitions' registers 4.83 to 4.90 ns and
1.81 to 1.83 ns (``make flat-timing``); tt and pclk were not read for it. The port budgets of section 4 count from these arrivals, not from the clock
pins. In run 22 the registers on port paths lay within 0.19 ns (clk) and
0.09 ns (pclk) of the mean at ss. The top's tree is matched to the
partitions' mean insertion delay, which the flow writes beside their
timing views.

The partitions' timing views are written with a rising and falling
transition at their clock pin of 0.22, 0.13 and 0.09 ns at ss, tt and ff
(VIEW_CLOCK_TRANSITION), the transition that the top's trunk gave there
in flat run 38. The mean insertion delay beside each view is taken at the
same transition. When the trunk delivers another transition, the
partition's registers move by the change in that delay, which the top's
delay line does not follow. ``make view-clock``, a step of ``make
signoff``, reads the rising transition at u_channel_0/clk to
u_channel_3/clk from the top's final layout with extracted parasitics,
one corner per session, and fails when one of them differs from the
views' transition by more than the tolerance. Only the rising transition
is judged, because the views' arcs and the mean insertion delay are taken
from the rising clock edge.

The tolerance is the change in transition that moves the partition's
mean insertion delay by 10 ps. The delay was measured on the partition's
final layout of run 40 at the views' transition and 0.05 ns either side
(``tests/clock/view_clock_run.py --slopes``, with the abstract stage's
own setup), and the steeper of the two halves gives the slope. The
tolerance is 10 ps divided by that slope, rounded down to whole
picoseconds (VIEW_CLOCK_TOLERANCE). The measurement and the tolerance at
each corner are given in the following table.

======  ==========  =====================================  ============  =========
Corner  Transition  Mean insertion at -0.05, 0, +0.05 ns   Slope, ps/ps  Tolerance
======  ==========  =====================================  ============  =========
ss      0.22 ns     2.2350, 2.2575, 2.2783 ns              0.449         22 ps
tt      0.13 ns     1.2364, 1.2537, 1.2692 ns              0.346         28 ps
ff      0.09 ns     0.8168, 0.8303, 0.8405 ns              0.270         37 ps
======  ==========  =====================================  ============  =========

The delays at the views' transition are those written beside the views of
run 40. On the top of run 40 every pin met its tolerance. The rising
transitions read by ``make view-clock`` on that build are given in the
following table, with the largest difference from the views' transition.

======  ===========  ===========  ===========  ===========  ==================
Corner  u_channel_0  u_channel_1  u_channel_2  u_channel_3  Largest difference
======  ===========  ===========  ===========  ===========  ==================
ss      0.2141 ns    0.2146 ns    0.2165 ns    0.2149 ns    -5.9 ps
tt      0.1322 ns    0.1329 ns    0.1341 ns    0.1326 ns    +4.1 ps
ff      0.0934 ns    0.0939 ns    0.0948 ns    0.0936 ns    +4.8 ps
======  ===========  ===========  ===========  ===========  ==================

The falling transition at the same pins was 0.155 to 0.157 ns at ss,
0.089 to 0.090 ns at tt and 0.063 to 0.064 ns at ff, below the views'
value, and is not judged.

3.2 Resets
----------

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Each is
asserted asynchronously and released through a two-flop synchronizer on
its own clock, so a domain leaves reset at the second rising edge of its
clock with its reset pin high. The partitions leave reset one clk edge
after the top. The effect of each reset alone is given in the following
table (Sika-TG specification, section 3.2).

==============  ===========================================================
Reset           Effect
==============  ===========================================================
rst_n alone     The vector queue, issue logic, accumulator, profile state,
                status bits, control registers and reorder buffers are
                cleared, and the counters restart. The time sets, the
                period table and the profile SRAMs keep their contents.
                vec_ready is low. APB accesses to clk-domain registers end
                with PSLVERR and no effect. The pclk domain runs on.
presetn alone   The APB slave and its side of the handshake are cleared,
                and an access in progress is abandoned without effect on
                either side. apb_pready is low until the domain leaves
                reset. The clk domain runs on, vectors and edges included.
==============  ===========================================================

The time sets, the period table and the profile SRAMs have no reset and
must be written after power-up. The first accesses after each reset ends
behave as shown in the following table, which follows the RTL of the
vector queue, the APB slave and the handshake (see also Sika-TG
interface, section 6).

==============  =======================  ==================================================
Reset ended     Interface                First access
==============  =======================  ==================================================
rst_n           vector                   vec_ready rises after the first clk edge out of
                                         reset. A vector offered in the clock in which the
                                         reset ends is accepted at the next edge, the first
                                         with vec_ready high.
rst_n           APB, clk-domain address  The pclk side sees the clk domain's reset state
                                         through a two-flop synchronizer. While
                                         APB_STATUS[0] reads 1, an access ends with
                                         PSLVERR and no effect. Once it reads 0, an access
                                         is held in wait states until the clk side is
                                         ready, about eight clk periods after its reset
                                         ends plus two pclk periods, and then completes.
presetn         APB, clk-domain address  The access is held in wait states for up to two
                                         pclk periods while the clk side's ready level passes
                                         the synchronizer, and then completes.
either          APB_STATUS               Answered without wait states once the slave has
                                         left reset, two pclk edges after presetn rises. An
                                         access that starts earlier is held with wait states
                                         until then.
==============  =======================  ==================================================

In ``scan_mode`` the synchronizers and the partitions' reset stage are
bypassed, and ``rst_n`` and ``presetn`` act directly.

4 Port budgets
==============

The budgets are those of the Sika-TG specification (section 13.1) as the
functional and shift-mode constraints set them. Every input, the clocks
and resets included, is taken as driven by ``sky130_fd_sc_hd__buf_4``, and
each output is loaded with 10 fF. The budgets' minimum delays are 0 ns,
and the whole block is held to a 0.5 ns maximum transition. Clock
uncertainty is 0.36 ns for setup and 0.05 ns for hold, with 5% early and
late derates on cells and nets. The functional budgets are given in the
following table.

========================================================  =====  ===========  ============
Ports                                                     Clock  Input delay  Output delay
========================================================  =====  ===========  ============
vec_valid, vec_data                                       clk    5.4 ns       -
vec_ready                                                 clk    -            5.4 ns
edge_fire, edge_fine, edge_type                           clk    -            4.2 ns
fail_in                                                   clk    6.6 ns       -
fail_out                                                  clk    -            4.8 ns
apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata  pclk   9.0 ns       -
apb_prdata, apb_pready, apb_pslverr                       pclk   -            9.0 ns
========================================================  =====  ===========  ============

The constraints add to each delay the bound of section 4.1 for the
distance of the reference register from the mean clock arrival.

The remaining ports carry no clocked budget in the functional mode. Their
constraints are given in the following table.

===================  ========================================================
Ports                Functional mode
===================  ========================================================
rst_n                maximum delay 12.0 ns, clock latency ignored, no hold
                     check
presetn              maximum delay 20.0 ns, clock latency ignored, no hold
                     check
scan_en, scan_mode   held at 0
scan_in              held at 0
scan_out             maximum delay 12.0 ns
===================  ========================================================

In the shift mode both clocks run at 50 ns, ``scan_en``, ``scan_mode``,
``rst_n`` and ``presetn`` are held at 1, and the budgets of the following
table apply.

========================================================  =====  ===========  =====================
Ports                                                     Clock  Input delay  Output delay
========================================================  =====  ===========  =====================
scan_in[18:0], scan_out[18:0]                             clk    20 ns        20 ns
scan_in[19], scan_out[19]                                 pclk   20 ns        20 ns
vec_valid, vec_data, fail_in                              clk    20 ns        -
apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata  pclk   20 ns        -
edge_fire, edge_fine, edge_type                           clk    -            4.2 ns
vec_ready, fail_out                                       -      -            maximum delay 50 ns
apb_prdata, apb_pready, apb_pslverr                       -      -            maximum delay 50 ns
========================================================  =====  ===========  =====================

4.1 Port delay references
-------------------------

The port delays of the top count from the clock pin of a fixed reference
register for each clock and corner, which the functional and shift-mode
constraints name in one table. A session that holds one corner takes that
corner's register, a session that holds several (the flow's, with ss and
ff) takes the slow corner's, and before the clock tree is built the delays
count from the clock edge. Every session type therefore counts from the
same register at a given corner: the flow, the plain hand-off SDCs, flat
timing (``make flat-timing``) and ``signoff``.

The reference stands for the mean clock arrival at the top's registers as
``signoff`` defines it. That mean is taken over every register clock pin
of the top, spares included and macros left out, as the midpoint of the
early and late arrival of its active edge, with the partitions read as
their timing views and the final layout's extracted parasitics. Each build
of the tree leaves the reference some way from that mean, so every port
delay carries a bound: the bound before the mean is added on the side that
an early reference shortens (input maximum, output minimum), and the bound
after it on the other side (input minimum, output maximum). A delay then
covers the budget of section 4 against the mean wherever the reference
lies within its bounds. The bounds are given in the following table.

=====  ============  ===========  =====================================
Clock  Before mean   After mean   Reason
=====  ============  ===========  =====================================
clk    0.06 ns       0.06 ns      the partitions' edge outputs take
                                  their budget from the same reference
pclk   0.30 ns       0.05 ns      pclk's registers leave a gap at the
                                  mean (0.06 to 0.25 ns before it)
=====  ============  ===========  =====================================

The references are derived from a built top by
``flow/scripts/port_reference.py``. For each mode and corner it reads the
top's final database with the partition views, and both levels' netlists
flat, each with its extracted parasitics, and lists the two means and the
registers nearest the view mean. Spares are left out, because a change on
the layout can take one. The script then judges the table of each SDC and
stops with a non-zero exit code when a named register is missing from a
session, lies outside its clock's bounds, or arrives more than 5 ps apart
in the view and flat sessions. It must be run again whenever the clock
tree is rebuilt.

The means of run 120 (release 1.4.1's top, commit 8d56ab2), which equal
run 118's to 0.1 ps, are given in the following table. The functional and
shift modes give the same figures.

=====  ============  ===========  ============  ==========
Clock  Corner        Mean, view   Mean, flat    Registers
=====  ============  ===========  ============  ==========
clk    ss_100C_1v60  5.2267 ns    5.1434 ns     2472
clk    tt_025C_1v80  2.9082 ns    2.8760 ns     2472
clk    ff_n40C_1v95  1.9396 ns    1.9067 ns     2472
pclk   ss_100C_1v60  1.8369 ns    1.8369 ns     125
pclk   tt_025C_1v80  1.0195 ns    1.0195 ns     125
pclk   ff_n40C_1v95  0.6830 ns    0.6830 ns     125
=====  ============  ===========  ============  ==========

The register count is that of the view. The flat mean of clk also covers
the partitions' registers (17,112 pins).

The references and their offsets from the view mean on run 120 are given
in the following table. Each register's arrival is the same in the view
and flat sessions within 0.1 ps.

=====  ============  ===================================  =========  =========
Clock  Corner        Reference register clock pin         Arrival    Offset
=====  ============  ===================================  =========  =========
clk    ss_100C_1v60  u_dist_1/cyc_period[8]_reg/CLK       5.2477 ns  +21.0 ps
clk    tt_025C_1v80  u_dist_1/cyc_period[8]_reg/CLK       2.9056 ns  -2.6 ps
clk    ff_n40C_1v95  u_dist_1/cyc_period[8]_reg/CLK       1.9323 ns  -7.3 ps
pclk   ss_100C_1v60  apb_prdata[22]_reg/CLK               1.6462 ns  -190.7 ps
pclk   tt_025C_1v80  u_cdc.landed_seen_reg/CLK            0.8935 ns  -126.1 ps
pclk   ff_n40C_1v95  u_cdc.u_sync_clk_alive.meta_reg/CLK  0.6116 ns  -71.3 ps
=====  ============  ===================================  =========  =========

No pclk register lies near the mean: the nearest at ss, apb_prdata[10]_reg,
lies 189.3 ps before it. The clk reference was chosen on run 116, the
same top's placement and tree built from commit 67cd43f, where it lay
+19.6, -2.6 and -7.0 ps from the mean. On that tree release 1.4's
reference, u_dist_0/cfg_addr[0]_reg, lay 0.240 ns before the mean at ss:
a top rebuilt on a changed partition can move its reference out of its
bounds.

5 Power
=======

5.1 Supply pins
---------------

The block is fed only at the die edge, where the chip grid joins it
(Sika-TG specification, section 12). The met5 straps run east to west
across the whole die in VGND and VPWR pairs, and each strap carries a pin
at both of its ends. The grid is described in the following table.

=========  ===========  =====================  =============================
Layer      Direction    Width and spacing      Pitch
=========  ===========  =====================  =============================
met5       horizontal   4.8 um, 1.7 um         about 50 um (49.9 um, run 14)
met4       vertical     1.6 um, 1.7 um         about 55.2 um (55.33 um,
                                               run 14)
met1       horizontal   0.48 um rails          row pitch
=========  ===========  =====================  =============================

The met5 pitch is stretched so that one pair lies over each SRAM read band.
The met5 straps drop onto the partitions' met4 straps and onto the SRAMs'
met4 supply ring. The IR-drop figures of section 5.2 take each met5 pin
as an ideal source on both edges, so the drop in the chip grid up to these
pins is not part of them.

5.2 IR drop and power
---------------------

The static IR-drop limit of 3% per rail is shared as 1.0% inside a
partition and 2.0% at the top, and each SRAM counts 4 mW (Sika-TG
specification, section 12). The measured drop is given in the following
table.

==============  =====  =========================================  =====================
Share           Limit  First pass                                 Frozen die
==============  =====  =========================================  =====================
Partition       1.0%   VPWR 0.012%, VGND 0.014% (run 9)           VPWR 0.011%, VGND
                                                                  0.016% (run 40)
Top             2.0%   VPWR 0.056%, VGND 0.071% (run 14),         VPWR 0.089%, VGND
                       estimate                                   0.090% (runs 22, 32,
                                                                  38, 40), estimate
Both levels     3.0%   VPWR 0.069%, VGND 0.085% (runs 9 and 14,   0.100% and 0.106%
                       make ir-sum), estimate                     (run 40)
==============  =====  =========================================  =====================

The power is given in the following table for the bench's workload run at
tt_025C_1v80.

======================================  ======================================  ============
Item                                    First pass                              Frozen die
======================================  ======================================  ============
One partition                           11.52 mW (run 9)                        11.35 mW
                                                                                (run 40)
One SRAM                                4 mW, assumed                           4 mW, assumed
Block, partitions and SRAMs included    90.1 mW (run 14), estimate              90.39 mW
                                                                                (run 40)
======================================  ======================================  ============

5.3 Clock gating of release 1.4
-------------------------------

Release 1.4 gates the clock of every register group that loaded
unchanged or unread data in each cycle, as the Sika-TG specification
(section 12.1) lists them. For an integrator three things change. The
partition's and the top's power on the workload fall (Sika-TG run record
r22), and the hand-off Liberty views carry the new gates' timing arcs and
the clock-gating checks of their enables. The SRAMs' port 1 clocks run
only in the clocks of a profile read and the one after it, so an SRAM's
clk1 pin is a gated clock pin behind a ``sky130_fd_sc_hd__sdlclkp_4`` next
to the register tree, while clk0 keeps the free clock. The top's port
delays count from the fixed reference registers of section 4.1, which the
hand-off SDCs name.

Every new gate passes the clock while ``scan_en`` or ``scan_mode`` is
high, so shift and capture see the clocks of release 1.3. The gates of
earlier releases keep ``scan_en`` alone.

6 Routing layers and keep-outs
==============================

Each layer from li1 to met5 is used inside the outline, so the chip
routes no wire across the block. The layers of each level are listed in
the following table.

==========  ===============  ============  ==============================  ==================
Level       Signal routing   Clock tree    Power grid                      Pins
==========  ===============  ============  ==============================  ==================
tg_channel  met1 to met4     met3 to met4  met1 rails, met4 straps         met3 signal,
                                                                           met4 supply
sika_tg     met1 to met5     met3 to met5  met1 rails, met4 and met5       met2 and met3
                                           straps                          signal, met5
                                                                           supply
==========  ===============  ============  ==============================  ==================

The partition's LEF blocks li1 to met4 over its whole outline, so the top
crosses a partition on met5 alone. The SRAMs' LEF blocks met1 to met4.
The keep-outs inside the block are listed in the following table.

====================================  =============  ============================================
Keep-out                              Size           Purpose
====================================  =============  ============================================
Halo around each SRAM and partition   10 um          no rows, so the channels between partitions
                                                     stay free for routing
Strip west of the SRAM column         soft           keeps the global placer off the SRAMs'
                                      blockage       port-0 wiring, while buffers can still be
                                                     legalized into it
Mouth of each read band               60 um, soft    keeps logic off the east end of the read
                                      blockage       band, where the SRAM wires leave for the
                                                     column
====================================  =============  ============================================

Wires from the SRAMs' pins in a read band or on an outer edge leave
either by the west strip (at most 24 nets in each half) or by the read
band's mouth into the column, through buffers that the clock tree stage
sets on those routes (Sika-TG specification, section 11).

7 Test
======

Both levels have full scan. Each clock gate is a
``sky130_fd_sc_hd__sdlclkp`` whose test enable is ``scan_en``, or
``scan_en`` or ``scan_mode`` for the gates of section 5.3. Chains are kept
by clock domain so no lockup latch is needed, and no chain ends on a
synchronizer's first stage (Sika-TG specification, section 10). The modes
are listed in the following table.

=====  =======  =========  ===============  ==================================
Mode   scan_en  scan_mode  rst_n, presetn   Clocks
=====  =======  =========  ===============  ==================================
func   0        0          functional       clk 12.0 ns, pclk 20.0 ns
shift  1        1          held at 1        clk and pclk 50 ns (20 MHz)
=====  =======  =========  ===============  ==================================

Only these two modes are constrained. Capture with ``scan_en`` low and
``scan_mode`` high has no constraint set. The chains are listed in the
following table with their lengths from the placement stage.

==========================  ======  ==============================  ==================  ======
Chain (scan_in, scan_out)   Clock   Registers                       Flops per chain     Run
==========================  ======  ==============================  ==================  ======
[4c+3:4c]                   clk     the four chains of partition c  892, 893, 892, 893  13
[18:16]                     clk     the top's clk registers         776, 777, 777       63
[19]                        pclk    the top's pclk registers        97                  63
==========================  ======  ==============================  ==================  ======

The block holds 16,707 scan flops, and the longest chain shifts in about
45 us at 20 MHz. The partitions' chains are wired from the top's scan pins
straight to the partitions' scan ports. The top's own chains end in a
``sky130_fd_sc_hd__buf_2`` placed at the last flop.

8 Hand-off views
================

``make handoff`` writes the views of both levels into build/handoff/. In
run 45's clean clone it wrote 44 files (284 MB), and its checks found the
partition's 78,410 standard cells under the four instances of the top's
merged GDS and each level's views in agreement with its final layout. The
views and the corner of each are listed in the following table.

========  ====================  ============================  ========================================
View      Levels                Corner                        Source
========  ====================  ============================  ========================================
GDS       sika_tg, merged       -                             final layout of the top, merged with the
                                                              partition's GDS, the SRAMs' GDS and the
                                                              standard cells' layout
LEF       sika_tg, tg_channel   -                             final layout of each level, each layer
                                                              it uses blocked over the whole outline
Liberty   sika_tg, tg_channel   ss_100C_1v60, tt_025C_1v80,   one session for each corner, from the
                                ff_n40C_1v95                  final layout, that corner's SPEF and the
                                                              functional constraints
Netlist   sika_tg, tg_channel   -                             final netlist, without fill and tap cells
SPEF      sika_tg, tg_channel   ss_100C_1v60 (maximum RC),    OpenRCX with the kit's rules for that
                                tt_025C_1v80 (nominal RC),    extraction corner
                                ff_n40C_1v95 (minimum RC)
SDC       sika_tg, tg_channel   func and shift, each at       plain SDC, one session for each mode
                                ss_100C_1v60, tt_025C_1v80,   and corner, from the final layout and
                                ff_n40C_1v95                  the level's constraints of that mode
========  ====================  ============================  ========================================

The Liberty views of a routed level carry the clock insertion delay of its
tree with a source latency of zero. Each view is written in a session with
that corner alone loaded, because a session with several corners gives
every view the slow clock-to-output, and after a full timing update,
without which the partition's chan_busy clock-to-output read 0.07 ns short
at ss. The partition's views assume the transition that the top's trunk
gives its clock pin, 0.22, 0.13 and 0.09 ns at ss, tt and ff (measured in
flat run 38); the top's views assume an ideal edge at ``clk``.

The SDCs are plain SDC and need no library of the flow's or of the
sign-off command's. Each is written in an OpenROAD session on the final
layout with one corner loaded, which reads the level's constraints of that
mode as the final stage does (clock tree built, ahead of the parasitics)
and writes out every constraint that the timer receives, its objects by
name. Each port delay names its clock and, by ``-reference_pin``, the clock
pin of the register whose arrival lies nearest the mean over the level's
registers at that corner. That register differs by corner, so each mode
has one file for each corner (build/handoff/LEVEL/LEVEL_CORNER.MODE.sdc).
At the partition it is ``g_pin[3].u_store.g_set[0].g_present.g_type[0].word[0]_reg``
at ss and tt and ``g_pin[0].u_store.g_set[0].g_present.order[0]_reg`` at ff.
Driving cell, load, uncertainty, derates, maximum transition and case
analysis are written as the flow sets them, and every exception keeps the
comment above it in the level's constraints as its written reason.

``make handoff`` times every SDC in a plain OpenSTA session with one corner
loaded, which reads only the hand-off netlist, the hand-off SPEF of that
corner, the kit's cells and the views that the level instantiates (for the
top, the partition's hand-off Liberty view of that corner and the SRAM's
run-time view). It compares the worst setup and hold slack of the level,
and of the inputs and of the outputs of each port group (the ports that
share a name up to the first underscore, such as vec_* or cfg_*), with the
same figures of the final layout timed with the level's own constraints.
The check fails on a difference of more than 5 ps, on a figure that either
side lacks, on a query that matches nothing, on an endpoint that
``check_setup`` finds untimed, and on an SDC that holds anything but
constraint commands and object queries.

Run on run 40's build, ``make handoff`` wrote 44 files (282 MB), and every
SDC gave the final layout's figures to the 0.1 ps that the reports carry,
in both modes at all three corners (18 figures at the partition, 24 at the
top). The worst slack of each level, which both sides give alike, and the
largest difference over the figures of each mode and corner are given in
the following table. The top's figures are estimates (section 9).

==========  =====  ============  ==========  =========  ==================
Level       Mode   Corner        Setup       Hold       Largest difference
==========  =====  ============  ==========  =========  ==================
tg_channel  func   ss_100C_1v60  +0.381 ns   +0.409 ns  0.0 ps
tg_channel  func   tt_025C_1v80  +1.966 ns   +0.183 ns  0.0 ps
tg_channel  func   ff_n40C_1v95  +2.183 ns   +0.083 ns  0.0 ps
tg_channel  shift  ss_100C_1v60  +20.662 ns  +0.409 ns  0.0 ps
tg_channel  shift  tt_025C_1v80  +22.702 ns  +0.183 ns  0.0 ps
tg_channel  shift  ff_n40C_1v95  +23.416 ns  +0.083 ns  0.0 ps
sika_tg     func   ss_100C_1v60  +0.018 ns   +0.346 ns  0.0 ps
sika_tg     func   tt_025C_1v80  +2.495 ns   +0.101 ns  0.0 ps
sika_tg     func   ff_n40C_1v95  +3.384 ns   +0.052 ns  0.0 ps
sika_tg     shift  ss_100C_1v60  +8.559 ns   +0.346 ns  0.0 ps
sika_tg     shift  tt_025C_1v80  +10.252 ns  +0.101 ns  0.0 ps
sika_tg     shift  ff_n40C_1v95  +10.938 ns  +0.052 ns  0.0 ps
==========  =====  ============  ==========  =========  ==================

The partition's hold slack at ff is set by the bank input cyc_pins[18].
The final stage's own summary, timed with ss and ff loaded together,
counts the partition's port delays at ff from the ss register as well, and
reads a hold slack of +0.094 ns at ff.

Beside the views, ``make handoff`` puts into build/handoff/ the reports of
the release build's flat timing run, the partition's port budgets and the
top's pin orders. These files are listed in the following table, where a
session is one mode (func or shift) at one corner (ss_100C_1v60 or
ff_n40C_1v95).

======================================  =============================================  ==============================================
File in build/handoff/                  Contents                                       Made by
======================================  =============================================  ==============================================
flat/handoff.txt                        verdict of each of the four sessions, and the  copied from the flat timing run of ``make
                                        worst budget margin of each partition port     signoff`` (build/own/signoff/flat)
                                        group by mode and instance
flat/SESSION/handoff.txt                worst paths of the whole design, boundary      copied from the same run
                                        paths of each instance, clock latency and
                                        skew, and budget margins by port group
flat/SESSION/summary.txt                the session's checks and verdict               copied from the same run
flat/SESSION/setup.txt, hold.txt        full worst setup and hold paths                copied from the same run
flat/SESSION/boundary.txt               worst boundary paths, into and out of the      copied from the same run
                                        partitions, as a table
flat/SESSION/boundary_DIR_CHECK.txt     full boundary paths, in and out, setup and     copied from the same run
                                        hold
flat/SESSION/boundary_INSTANCE.txt      full boundary paths of u_channel_0 to          copied from the same run
                                        u_channel_3
flat/SESSION/budgets.txt                every budgeted port of the four instances      copied from the same run
                                        with its measured delay and margin
tg_channel/tg_channel_budgets.txt       input or output delay of every partition       flow/scripts/handoff_budgets.py, from the
                                        port, minimum and maximum by mode, and the     partition's six plain SDCs
                                        reference register at each corner
sika_tg/pins/sika_tg_EDGE.txt           pin order of the east, south, north and west   copied from doc/pins when
                                        edges                                          flow/scripts/pin_order.py writes the same
                                                                                       files from the top's final DEF
======================================  =============================================  ==============================================

The flat reports are taken only from a run whose four sessions all
passed, which timed build/sika_tg with the top's own constraints, and
whose files are no older than either level's final netlist and its ss and
ff SPEF. A missing report, a failed session, a run of another top or an
older run stops ``make handoff`` and leaves no flat reports in the set.
The constraints that the run read are not compared with the flow's, so an
SDC changed after the run is not caught here. ``HANDOFF_FLAT`` names
another run's folder, such as build/own/flat of ``make flat-timing``.

The budgets go out as a table rather than as one more SDC, since the
plain SDCs already give a timer the same delays at each corner. The table
gives the window of each partition port that a change to the top must
keep, and fails on a delay that differs by corner, on a port without a
delay in a mode (the clock and the case-analysis ports aside) and on an
exception or any other constraint that it has no column for. Each budget
is derived in Sika-TG channel partition: port budgets, section 4.
The pin orders are the committed files, checked against the top's final
layout as ``make pin-orders`` writes them, and a difference stops the
hand-off.

On the build of run 52, ``make handoff`` wrote 106 files (286 MB): the 44
views and checks, whose plain SDCs again gave the final layout's figures
within 0.0 ps, 57 flat reports, the budget table of 177 partition ports
and the four pin orders.

Release 1.1 was handed off from the top of ECO 1 by a variant of ``make
handoff`` (``HANDOFF_VARIANT=eco1``), which wrote the same 44 files into
build/handoff-eco1/. The top's views came from build/sika_tg-eco1, and its
plain SDCs and timing checks read eco/sika_tg-eco1.func.sdc or
eco/sika_tg-eco1.shift.sdc after the top's constraints of that mode, so
every plain SDC carried the bound on the new synchronizer's first stage
(``spare_10_pclk_dfrtp_1/D``). The partition's views came from
build/tg_channel and were identical to those of ``make handoff``. The
checks were those of the base. On the build of run 50 the variant wrote
44 files (285 MB), the merged GDS held the partition's 78,410 standard
cells under all four instances, the top's LEF was identical to that of
release 1.0.1, and every SDC gave the ECO layout's figures within 0.0 ps.
The top's worst slack of each mode and corner is given in the following
table.

=====  ============  ==========  =========  ==================
Mode   Corner        Setup       Hold       Largest difference
=====  ============  ==========  =========  ==================
func   ss_100C_1v60  +0.030 ns   +0.352 ns  0.0 ps
func   tt_025C_1v80  +2.350 ns   +0.136 ns  0.0 ps
func   ff_n40C_1v95  +3.288 ns   +0.063 ns  0.0 ps
shift  ss_100C_1v60  +6.352 ns   +0.379 ns  0.0 ps
shift  tt_025C_1v80  +9.285 ns   +0.136 ns  0.0 ps
shift  ff_n40C_1v95  +10.393 ns  +0.063 ns  0.0 ps
=====  ============  ==========  =========  ==================

A functional plain SDC written without the ECO additions fails the check
at ss by 1509.2 ps of setup, on the crossing into
``spare_10_pclk_dfrtp_1``. In shift mode that crossing sets none of the
compared figures, so the check cannot tell whether the additions were
read there. Their presence in the plain shift SDCs was confirmed only by
reading the files.

The variant has left the flow, because the base RTL now carries the
change of release 1.1.

Release 1.3 hands off the changed top of ECO 2 (section 10.6). ``make
handoff`` takes the top's views from build/sika_tg-eco2 and the flat
reports from the changed top's own flat timing run of ``make signoff``
(build/own/signoff/flat_eco2, whose summary names that build in its
title), and compares the committed pin orders with the changed top's
final DEF without their first line, which names the DEF of release 1.2
that they were written from. The partition's views come from
build/tg_channel as before, and ECO 2 adds no SDC. On the build of run
99, ``make handoff`` wrote 106 files (297 MB), the merged GDS held the
partition's layout under all four instances, the views of both levels
agreed with their final DEFs, and every plain SDC gave the final
layout's figures within 0.0 ps. The top's worst slack of each mode and
corner is given in the following table; the figures are estimates
(section 9).

=====  ============  ==========  =========  ==================
Mode   Corner        Setup       Hold       Largest difference
=====  ============  ==========  =========  ==================
func   ss_100C_1v60  +0.671 ns   +0.324 ns  0.0 ps
func   tt_025C_1v80  +2.852 ns   +0.154 ns  0.0 ps
func   ff_n40C_1v95  +3.630 ns   +0.059 ns  0.0 ps
shift  ss_100C_1v60  +9.086 ns   +0.368 ns  0.0 ps
shift  tt_025C_1v80  +10.505 ns  +0.154 ns  0.0 ps
shift  ff_n40C_1v95  +11.059 ns  +0.059 ns  0.0 ps
=====  ============  ==========  =========  ==================

The setup slack in func mode at ss, +0.671 ns, is that of vec_valid into
the FIFO's clock gate u_fifo.g_gate[3].u_cg.u_cell (GATE), as in the
final stage's own timing. ``signoff`` reads +0.916 ns on the same path.
The vector inputs' delay counted from the register nearest the mean clock
arrival of the session. The final stage and the plain SDCs read the
constraints before the parasitics and found ``ram_rdata_a_even[10]_reg``
at ss, and ``signoff``, which reads the parasitics first, found
``u_dist_2/cyc_time[2]_reg``. Release 1.2's top gave the same two
figures (+0.672 and +0.916 ns). From release 1.4 every session counts
from the fixed references of section 4.1.

9 Estimates
===========

The SRAM has a typical view only (TT, 1.8 V, 25 C), which the flow and
sign-off use at every corner with a 10% early and late derate on its
cells. Its address and write-mask pins are held to the block's 0.5 ns
transition instead of the view's 0.04 ns. The following figures therefore
rest on that view and are estimates:

- the slack of the top level and of flat timing across both levels
- the mean clock arrivals and register spreads of section 3.1
- the Liberty views of ``sika_tg`` at all three corners
- the block's power and the top's IR drop, in which each SRAM counts 4 mW

The partition contains no SRAM, so its timing, power and IR-drop figures
are not estimates.

10 Changes on the released layout
=================================

A change to the top after a release is made on the released layout by
``make eco ECO=NAME``, where NAME names the change (for example
sika_tg-eco2). The stage reads the released top's final database and
parasitics (build/sika_tg/7_final, set by ``ECO_START``) as its start, and
never writes or rebuilds them, because their stamps follow rtl/ and go
stale as soon as the base moves on. The partitions, the SRAMs, the pins
and the outline are not changed, and no released cell is moved, removed
or resized. ``make eco`` with no ECO given stops with a message.

10.1 Inputs
-----------

The files of a change are listed in the following table. Only the patch
and the design description are required.

==================================  ==========================================
File                                Content
==================================  ==========================================
eco/NAME.patch                      the change to rtl/, tb/, model/, doc/ and
                                    tests/cases/, applied by ``make
                                    eco-source ECO=NAME`` to a copy in
                                    build/NAME/src with no fuzz and no offset
eco/NAME.json                       design description of the copy, whose RTL
                                    and bench files must lie in
                                    build/NAME/src
eco/NAME.MODE.sdc                   SDC read after the top's own in mode MODE
                                    (func or shift)
eco/NAME.spares                     spare flops named by the change's SDC or
                                    sign-off crossings, one spare and the new
                                    register that it must hold on each line
eco/NAME.mk                         the change's own settings of the stage,
                                    such as ECO_METAL_ONLY
==================================  ==========================================

A new synchronizer's first stage on a spare flop does not match the base
pattern ``*.meta_reg``, so the SDC of each mode must bound it by instance
name, and the stage stops if either file is missing or does not name it.
The spares file lets a change of the base or of the mapping move a named
register only with a failure. New cells and nets are named with the last
word of NAME (eco2 for sika_tg-eco2), and the stage stops if the released
top already uses that prefix.

10.2 Mapping onto spare cells
-----------------------------

The patched copy is synthesized with the top's settings and flattened.
Both netlists are simulated from the same register and port values, and
each register, clock gate or macro input whose function differs is a sink,
as is every input of a new register and every input whose cone reads one.
A read decode seldom meets random values, so the last rule is needed: the
read path of release 1.3 differed in none of 4096 words. A change that reaches a macro input
or an output port is refused. Each sink's cone is cut at nets that the
released top already computes, in the same or the inverse function, and
only the residual logic is mapped. Among the candidates for a cut, nets
driven by a buffer or inverter of size 2 or more come first, then the
net whose nearest pin lies closest to the logic, because a tap adds its
leg to the released driver.

ABC maps the residual logic onto the level's spare gates (``SPARE_GATES``),
whose forms are taken from the kit's Liberty functions. Each gate serves
in its own function and, with one input on its group's tie cell, in each
reduced form that still reads its other inputs. Cells with no single
output, such as diodes and flops, take no part. Gates are assigned to
spares by least total wire, and each new register to the nearest free
spare flop of its master and clock. The spares are then rewired and the
touched nets routed incrementally, with the layers of the released top.

10.3 Repeaters and diodes
-------------------------

Spare cells of the smallest drive reach the 0.5 ns slew limit at 16 to
37 fF at ss, about 60 to 180 um of the top's wire, while the groups stand
200 um apart. A change that spans several groups can therefore need cells
beyond the spares. The options of the stage are given in the following
table.

=================  ======================  ===================================
Setting            Default                 Use
=================  ======================  ===================================
ECO_REPEATERS      1                       a buffer in a free site beside the
                                           driver of each touched net that
                                           misses ECO_SLEW_TARGET on the
                                           placement estimate
ECO_BUFFERS        buf_4 buf_8             the repeater, and the next size
                                           for one that still misses
ECO_SLEW_TARGET    0.4 ns                  the estimate's bound, which read
                                           0.1 to 0.2 ns low against
                                           extraction
ECO_DIODES         1                       antenna diodes in free sites, else
                                           jumpers alone
=================  ======================  ===================================

A repeater on a released net takes only the net's spare loads, so that
the released loads keep their wires.

A metal-only change sets ``ECO_METAL_ONLY=1`` with ``ECO_REPEATERS=0``
and ``ECO_DIODES=0`` in eco/NAME.mk. The stage then adds no cell and
keeps the fill. Each touched net over ECO_SLEW_TARGET on its global route
is split at a free spare driver (``ECO_SPARE_DRIVERS``, buf_8 and buf_2),
in up to ``ECO_SPARE_ROUNDS`` rounds, new nets first. A new net keeps its
driver on a short leg to the spare nearest to it. On a released net the
spare takes the new loads, either beside the released pin nearest to a
free spare, or beside the new loads, where it also takes each released
load nearer to it than to the driver, whichever leaves the released
driver the shorter net. After a round of jumpers, each gate pin still
over the antenna rules takes the nearest free spare diode off its group's
tie net. A net that still misses its slew or load limit on the extracted
layout stops the stage, with its driver, length and slew in
eco_stopped.txt.

10.4 Outputs
------------

The stage writes into build/NAME the final database, DEF, netlist, SPEF at
ss, ff and tt, and GDS of the changed top. Its reports are listed in the
following table.

==============================  ==================================================
Report                          Content
==============================  ==================================================
mapping.txt                     each spare used, its tied form, its distance from
                                the logic it joins and its function, and each
                                sink's cut
eco_slack.txt                   setup and hold of each changed pin and new
                                register input, before and after
eco_summary.txt                 worst setup and hold, nets touched and rerouted,
                                routing markers, antenna nets, slew and load
                                misses, cells added
eco_added.txt, eco_nets.txt     new cells with their places, and the nets whose
                                wires changed
eco_region.png                  the changed region, with spares, new cells and
                                touched nets highlighted
eco_spares.txt                  every spare that the change takes, which the
                                floorplan check of the changed top reads
eco_stopped.txt                 each net that stopped the stage, with its
                                driver, length and slew
==============================  ==================================================

A run that fails on slew, load or antenna rules leaves its layout as
7_final.failed.odb with the reports. The stage does not sign the change
off. Flat timing and four-state take a change's build folder, SDC and
design description (``FLAT_TOP``, ``FLAT_ADDED_SDC``, ``FOURSTATE_DESIGN``,
``FOURSTATE_NETLIST``). ``make signoff`` builds and judges release 1.3's
change after the base (section 10.6), and ``make check`` runs its patched
copy's bench, mutants and coverage.

10.5 Release 1.1
----------------

Release 1.1 changed the outcome of an APB write at a clk-domain reset
(Sika-TG specification, section 8.1) on the released top of 1.0.1 with
this stage, then ``make eco1`` (Sika-TG run record r14). Six register
inputs changed and seven registers were new, and the 33 residual cells of
their cones took 46 spare gates and 7 spare flops in 14 of the 38 groups.
The spares alone left 210 pins over the slew limit and 11 antenna nets
(run 46), so 67 buffers and 60 diodes were added in free sites and the
change was not metal-only. The variant sika_tg-eco1 gave SIGNOFF PASS
(31 checks, run 50; setup +0.030 ns, hold +0.063 ns, estimates), and run
52 repeated it byte for byte from a clean checkout. The change has since
been taken into the base RTL.

10.6 Release 1.3
----------------

Release 1.3 adds STATUS[6] RANGE_LOW (Sika-TG specification, section
7.1) to the released top of 1.2 as ECO 2, ``make eco ECO=sika_tg-eco2``,
in the metal layers alone (Sika-TG run record r21). The patch
eco/sika_tg-eco2.patch changes the RTL of u_period and u_regs, the
specification, the interface's STATUS table, the model, the bench and
its cases. The change's cells and nets are listed in the following
table.

=====================  ==========================================================
Item                   Content
=====================  ==========================================================
Register               spare_61_clk_dfrtp_1 (u_regs.status_range_low_reg), on
                       clknet_leaf_5_clk_regs, reset by the clk domain's reset
                       net net13921
Gates                  7 spare gates in groups 58, 60, 61, 64 and 67 (nor2_1,
                       nand2_1, or2_1, two a21o_1, two mux2_1)
Drivers                5 buf_2 and 2 buf_8 of groups 26, 58, 60, 66 and 67
Diodes                 spare_51_14_diode_2 and spare_60_11_diode_2
Nets                   8 nets of the gates and register, 7 of the drivers, 9
                       released nets that gain a spare's pin, 9 tie nets; 47
                       nets with changed wires by the stage's count, 49
                       rerouted by ``signoff``'s frozen check (bound 66)
Cells                  none added, removed, moved or resized; fill unchanged
=====================  ==========================================================

The hand-off top (build/handoff/sika_tg) is the changed top. Its pins,
outline, pin orders, clock tree and partition views are release 1.2's.
An integrator who holds release 1.2's views must take the new netlist,
SPEF and timing views of the top and the GDS's metal and via layers,
and repeat top-level timing, LVS and DRC. Nothing else changes: no port,
latency or other register bit, and the partitions and SRAMs are the
same cells.

11 Open items
=============

Release 1.4, the new base with clock gating (section 5.3), the fixed
port-delay references (section 4.1) and a cycle's data kept apart from a
counter load, is the shipped release (tag v1.4). Its clean builds (runs
111 and 112) give SIGNOFF PASS for the partition and, with the figures
recorded from the same layout, for the top, and flat timing across both
levels passes with a boundary skew of 0.448 ns against 0.5 ns and every
partition budget side met, the least margin +0.066 ns (Sika-TG run
record r24). The top's cell area is 5.6% above release 1.2's, against
the release's target of 2%. Its hand-off set is written by ``make
handoff`` on its build (section 8).

The sign-off pending list is empty. Release 1.3 (section 10.6, tag
v1.3) was built by ``make signoff`` from release 1.2's base, which the
same run rebuilds byte for byte, and the change takes only release 1.2's
spare cells. The runs, verdicts and figures of the release builds (runs
99 and 100) are in Sika-TG run record r21, section 6, and in the release
history. Flat timing across both levels of the changed top (runs 99 and
100) passes with a boundary skew of 0.442 ns against 0.5 ns, 0.058 ns
short of the limit.

Release 1.1 (section 10.5) added 67 buffers and 60 diodes in free sites,
so it was not a metal-only change. Release 1.3 added none.
