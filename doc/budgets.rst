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
table in ns, as the development flat run of section 5 measured them. A
partition's clock pin is read at its first clock cells, and a register
latency lies midway between the early and the late arrival.

=========================================  ================  ================
Latency                                    ss_100C_1v60      ff_n40C_1v95
=========================================  ================  ================
Partition clock pin, early to late         2.490 to 2.824    0.887 to 1.011
Partition registers, mean per instance     4.940 to 5.021    1.780 to 1.811
Top registers, mean                        5.010             1.821
Insertion inside the partition             2.319 to 2.337    0.846 to 0.849
Spread over one partition's registers      0.385             0.125
Worst boundary skew (u_channel_3)          -1.053            -0.480
=========================================  ================  ================

The mean register latency of every instance lies within 0.07 ns of the
top's, as the matched tree intends. The registers of the bank ``u_dist_3``
are the exception, because they take the clock up to 1.05 ns after those of
``u_channel_3`` at ss on the late branch of the top's tree.

3 Budgets
=========

The budgets are listed by interface in the following table. A range gives
the minimum and the maximum delay.

=======================  ================================================  =====  ==============  ==============
Interface                Ports                                             Mode   Input delay     Output delay
=======================  ================================================  =====  ==============  ==============
Distribution bank        cyc_valid, cyc_load, cyc_time, cyc_period,        both   0.2 to 4.0 ns   -
                         cyc_pins, cfg_valid, cfg_write, cfg_addr,
                         cfg_wdata
Reset                    rst_n                                             both   0.2 to 4.0 ns   -
Configuration read-back  cfg_rdata                                         both   -               0.0 to 6.0 ns
Busy                     chan_busy                                         both   -               0.0 to 6.0 ns
Edge outputs             edge_fire, edge_fine, edge_type                   both   -               0.0 to 5.5 ns
Scan                     scan_in, scan_out                                 func   0.2 to 4.0 ns   0.0 to 6.0 ns
Scan                     scan_in, scan_out                                 shift  0 to 20 ns      0 to 20 ns
=======================  ================================================  =====  ==============  ==============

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

The minimum of 0.2 ns is about the clock-to-output of a bank flip-flop at
ff (0.199 ns for ``u_dist_1/cyc_time[10]_reg`` in the development flat
run). It therefore holds only while the bank registers take the clock no
earlier than the partition's registers. The shift mode keeps both figures,
because the bank registers drive the same wires while the chains shift.

4.3 Reset
---------

``rst_n`` carries the bank budgets in the partition's constraints, but no
bank drives it. It leaves the top's reset synchronizer in the central band
through the scan-mode bypass and the reset buffer tree that reaches all
four partitions. Inside, it enters the partition's own reset stage, and its
worst path ends on the recovery check of ``u_reset_sync.stage[0]_reg``.
The shift mode holds it at 1. The derivation of section 4.2 therefore does not cover it,
and section 5 shows the budget missed.

4.4 Configuration read-back
---------------------------

``cfg_rdata`` is registered in the partition and taken by the read-back
register of the bank beside it. The maximum of 6.0 ns leaves the partition
12.0 - 6.0 - 0.36 = 5.64 ns from its register to the pin, where the path is
only the register and its output buffer. The top keeps 6.0 ns for a wire
across the column and the capture register's setup time. The minimum of 0.0 ns asks the top for no
more hold time than a register beside the pin needs.

4.5 Busy
--------

``chan_busy`` shares the read-back budget in the partition's constraints.
Its load, however, is the STATUS.IDLE logic in the central band, so the
signal of the south and north partitions travels from the ends of the
stack to its middle before several levels of logic. The 6.0 ns maximum has
to cover both, which leaves little in ``u_channel_0`` and ``u_channel_3``.

4.6 Edge outputs
----------------

The maximum of 5.5 ns is the top's own edge budget of 4.2 ns plus 1.3 ns
for the top's output buffer and the 40 um east margin (Sika-TG
specification, section 13.2). The minimum of 0.0 ns is the top's minimum.
In the shift mode the top bounds the edge outputs by a 50 ns maximum delay
and sets no minimum.

4.7 Scan
--------

In the functional mode the chains carry no data, and their ports keep the
configuration bus budgets so that no endpoint of the partition is left
untimed. The top holds ``scan_in`` at 0 and bounds ``scan_out`` by a
12.0 ns maximum delay from the clock source. That bound includes the
partition's whole clock latency, which the partition's budget does not.

