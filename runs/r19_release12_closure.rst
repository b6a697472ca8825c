=======================================================================
Run record: the top's clock and long nets round the SRAMs
=======================================================================

1 Purpose
=========

Runs 63 and 64 (record r18) left the top of release 1.2 failing two
checks of ``signoff``: 16 clock pins and 3 pins of one data net over the
0.5 ns slew limit at ss, and 8 spare flip-flop clock pins over 150 ps at
tt, all round the SRAMs of the north-west corner. Runs 66 to 84 find the
causes in the clock plan (flow/scripts/clock_sika_tg.tcl) and in the ECO
stage (flow/scripts/eco.tcl), and fix them there. The machine that ran
runs 63 and 64 had been replaced, so every run here began from an empty
build folder or from one of these runs' own builds.

2 Runs
======

The runs and what each changed are listed in the following table. Slack
is ``signoff``'s where the row says so, else the flow's own: the clock
tree stage's on the placement estimate, or the ECO stage's on the
extracted layout.

===  ==========================================================  ==============================================
Run  Change                                                      Result
===  ==========================================================  ==============================================
66   split parts with repeaters (below), ECO halfway to a lone    the same databases, DEF and netlist as run 67
     load; first build on the new machine, at THREADS=8           at every stage of the top
67   make signoff in a clean clone at 20331ae                     tg_channel SIGNOFF PASS (29 checks, +0.253 /
                                                                  +0.085 ns); sika_tg SIGNOFF FAIL on clocks
                                                                  (8 spare clock pins, 261 ps at tt) and record;
                                                                  electrical passes; +0.827 / +0.051 ns
68   the same in a second clone, side by side                     every stage database, final DEF and netlist as
                                                                  run 67's; the GDS differs in its dates only
69   dummy loads no longer keep a leaf out of the far             the 4 spare flops 490 um from their leaf get
     registers' move, from run 66's placement                     buffers of their own, one of them driven from
                                                                  a split buffer across u_ram_b_odd
70   split parts cut by the side of an SRAM                       that buffer now on its own side; the split
                                                                  buffer clk_split_23 legalised above the SRAM,
                                                                  its last repeater below it
71   split buffers on a sink where the centre lies on a block,    no clock pin over any limit (clocks passes);
     repeaters along a route clear of the SRAMs (79c7ab1)         ECO left 7 slew misses, worst 0.983 ns at ss
                                                                  on a scan enable repeater in the top strip
72   make signoff in clean clones at 79c7ab1                      stopped at the top's placement once run 71
73                                                                had shown the miss
74   ECO split halfway along a route clear of the blocks beyond   misses 207, 68, 49, 7, 0 after passes 1 to 4;
     700 um, from run 71's routed top (e4fe252)                   the fourth pass stopped on one antenna net
                                                                  that three rounds of diodes left
75   clean clones at e4fe252                                      stopped at the top's clock tree once run 74
76                                                                had shown the antenna net
77   diodes, then jumpers in the ECO's antenna repair             the fourth pass stopped on the same antenna
     (702fc39), from run 71's routed top                          net: the jumper rounds inserted nothing
78   make signoff in clean clones at 702fc39                      stopped at the top's routing once run 77 had
79                                                                shown the antenna net
80   the ECO routes a net over the antenna rules again after       the fourth pass stopped on the same net after
     two rounds of diodes (67d8605), from run 71's routed top      two rounds routed again
81   clean clones at 67d8605                                      stopped in the partition's routing once run 80
82                                                                had shown the antenna net
83   the jumper repair on the global route of a net routed        the fourth pass stopped on the same net after
     again (f12443d), from run 71's routed top, THREADS=12        two rounds routed again with the jumper repair
84   a pass whose only fault is a net over the antenna rules is   passes 4 and 5 discarded on the antenna net;
     discarded (9660564), from run 71's routed top, THREADS=12    the ECO ends on pass 3's 7 slew misses,
                                                                  worst 0.86 ns at ss
===  ==========================================================  ==============================================

3 Causes
========

3.1 Clock nets
--------------

The clock plan splits a level of the tree builder's tree whose nets
spread their sinks more than 600 um in height, and put each part's
buffer at the centre of its sinks. In run 63 the level-3 net
clknet_3_7_0_clk_regs, driven from (728, 1622) um, fed a split buffer at
(244, 2724) um, about 1,600 um of wire, and its input read 0.830 ns at
ss. Run 65 (record r18) moved that buffer halfway, which moved the long
wire behind it.

