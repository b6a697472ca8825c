=======================================================================
Run record: the top's last antenna net and the release 1.2 builds
=======================================================================

1 Purpose
=========

Record r19 left one open item in the top's layout: the ECO stage's
fourth pass, which clears the last 7 pins over the 0.5 ns slew limit at
ss, left one scan enable net over the antenna rules and was discarded.
Run 85 finds why the stage's diodes did not protect that net and
repairs it with a buffer beside the gate. Runs 86 and 87 are the
release builds of 1.2, in two clones whose build folders began empty,
with the sign-off lock copied in, side by side at THREADS=8, and runs
88 and 89 repeat ``make signoff`` in two clean checkouts of the tag
v1.2. Runs 86 and 87 were cloned at commit c4c2d9c and brought to
commit 07ff635 while the partition was being routed, ahead of every
stage that 07ff635 changes
(the ECO stage and its antenna report reader); ``make signoff`` at
commit 6691fa1, which adds the sign-off record, then found every stage
up to date.

2 Runs
======

The runs are listed in the following table. Slack is ``signoff``'s
where the row says so, else the ECO stage's own on the extracted
layout.

===  ==========================================================  ==============================================
Run  Change                                                      Result
===  ==========================================================  ==============================================
85   a buffer beside each gate pin still over the antenna rules   fourth pass: 7 misses to 0, no antenna net,
     after two rounds of diodes (07ff635), passes 4 and 5 on      setup +0.913 ns, hold +0.058 ns; fifth pass
     run 84's third pass, from run 71's routed top, THREADS=6     repairs nothing; ``signoff``: setup +0.916 ns,
                                                                  hold +0.058 ns, electrical, antenna, clocks
                                                                  and drc pass (section 4)
86   clone of c4c2d9c brought to 07ff635, build to GDS at         tg_channel SIGNOFF PASS (29 checks), +0.253 /
     THREADS=8, ``signoff run --record`` on both levels,          +0.085 ns; sika_tg SIGNOFF PASS (30 checks
     ``make signoff`` at 6691fa1, ``signoff run --release`` on    and the record written), +0.916 / +0.058 ns;
     both levels                                                  ``make signoff``: both levels SIGNOFF PASS,
                                                                  every own check passes; ``--release``: both
                                                                  levels SIGNOFF PASS
87   the same build in a second clone, side by side, then         every stage database, final DEF, netlist and
     ``make signoff`` with run 86's record and ``make handoff``   GDS as run 86's; the same verdicts; 106
                                                                  hand-off files, every SDC within 0.0 ps
88   ``make signoff`` in a clean checkout of the tag v1.2         every stage database, final DEF, netlist and
     (e4d92ec), from an empty build folder, THREADS=8             GDS of both levels as runs 86 and 87's; both
                                                                  levels SIGNOFF PASS with the same figures;
                                                                  every own check passes
89   the same in a second checkout, side by side                  the same as run 88, byte for byte
===  ==========================================================  ==============================================

3 The antenna net
=================

In the layout of run 84's third ECO pass, the scan enable net
eco_3_drv_net_219896 runs from the clkbuf_16 eco_3_drv_219915 at
(186, 1151) um in the middle band to 11 registers of the clock-domain
crossing near (150, 1340) um, and round u_ram_a_odd and u_ram_a_even to
the SCE pin of u_ram_a_even.u_cg_access.u_cell, a sdlclkp_2 at
(355, 107) um in the strip below the SRAMs, with two diodes beside it.
The SCE pin and both diodes miss the slew limit at ss (0.86 ns at the
pin). The fourth pass splits them off with a clkbuf_16 halfway along
the 1,552 um route clear of the blocks, which lies in the west strip at
(19.8, 546.7) um, so the new net runs 776 um to one gate: down the west
strip on met2 and 338 um along the south strip on met1 into the pin.
Its met1 side-area ratio is 1472 against the limit of 400.

``check_antennas`` gave each of the net's four diodes (ANTENNA_913,
914, 916 and 917, at 362 to 370 um beside the pin) a met1 side-area
ratio of 5.74: the router joins each diode by a met1 stub of its own up
to met2, so no diode shares the met1 run that charges the gate, and the
gate's limit stays at the 400 of a net without a diode. More rounds of
diodes therefore added stubs and left the run. The jumper repair on the
net routed again reported no violation (GRT-0012, 0), since it judges
the routed nets and the net had no wire at that point; the two sessions
on failed databases that cleared the net in record r19 owed it to
another detailed route, not to a jumper.