In the shift mode both levels give their scan ports 20 ns, half of the
50 ns period. The partition's scan ports are wired straight to the top's
pins, so the top's wire between the two lies outside both budgets.

5 Measured margins
==================

5.1 Run and method
------------------

The figures of this document come from one development run of ``make
flat-timing`` with the budget check, on the current development databases.
These are the partition of run 13 and the top of run 14, which was built
on the first-pass partition and die. The closing run will refresh every
figure. Like every top-level timing figure, they rest in part on the
SRAMs' typical-only view, which loads the top's clock tree, and are
estimates.

A later run on the frozen die (partition run 15, top run 18, with the
top's clock trunk) misses the same groups: the input minimum of 0.2 ns
by up to 0.34 ns at ff in every placement, cyc_time and cyc_pins maximum
at u_channel_3 by up to 0.72 ns, rst_n maximum by up to 2.46 ns,
chan_busy maximum by up to 1.35 ns and the functional scan_out bound by
up to 2.37 ns. The edge outputs, cfg_rdata and the other inputs' maximum
hold in all four placements. Run record r07, section 7, gives that run.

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
Distribution bank        both    max     +1.541       +2.388       +1.931       -0.817
Distribution bank        both    min     -0.094       -0.134       -0.098       -0.078
Reset                    func    max     -1.508       -0.407       +0.256       -0.445
Reset                    func    min     +1.267       +0.977       +0.768       +0.996
Configuration read-back  both    max     +3.934       +4.852       +5.250       +3.776
Configuration read-back  both    min     +0.405       +0.068       +0.044       +0.427
Busy                     both    max     -0.332       +0.997       +1.396       +0.064
Busy                     both    min     +1.505       +1.204       +1.039       +1.498
Edge outputs             func    max     +1.276       +1.274       +1.322       +1.244
Edge outputs             func    min     +0.165       +0.160       +0.144       +0.175
Edge outputs             shift   max     +0.598       +0.596       +0.647       +0.566
Scan inputs              func    both    held         held         held         held
Scan outputs             func    max     -2.316       -1.141       -1.061       -2.410
Scan outputs             func    min     none         none         none         none
Scan inputs              shift   max     -1.420       -0.967       -1.239       -1.640
Scan inputs              shift   min     +0.085       +0.022       +0.036       +0.086
Scan outputs             shift   max     -3.437       -2.263       -2.183       -3.531
Scan outputs             shift   min     +0.944       +0.555       +0.518       +0.937
=======================  ======  ======  ===========  ===========  ===========  ===========

Maxima are worst at ss and minima at ff, except the edge outputs of
``u_channel_2`` in the functional mode, whose maximum is worst at ff. The
worst bank maximum of ``u_channel_3`` is on ``cyc_pins``, and the worst
bank minimum overall is on ``cyc_time[8]`` of ``u_channel_1``.

6 Open items
============

The budgets that the development flat run finds missed are listed in the
following table with their cause.

==============================  ===========  ==========================================================
Budget                          Worst miss   Cause
==============================  ===========  ==========================================================
Bank maximum, ``u_channel_3``   0.817 ns     The ``u_dist_3`` registers take the clock up to 1.05 ns
                                             late on the top's late branch, and the ``cyc_time`` and
                                             ``cyc_pins`` wires of that bank run through repeaters.
Bank minimum, every placement   0.134 ns     At ff the bank's clock-to-output alone is about 0.2 ns, and
                                             the early derate on the top's path takes the arrival below
                                             the minimum. The least measured delay is 0.066 ns.
Reset maximum                   1.508 ns     ``rst_n`` comes from the central band through the reset
                                             tree, not from a bank (section 4.3). The largest measured
                                             delay is 5.508 ns, in ``u_channel_0``.
Busy maximum, ``u_channel_0``   0.332 ns     The path to the idle logic in the central band
                                             (section 4.5).
Scan output maximum, func       2.410 ns     The top's bound counts from the clock source
                                             (section 4.7). No data moves in this mode.
Scan maximum, shift             3.531 ns     The top's wire between its scan pins and the partition's
                                             lies outside both 20 ns budgets (section 4.7). The shift
                                             paths themselves keep more than 8 ns of setup slack.
==============================  ===========  ==========================================================

Until these are closed, the partition's sign-off does not cover its
boundary in every placement, and flat timing across both levels remains
the check of the paths concerned. Every path across the boundary meets
setup and hold in the same run.