Each split part now gets repeaters on the way where its route from the
level's driver is longer than CTS_SPLIT_REACH (500 um), and every part of
a level gets the same count, so every path through the level keeps one
buffer count. The route is the shortest with right angles that crosses
no SRAM, through the column east of the SRAMs or the strip west of them
where no right angle is clear, by the test that the macro routes use
(flow/scripts/macro_routes.tcl). A part whose sinks lie on both sides of
an SRAM is cut by side, and a part's buffer whose sinks' centre lies on a
block stands on the sink nearest to that centre: legalised off the SRAM,
a buffer at the centre went to either side of it (run 70).

The spare clock pins at tt had a cause of their own. The tree builder
clusters registers by distance alone, and clkbuf_leaf_11_clk_regs drove
the spare flops spare_33 and spare_41 above and below u_ram_b_odd from
(451, 2722) um, with spare_33 at (448, 2235) um, about 1,000 um of wire
round the SRAM (261 ps at tt in run 67). The plan's move of registers
far from their leaf (CTS_LEAF_REACH, 200 um) did not see them: it counted
every clkbuf sink as a buffer of the tree, and the leaf drives one of the
tree builder's dummy loads (clkload66, a clkbuf with no output net), so
the leaf was not a leaf to it. A clock buffer now counts only when it
drives a net. In run 69 the four flops went to buffers of their own
beside them. A new step after the buffers are legal moves any register
whose both right-angled routes to its leaf cross an SRAM; it found none
in runs 70 and 71.

3.2 Data nets
-------------

The ECO stage splits a missed net whose driver is already the strongest
repeater with a buffer among the far pins. Where the far pins lie round
an SRAM from the driver, the long wire stays in front of the new buffer,
and the next pass finds its input missing in turn: in run 71 the scan
enable net from a repeater at (212, 1476) um in the middle band to the
top strip above u_ram_b_odd was split at the far pins in passes 4 and 5,
and kept 0.983 ns at ss. A split whose far pins lie more than
ECO_SPLIT_REACH (700 um) of route from the driver now takes its buffer
halfway along the shortest route clear of the blocks, which for that net
was the west strip at (19.9, 2183) um in run 74's third pass. A repeater at its strongest whose
single load misses takes its buffer halfway to it as well.

Run 74's fourth pass then stopped on one antenna net, the scan enable of
u_ram_a_even.u_cg_access along the SRAMs' south strip, with a met1
side-area ratio of 1472 against 400 after three rounds of diodes. In run
77's database the net ran from the new repeater in the west strip at
(19, 546) um down the strip on met2 and 338 um along the south strip on
met1.
Run 77 tried two rounds of jumpers after two of diodes, and the jumper
repair on the routed layout inserted nothing. In a session on run 77's
failed database, with its four diodes in place, the net's wire was
destroyed and routed again from an incremental global route, with the
jumper repair run on that global route before detailed routing, and
``check_antennas`` then found no net. Run 80 did this in the ECO stage
without the jumper repair, and the net still broke the rule. Two
sessions on run 80's failed database told the steps apart: without the
jumper repair the net still broke the rule, and with it, it broke none,
although the jumper repair reported no violation on the global route.
The stage now routes every net still over the rules after two rounds of
diodes again that way, for up to two rounds, and checks that the report
names as many nets as ``check_antennas`` counts (a report read with a
count of two fails). In run 83 the stage did so, and the net still broke
the rule after both rounds; what tells those sessions apart from the
stage was not found. A pass whose only fault is a net over the antenna
rules is now discarded, and its input, which met them, stands.

3.3 GDS dates
-------------

The final GDS of runs 67 and 68 differed in 368 bytes at the partition
and 784 at the top, all in the dates of the library and structure
headers (records BGNLIB and BGNSTR, read by a record parser). The stream
step (flow/scripts/stream.py) now writes no dates.

4 Repeatability
===============

Runs 67 and 68 came out byte for byte the same at every stage database
of both levels and in the final DEFs and netlists. Their partition and
the top's placed database are byte-identical to those of runs 63 and 64
(record r18), which ran on the machine that this one replaced. Run 66,
built in a work tree from empty with the same inputs, gave the top's
6_eco.odb, final DEF and netlist of run 67. The checksums are listed
below.

