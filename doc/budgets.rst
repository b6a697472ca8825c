==========================================
Sika-TG channel partition: port budgets
==========================================

1 Design
========

The channel partition ``tg_channel`` is hardened once and placed four
times in ``sika_tg`` (``u_channel_0`` to ``u_channel_3``, channel 0 at the
south). The instances share one orientation, stack along the east edge
with plain channels between them, and each faces its own distribution
bank across the column between the SRAMs and the partitions (Sika-TG
specification, section 11). The partition is signed off alone against one
set of port budgets, which must therefore hold in all four placements.

The budgets are set in the partition's constraints for the functional and
shift modes (``flow/tg_channel.func.sdc`` and ``flow/tg_channel.shift.sdc``),
which are their only source. This document derives each of them from the
top's floorplan and clocking, and gives the margin that flat timing across
both levels measures in each placement.

2 Reference and conditions
==========================

Both levels count their port budgets from the mean clock arrival at their
own registers (Sika-TG specification, section 13.2). The partition's
constraints place every delay against the register nearest that mean
(``at_mean_arrival``), so neither the partition's clock pin nor the ideal
clock edge is the reference. An input delay is the latest or earliest
arrival at the pin after that reference. An output delay is the time that
the top needs the data before the next reference edge (maximum) or keeps
needing it after the same edge (minimum). The top's tree is matched to the
partition's insertion delay, so the latency from the top's clock pin to a
partition's clock pin does not enter a budget.

The conditions that every budget shares are listed in the following table.

=====================  ==============================================
Condition              Value
=====================  ==============================================
Clock                  clk, 12.0 ns (func), 50.0 ns (shift)
Uncertainty            0.36 ns setup, 0.05 ns hold
Derates                5% early and late, on cells and nets
Input drive            ``sky130_fd_sc_hd__buf_4``
Output load            10 fF
=====================  ==============================================

The clock latencies that the budgets rest on are given in the following
table in ns, as the flat run of section 5 measured them (run 40). A
partition's clock pin is read at its first clock cells, and a register
latency lies midway between the early and the late arrival. The view's
insertion is the mean that the abstract stage writes beside the
partition's timing view, with the transition that the top's trunk gives
the clock pin.

=========================================  ================  ================
Latency                                    ss_100C_1v60      ff_n40C_1v95
=========================================  ================  ================
Partition clock pin, early to late         2.456 to 2.791    0.932 to 1.056
Partition registers, mean per instance     4.831 to 4.902    1.808 to 1.831
Top registers, mean                        4.796             1.770
Insertion inside the partition             2.244 to 2.246    0.826
Insertion of the partition's view, mean    2.258             0.830
Spread over one partition's registers      0.339             0.110
Spread over the top's registers            0.637             0.258
Worst boundary skew (u_channel_1)          0.324             0.148
=========================================  ================  ================

The four partitions' clock pins lie within 0.07 ns of each other, and the
mean register latency of every instance within 0.035 to 0.106 ns after
the top's at ss (0.12 to 0.19 ns in run 38, whose partition views were
written with an ideal clock edge). The top's own registers spread over
0.64 ns at ss (4.55 to 5.19 ns); the worst boundary skew runs from the
bank register ``u_dist_1/cfg_addr[0]`` into ``u_channel_1``.

3 Budgets
=========

The budgets are listed by interface in the following table. A range gives
the minimum and the maximum delay.

=======================  ================================================  =====  ===============  ==============
Interface                Ports                                             Mode   Input delay      Output delay
=======================  ================================================  =====  ===============  ==============
Distribution bank        cyc_valid, cyc_load, cyc_time, cyc_period,        both   -0.3 to 4.0 ns   -
                         cyc_pins, cfg_valid, cfg_write, cfg_addr,
                         cfg_wdata
Reset                    rst_n                                             both   -0.3 to 8.0 ns   -
Configuration read-back  cfg_rdata                                         both   -                -0.4 to 6.0 ns
Busy                     chan_busy                                         both   -                0.0 to 8.0 ns
Edge outputs             edge_fire, edge_fine, edge_type                   both   -                0.0 to 5.5 ns
Scan                     scan_in, scan_out                                 func   -0.3 to 4.0 ns   0.0 to 9.0 ns
Scan                     scan_in, scan_out                                 shift  -0.5 to 25 ns    0 to 25 ns
=======================  ================================================  =====  ===============  ==============

4 Derivation
============

4.1 Placement and clocking
--------------------------

The features of the top's floorplan that the budgets rest on are listed in
the following table (Sika-TG specification, sections 11 and 12).