The stage now gives each gate pin still over the rules after two rounds
of diodes the strongest buffer beside it, and runs a last round of
diodes after that. The long wire then ends on the buffer's input: a
clkbuf_16 has 0.852 um2 of gate against the SCE pin's 0.159 um2, which
takes the ratio of the same wire from 1472 to about 275. The pins are
read from the ``check_antennas`` report by flow/scripts/antenna_report.tcl,
which fails when the report names another number of nets than the count,
or no gate pin; ``make check`` runs it on five cases in tests/cases
(tests/antenna/antenna_pins.tcl), and a reader that keeps diode pins
fails the diode case.

In run 85 the buffer eco_4_ant_119920 was legalised at (364.3, 103.4) um,
9 um from the pin, and the fourth pass ended with no net over the
antenna rules, no pin over the slew or load limits, setup +0.913 ns and
hold +0.058 ns. The fifth pass found nothing to repair.

The cause upstream stays: a split's buffer halfway along a route round
the SRAMs can leave one gate at the end of a long leg in a strip where
the router takes met1. The stage repairs the consequence.

4 Run 85 on the final layout
============================

``signoff run`` on run 85's final top, in the work tree with no sign-off
run of the partition, gave 28 checks PASS, among them electrical,
antenna, clocks, slack and drc, with setup +0.916 ns at ss and hold
+0.058 ns at ff (estimates). It failed lvs and levels, which need the
partition's own sign-off run in the same build, and the record, whose
top row was still run 43's. Its power figure (48.6 mW) leaves the
partitions out for the same reason.

The path classes of flow/scripts/path_classes.tcl on run 85's final
layout are listed in the following table, worst setup slack at ss
against run 59's final layout (record r17).

==================  ===============  ===============
Class               Run 59, final    Run 85, final
==================  ===============  ===============
multiplier, first   +3.581           +3.029
multiplier, second  +3.188           +3.271
lead                +4.621           +5.036
difference          +2.366           +2.663
read controls       +2.192           +2.068
SRAM captures       +0.857           +0.926
issue               +0.796           +0.672
table read          -                +2.697
==================  ===============  ===============

5 Repeatability
===============

Runs 86 and 87 came out byte for byte the same at every stage database
of both levels, in the final DEFs, netlists and GDS, and in the
partition's views. The partition is byte-identical to that of runs 63,
64, 67 and 68 (records r18 and r19), and the top is byte-identical to
run 85's at every stage from placement to the final GDS, although run
85's routing ran at THREADS=8 (run 71), its first three ECO passes at
THREADS=12 (run 84) and its last two at THREADS=6. The checksums are
listed below.

::

    tg_channel 7_final.def  b764918b4cf746d6d77d47c5ff0a6b30  (runs 63, 64, 67, 68, 86, 87)
    tg_channel 7_final.v    0f0a174e5727feac2c171d0343eb2850  (runs 63, 64, 67, 68, 86, 87)
    tg_channel 7_final.gds  1916f581c30f85f737aa862daf211369  (runs 86, 87)
    sika_tg    4_place.odb  57998471aee50e809dc8893bfd7bdfd6  (runs 63, 64, 67, 68, 71, 85, 86, 87)
    sika_tg    5_cts.odb    39d2ffaa23a82365b8a391c11d6a2f8a  (runs 71, 85, 86, 87)
    sika_tg    6_route.odb  0382d3df10e3f2973406f95b4e579d1a  (runs 71, 85, 86, 87)
    sika_tg    6_eco.odb    28db5bc89e95d06a44a6bb1b54140e77  (runs 85, 86, 87)
    sika_tg    7_final.def  3214e4e4887a1351bfb0fb684dc9d33f  (runs 85, 86, 87)
    sika_tg    7_final.v    2b92531ba789ad64bca151fda9a3dbb4  (runs 85, 86, 87)
    sika_tg    7_final.gds  6a5c623ecd66c80605ebc2e50b63c996  (runs 85, 86, 87)

In runs 86 and 87 the ECO stage went from 207 slew and load misses on
the routed top to 68, 49, 7 and 0 after its first four passes, as in
runs 74 to 84, and its fifth pass found nothing to repair.

6 Results
=========

``signoff run --record`` on run 86's build gave SIGNOFF PASS at both
levels (29 checks of the partition, 30 of the top with the record
written) and wrote the figures of both levels to runs/signoff.csv. The
top's main figures are given in the following table against run 67
(record r19); a dash marks a figure that record r19 does not give. The
top's timing and power figures are estimates.