::

    tg_channel 7_final.def  b764918b4cf746d6d77d47c5ff0a6b30  (runs 63, 64, 67, 68)
    tg_channel 7_final.v    0f0a174e5727feac2c171d0343eb2850  (runs 63, 64, 67, 68)
    sika_tg    4_place.odb  57998471aee50e809dc8893bfd7bdfd6  (runs 63, 64, 67, 68)
    sika_tg    5_cts.odb    510cab16261d8d8d8e4ee2b0dae33bfd  (runs 67, 68)
    sika_tg    6_route.odb  8616ab9646d925f82a5bf4c32720a520  (runs 67, 68)
    sika_tg    7_final.def  978fe03155ae0d515ec15109154c0034  (runs 67, 68)
    sika_tg    7_final.v    90c371df740446e3c00e9ff94d1e558e  (runs 67, 68)

Runs 74 and 77 (THREADS=4) and run 80 (THREADS=8), each from run 71's
routed top, gave the same counts of misses after each of their first
three ECO passes.

5 Results
=========

The partition of run 67 signs off (29 checks) with +0.253 ns of setup
and +0.085 ns of hold. The top of run 67 meets setup with +0.827 ns at
ss, against the goal of +0.20 ns, hold with +0.051 ns at ff, and the
slew and load limits, and fails two checks of ``signoff``:

::

    fail slew/func/tt_025C_1v80: 260.94 ps (at most 150), spare_33_clk_dfxtp_1/CLK; 8 of 2593 pins over
    fail setup_slack_ns: 0.82679, recorded as 0.001375 (within 0.24)

The own checks pass in runs 67 and 68: flat timing (setup +0.301 ns at
ss, hold +0.051 ns at ff, boundary skew 0.330 ns, all 1392 budget sides
met, least margin +0.147 ns), the IR sum (0.105% on each rail), both
floorplans and the channel widths, scan shift at both levels (the top's
chains of 776, 777, 777 and 97 flops, 406 spare flops off the chains),
four-state and the view clock check (least margin 3.3 ps).

On run 71's final layout ``signoff run --only clocks,electrical`` gave
the clocks check PASS (16 items) and the electrical check FAIL on 7 pins
at ss, worst eco_5_drv_119922/A at 0.983 ns, the data net of section 3.2.

Run 84 repeats run 80's first three ECO passes (207, 68, 49 and 7
misses, setup +0.913 ns and hold +0.058 ns at the third). Its fourth
pass clears the 7 misses and leaves the antenna net, so it is discarded,
and the fifth repeats it. The stage then ends with the third pass's
layout, whose worst pins at ss are listed below.

::

    u_ram_a_even.u_cg_access.u_cell/SCE     0.50    0.86   -0.36 (VIOLATED)
    ANTENNA_785/DIODE                       0.50    0.75   -0.25 (VIOLATED)
    ANTENNA_901/DIODE                       0.50    0.69   -0.19 (VIOLATED)
    eco_2_drv_419912/A                      0.50    0.68   -0.18 (VIOLATED)
    eco_3_drv_319916/A                      0.50    0.68   -0.18 (VIOLATED)

On run 84's final layout ``signoff run --only clocks,electrical,antenna``
gave the clocks check PASS (16 items), the antenna check PASS, and the
electrical check FAIL on 7 pins at ss (worst 0.857 ns, on the diodes of
u_ram_a_even.u_cg_access.u_cell/SCE's net) and 4 at tt (worst 0.581 ns).

The antenna net is thus the one open item of the top's layout that this
record leaves: the clock plan's fix stands (run 71), and the ECO's long
nets round the SRAMs clear once the fourth pass can keep its repair.

6 Not checked
=============

No clean ``make signoff`` ran at a commit after 20331ae to its end: the
clean clones of runs 72 to 82 were stopped once the work tree had shown
a miss. ``signoff run --release``, ``--record`` and ``make handoff`` were
not run on a 1.2 build on this machine. The path classes of record r17
were not read on runs 67 to 83. The clock plan's new steps were judged
on the placement estimate and by the clocks check of run 71, not by a
clean run. Run 84's final layout was judged by ``signoff run --only
clocks,electrical,antenna`` alone.