=====================  ===============================================================
Feature                Arrangement
=====================  ===============================================================
Partitions             four in R0 along the east edge, 20 um channels between them
Distribution banks     in the column of about 200 um between the SRAMs and the
                       partitions, each beside its partition's west pins
Central band           at mid-height between channels 1 and 2, holding the reset
                       synchronizer, the status and idle logic and the APB slave
Edge outputs           straight east across the 40 um margin, through one top
                       output buffer each
Scan ports             wired from the top's west pins along the central band
                       straight to the partitions' west pins
Clock tree             from the west pin at mid-height to the central band, then
                       balanced branches to the partitions' clock pins, matched to
                       their insertion delay
=====================  ===============================================================

4.2 Distribution bank inputs
----------------------------

Each bank input is a register output that crosses the column to the
partition's west pin. The maximum of 4.0 ns covers the bank flip-flop's
clock-to-output, the wire and the 0.5 ns by which a bank register may take
the clock after the partition's registers (Sika-TG specification, section
12). The development flat run measures 1.6 to 2.5 ns on these inputs of
``u_channel_0`` to ``u_channel_2``, clock offset included. The rest is
held for repair buffers. The budget leaves 12.0 - 4.0 - 0.36 = 7.64 ns for the
partition's first stage.

The minimum of -0.3 ns lets a bank register take the clock up to 0.5 ns
(the flat skew limit, Sika-TG specification, section 12) before the
partition's registers: its clock-to-output at ff is about 0.2 ns
(0.199 ns for ``u_dist_1/cyc_time[10]_reg`` in the development flat run),
so its data may change 0.3 ns before the partition's reference edge. The
partition holds its inputs against that with its own hold repair. An
earlier minimum of 0.2 ns held only while the bank registers took the
clock no earlier than the partition's registers, and every placement
missed it by up to 0.34 ns at ff (section 6). The shift mode keeps both
figures, because the bank registers drive the same wires while the chains
shift.

4.3 Reset
---------

``rst_n`` is driven by no bank. It leaves the top's reset synchronizer
in the central band through the scan-mode bypass and the reset buffer
tree that reaches all four partitions, up to half the stack away. Inside,
it enters the partition's own reset stage, and its worst path ends on the
recovery check of ``u_reset_sync.stage[0]_reg``.
The maximum of 8.0 ns covers the reset tree's 6.5 ns measured to
``u_channel_0`` on the frozen die (run 18), and leaves the partition
12.0 - 8.0 - 0.36 = 3.64 ns for its own stage. The minimum is the bank's.
The shift mode holds the reset at 1.

4.4 Configuration read-back
---------------------------

``cfg_rdata`` is registered in the partition and taken by the read-back
register of the bank beside it. The maximum of 6.0 ns leaves the partition
12.0 - 6.0 - 0.36 = 5.64 ns from its register to the pin, where the path is
only the register and its output buffer. The top keeps 6.0 ns for a wire
across the column and the capture register's setup time. The minimum of
-0.4 ns makes the partition hold ``cfg_rdata`` for 0.4 ns after the
reference edge. The banks' read-back registers belong to the top's own
tree, whose registers spread over 0.87 ns at ss, and in run 32 they took
the clock up to 0.28 ns after the mean arrival; with the 0.05 ns hold
uncertainty the top needed up to 0.229 ns more than the earlier minimum
of 0.0 ns (section 5.1).

4.5 Busy
--------

``chan_busy`` is registered in the partition like the read-back data,
but its load is the STATUS.IDLE logic in the central band, so the signal
of the south and north partitions travels from the ends of the stack to
its middle before several levels of logic. The maximum of 8.0 ns covers
the 7.35 ns that the top took from ``u_channel_0`` on the frozen die
(run 18), and leaves the partition 12.0 - 8.0 - 0.36 = 3.64 ns from its
register to the pin.

4.6 Edge outputs
----------------

The maximum of 5.5 ns is the top's own edge budget of 4.2 ns plus 1.3 ns
for the top's output buffer and the 40 um east margin (Sika-TG
specification, section 13.2). The minimum of 0.0 ns is the top's minimum.
In the shift mode the top keeps the functional delays on the edge
outputs.

4.7 Scan
--------

In the functional mode the chains carry no data, and their ports stay
timed so that no endpoint of the partition is left untimed: the inputs at
the bank's budgets, since the top holds ``scan_in`` at 0. The top bounds
``scan_out`` by a 12.0 ns maximum delay from its clock pin, which includes
the partition's clock latency of up to 2.4 ns at ss; the maximum of 9.0 ns
leaves the partition 2.64 ns from its last chain register to the pin.