===============================  ==========================  ==========================
Figure                           Run 67                      Run 86
===============================  ==========================  ==========================
Verdict                          SIGNOFF FAIL (clocks,       SIGNOFF PASS
                                 record)
Setup at ss, hold at ff          +0.827 ns, +0.051 ns        +0.916 ns, +0.058 ns
Clock pin slew at tt             261 ps (8 spare flop pins)  119.7 ps
Clock latency, skew at ss        -                           4.709 ns, 0.737 ns
Port skew                        -                           0.244 ns
Power at tt                      96.56 mW                    96.18 mW
Cell area                        241,410 um2                 239,884 um2
Wire length                      -                           1,874,448 um
IR drop, top's own grid          -                           0.091%
===============================  ==========================  ==========================

``make signoff`` at commit 6691fa1 then gave the same verdicts in runs
86 and 87: SIGNOFF PASS for the partition (29 checks) and the top (31
checks, the record check among them), and every check of the project's
own passed, as listed below for run 87.

::

    PASS  ir_sum                VPWR 0.015 + 0.090 = 0.105%, VGND 0.014 + 0.091 = 0.105% (partition + top, limit 3.0%)
    PASS  channel_width         3 channels of 21.76 21.76 21.76 um (limit 25.0), no row or cell in them
    PASS  scan_tg_channel       4 chains of 892 893 892 893 flops, 3570 of 3570 scan flops chained, 60 spare flops
    PASS  scan_sika_tg          20 chains, 16707 of 16707 scan flops chained, 406 spare flops
    PASS  fourstate             6 control outputs known at all 360 samples through both resets, 0 data misses
    PASS  view_clock            least margin 3.3 ps at u_channel_0/clk ss_100C_1v60
    PASS  flat_timing           4 sessions

Flat timing across both levels gave setup +0.301 ns at ss and hold
+0.058 ns at ff, with every one of the 1392 partition budget sides met
in the four placements (least margin +0.170 ns, u_channel_0/edge_fire[2]
at ff). The boundary skew is 0.443 ns against the limit of 0.5 ns, from
u_dist_3/cyc_load_reg to u_channel_3/buffer_clear_reg at ss; runs 67 and
68 gave 0.330 ns before the clock plan's changes of record r19, so that
margin fell by 0.113 ns.

7 Hand-off and release runs
===========================

On run 87's build, ``make handoff`` wrote 106 files (297 MB) into
build/handoff/: the views of both levels, the flat timing report of
``make signoff`` with its 57 path files, the partition's port budgets
(177 ports, two modes, three corners) and the top's edge pin orders.
The LEF and Liberty views agreed with the final DEFs (179 partition
pins, 621 top pins; 71 and 360 clock-to-output arcs), the top's GDS held
the partition's layout, and every plain SDC of both levels came within
0.0 ps of the final database at ss, tt and ff in both modes.

``signoff run --release`` on run 86's build gave SIGNOFF PASS for the
partition (29 checks) and the top (31 checks, the record check among them).

8 Clean checkouts of the tag
============================

Runs 88 and 89 ran ``make signoff`` in two clean checkouts of the tag
v1.2 (commit e4d92ec), each from an empty build folder with the
sign-off lock copied in, side by side. The build took 62 minutes and the
sign-off runs and own checks 30 more. Both gave every stage database,
final DEF, netlist and GDS of both levels byte-identical to runs 86 and
87 (the checksums of section 5), SIGNOFF PASS for the partition (29
checks) and the top (31 checks, the record check among them) with the
figures of run 86 (setup +0.916 ns, hold +0.058 ns, 96.18 mW at the top;
+0.253 ns and +0.085 ns in the partition), and every check of the
project's own passed, flat timing at +0.301 ns and +0.058 ns among them.

9 Not checked
=============

The ECO stage's antenna buffer was seen on one net only (run 85, and
the same net in runs 86 and 87). The cause of that net, the split
buffer halfway round the SRAMs, was not changed. Runs 86 and 87 were
cloned at c4c2d9c and brought to 07ff635 during the partition's routing;
runs 88 and 89 are the single ``make signoff`` runs from empty folders
at the tagged commit. ``signoff run --release`` and ``make handoff`` ran
on the builds of runs 86 and 87, which are byte-identical to those of
runs 88 and 89, and not on those.
The path classes were read on run 85's final layout by the flow's own
timing, not by ``signoff``.