In the shift mode the partition's scan ports are wired straight to the
top's scan pins, whose budget is 20 ns (Sika-TG specification, section
13.1). The partition's maximum of 25 ns is that budget and up to 5 ns for
the top's wire between its pin and the partition's, which measured up to
3.5 ns on the frozen die (run 18). It leaves the partition
50.0 - 25.0 - 0.36 = 24.64 ns. The input minimum of -0.5 ns is the flat
skew limit, since the top adds no register between its pin and the
partition's.

5 Measured margins
==================

5.1 Run and method
------------------

The figures of this document come from the ``make flat-timing`` run
inside the closing ``make signoff`` of run 40, from a clone at commit
50b5c02 whose build folder began empty, with the partition and top on
the frozen outline and the budgets of section 3. Like every top-level
timing figure, they rest in part on the SRAMs' typical-only view, which
loads the top's clock tree, and are estimates.

The earlier budgets (input minimum 0.2 ns, rst_n and chan_busy maximum
4.0 and 6.0 ns, functional scan_out maximum 6.0 ns, shift scan 20 ns)
were missed on the frozen die by partition run 15 and top run 18: the
input minimum by up to 0.34 ns at ff in every placement, rst_n by up to
2.46 ns, chan_busy by up to 1.35 ns and the functional scan_out bound by
up to 2.37 ns. Run records r07 (section 7) and r08 give those runs. The
configuration read-back minimum of 0.0 ns was missed in run 32 at
``u_channel_1`` (-0.086 ns) and ``u_channel_2`` (-0.229 ns), and is
-0.4 ns from run 33 on (record r11).

The run times both modes at ss_100C_1v60 and ff_n40C_1v95, with each
level's extracted parasitics. An input's arrival is read at its first
cells inside the partition, and an output's required time at the partition
cell that drives it, because the flat timing graph has no node at a
hierarchical pin. The measured delay is counted from the mean register
latency of that instance, as in section 2. The margin is the budget less
the measured delay for a maximum, and the measured delay less the budget
for a minimum. The partition's own wire from the pin to that cell is
counted with the top's path, and the ``buf_4`` driving cell that the
partition's constraints add is not credited.

5.2 Margins by interface
------------------------

The worst margin of each budget in each placement, over both corners, is
given in the following table in ns. A negative margin is a budget that
does not hold. "Held" marks a port that case analysis holds constant, and
"none" a side on which the top sets no requirement.

=======================  ======  ======  ===========  ===========  ===========  ===========
Interface                Mode    Side    u_channel_0  u_channel_1  u_channel_2  u_channel_3
=======================  ======  ======  ===========  ===========  ===========  ===========
Distribution bank        both    max     +1.829       +2.732       +1.662       +0.563
Distribution bank        both    min     +0.314       +0.262       +0.346       +0.296
Reset                    func    max     +2.459       +3.935       +3.883       +2.813
Reset                    func    min     +1.776       +1.328       +1.330       +1.687
Configuration read-back  both    max     +3.879       +5.186       +4.854       +3.944
Configuration read-back  both    min     +0.793       +0.457       +0.447       +0.763
Busy                     both    max     +2.554       +3.160       +3.202       +2.100
Busy                     both    min     +1.516       +1.206       +1.143       +1.524
Edge outputs             func    max     +1.294       +1.278       +1.223       +1.240
Edge outputs             func    min     +0.161       +0.164       +0.184       +0.178
Edge outputs             shift   max     +0.755       +0.739       +0.684       +0.701
Scan inputs              func    both    held         held         held         held
Scan outputs             func    max     +1.318       +1.892       +1.707       +1.219
Scan outputs             func    min     none         none         none         none
Scan inputs              shift   max     +2.198       +3.072       +3.097       +2.333
Scan inputs              shift   min     +1.058       +0.770       +0.752       +1.065
Scan outputs             shift   max     +2.058       +2.631       +2.447       +1.958
Scan outputs             shift   min     +0.917       +0.705       +0.701       +0.875
=======================  ======  ======  ===========  ===========  ===========  ===========

Every budget holds in all four placements. The least margin is the edge
output minimum of ``u_channel_0`` at ff (+0.161 ns); the distribution
bank maximum of ``u_channel_3`` keeps +0.563 ns. The configuration
read-back minimum, over by up to 0.229 ns in run 32, keeps +0.447 ns.

6 Open items
============

No budget is open. Flat timing across both levels passes in both modes
at ss and ff in run 40 (setup +0.018 ns, hold +0.052 ns, boundary skew
0.324 ns).
