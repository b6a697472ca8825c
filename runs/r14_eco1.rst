=======================================================================
Run record: release 1.1 on the released top
=======================================================================

1 Purpose
=========

Release 1.1 changes the outcome of an APB write at a clk-domain reset
(Sika-TG specification, section 8.1) on the released top of 1.0.1, with
the partitions and the SRAMs unchanged. Runs 46 to 50 ran ``make eco1``
in a second work tree whose build folder was a copy of run 44's, which
is byte-identical to run 45's, at THREADS=8 (run 46 at THREADS=4).

2 Runs
======

The runs and what each changed are listed in the following table. Slack
is the flow's own on the extracted layout (flow/scripts/eco1_route.tcl),
at ss for setup and ff for hold. The released top reads +0.052 and
+0.064 ns there.

===  ==========================================================  ==============================================
Run  Change                                                      Result
===  ==========================================================  ==============================================
46   the spares alone, antennas repaired by jumpers alone         210 pins over the slew and load limits at ss,
                                                                  worst 2.25 ns; 11 antenna nets; +0.040 /
                                                                  +0.064 ns
47   repair_design on the touched nets, other nets dont_touch     203 buffers on 66 nets and 5 released cells
                                                                  resized; the stage stopped on the resize
48   one buf_4 beside the driver of each touched net that         49 buffers, 49 diodes; 46 pins over on the
     misses 0.5 ns on the placement estimate; antenna diodes      extracted layout, worst 0.72 ns
49   estimate judged against 0.4 ns, a buffer that still misses   67 buffers, 47 diodes; 18 pins over, worst
     set to buf_8                                                 0.70 ns (the buffers' own nets were left out
                                                                  of the second round)
50   the buffers' output nets join the touched nets               67 buffers (8 buf_8), 60 diodes; no pin over;
                                                                  +0.030 / +0.063 ns
===  ==========================================================  ==============================================

3 Spares alone
==============

The mapping is the same in every run. Six register inputs change and
seven registers are new, and the residual logic of their cones takes 46
spare gates and 7 spare flops in 14 of the 38 groups, the farthest gate
335.6 um from the logic it joins (spare_19_06_mux2_1). Run 46 routed the
change with no cell added. The worst misses of its extracted layout at
ss were the following (flow report, ``final_drv.txt``):

::

    spare_15_02_and2_1/A                    0.50    2.25   -1.75 (VIOLATED)
    spare_14_07_a21o_1/A2                   0.50    1.94   -1.44 (VIOLATED)
    apb_prdata[10]_reg/SCD                  0.50    1.62   -1.12 (VIOLATED)

The spares are _1 cells, which reach 0.5 ns at 16 to 37 fF at ss, about
60 to 180 um of wire. The groups stand 200 um apart and the change spans
14 of them, so the wires between groups and out to the six changed
registers exceed that reach. Jumpers left 11 nets over the antenna
ratio in three rounds.

4 Buffers
=========

repair_design (run 47) needs its loads free of dont_touch, since a
dont_touch spare input stopped it (ODB-1211, RSZ-3006), and it then
buffered along the Steiner trees and resized drivers:

::

    final |     +0.0% |       5 |     203 |            66 |         0
    Error: eco1_route.tcl, 187 eco1: repair_design resized the released cell place12376

The stage now inserts one buffer beside the driver of each touched net
that misses its limit on the placement estimate. A new net's buffer
takes all its loads, and a released net's buffer only its spare loads,
so that the released loads keep their wires. The estimate read 0.77 ns
where the extracted layout of run 48 gave 0.72 ns on the same pins, but
other nets read low, so it is judged against 0.4 ns, and a buffer that
still misses is set to buf_8. With the released cells locked, the new
cells are legalized in the rows that fill left free, and the antenna
repair adds diodes. The stage stops if a released cell has moved, been
removed or changed its master.

5 Run 50
========

The slack of each changed pin and new register input in run 50 is given
in the following table (``eco1_slack.txt``, ns, worst over ss and ff).

===========================  =============  =============  =============  =============
Pin                          Setup before   Setup after    Hold before    Hold after
===========================  =============  =============  =============  =============
apb_pready_reg/D             +4.903         +2.789         +0.281         +0.539
apb_pslverr_reg/D            +4.046         +2.957         +0.284         +0.512
hs_start_reg/D               +5.564         +4.261         +0.162         +0.665
u_apb.state[1]_reg/D         +5.816         +3.606         +0.198         +0.651
u_cdc.request_reg/D          +16.506        +13.533        +0.326         +0.589
u_cdc.u_cg_hold.u_cell/GATE  +16.307        +14.198        +0.695         +1.044
landed                       -              +2.633         -              +0.395
u_sync_landed.meta           -              +10.692        -              no check
landed_seen                  -              +18.221        -              +0.243
===========================  =============  =============  =============  =============

The three new registers of the table stand on spare_13_clk_dfxtp_1,
spare_10_pclk_dfrtp_1 and spare_11_pclk_dfrtp_1. The path into
``u_sync_landed.meta`` is bounded by the variant's SDC at 12.0 ns and
has no hold check.

The setup of the three APB registers falls by 1.1 to 2.2 ns, on their
paths from the APB inputs, which carry the ports' budgets. The block's
worst paths are not in the change. ``signoff run signoff/sika_tg-eco1.toml
--record`` on run 50 passed 31 checks:

::

    PASS  frozen       5 of 5 items passed
    PASS  goals        10 of 10 items passed
    PASS  electrical   19 of 19 items passed
    PASS  antenna      1 of 1 items passed
    SIGNOFF PASS sika_tg-eco1: 31 passed; not applicable: rebuilt, faults, record

Its figures against the released top (run 45, estimates at the top) are
given in the following table.

==========================  ==================  ==================
Figure                      Run 45              Run 50
==========================  ==================  ==================
Setup / hold (signoff)      +0.047 / +0.064 ns  +0.030 / +0.063 ns
Power (tt)                  93.83 mW            93.88 mW
Cell area                   223,198 um2         223,911 um2
cells_added                 -                   67
nets_rerouted               -                   289
==========================  ==================  ==================

The picture runs/images/sika_tg-eco1_region.png shows the changed region
(950 x 589 um) with the spares used, the new cells and the touched nets
highlighted. It comes from run 50.

6 Run 51, a clean checkout
==========================

Run 51 is ``make signoff`` in a clone at commit 5cdabfa whose build
folder began empty, with the lock copied in. The partition came out
byte-identical to run 45's, and the top's synthesis, floorplan and grid
too, but its detailed placement mirrored one cell more:

::

    run 45  [INFO DPL-0020] Mirrored 4796 instances   HPWL after 1365440.1 u
    run 51  [INFO DPL-0020] Mirrored 4797 instances   HPWL after 1365441.9 u

From there the top differs. Its ECO passes ended at -0.074 ns on the
period path (run 45: +0.046 ns), which sign-off and flat timing read as
well:

::

    run 45  pass 1 routed -0.057 ns, after -0.020 ns; pass 2 +0.046 ns; pass 3 +0.046 ns
    run 51  pass 1 routed -0.114 ns, after -0.159 ns; pass 2 -0.073 ns; pass 3 -0.074 ns
    FAIL  signoff_sika_tg       SIGNOFF FAIL sika_tg (not signed off): 30 passed; failed: slack
    FAIL  signoff_sika_tg_eco1  SIGNOFF FAIL sika_tg-eco1 (not signed off): 30 passed; failed: slack, electrical

The ECO stage mapped the same 53 spares on that top and added 68
buffers and 46 diodes. Besides the inherited setup miss, the variant
missed the slew limit on one released net that the change does not
touch, where the new wires beside it add coupling:

::

    fail slew/func/ss_100C_1v60: 2 pins over; worst _07213_/B1 0.5005 ns (at most 0.5), _07211_/X 0.5001 ns (at most 0.5)

The top's placement stage was then run four more times from run 45's
grid database, two at a time at THREADS=8, twice with address-space
randomization off (``setarch -R``). At the released commit 3566c78 both
trials gave 4797 mirrored instances, and at the release 1.1 commit one
gave 4797 and one 4796. The stage does not repeat exactly, also without
the change of release 1.1, and runs 44 and 45 agreed by chance. From
the same placement, runs 44 and 45 went on to byte-identical final DEFs,
and the partition repeated in every clean run. Every other check of run 51 passed, the partition's
sign-off, scan shift and four-state on both tops, and the IR sums among
them.

7 Run 52, the release build
===========================

Run 52 is ``make signoff`` in a clone at commit 082b0e1 whose build
folder began empty, with the lock copied in. Its placement took the
released outcome (4796 mirrored instances), its placed database and both
levels' final DEFs are byte-identical to run 45's, and its ECO database
and netlist to run 50's. Its verdicts, as signoff.sh wrote them (lines
shortened):

::

    PASS  signoff_tg_channel    SIGNOFF PASS tg_channel: 29 passed
    PASS  signoff_sika_tg       SIGNOFF PASS sika_tg: 31 passed
    PASS  ir_sum                VPWR 0.015 + 0.090 = 0.105%, VGND 0.016 + 0.090 = 0.106%
    PASS  floorplan_tg_channel, floorplan_sika_tg, channel_width, scan_tg_channel, scan_sika_tg
    PASS  fourstate, view_clock (least margin 13.8 ps), flat_timing (4 sessions)
    PASS  eco1_build            New nets: 53
    PASS  signoff_sika_tg_eco1  SIGNOFF PASS sika_tg-eco1: 32 passed; not applicable: rebuilt, faults
    PASS  eco1_ir_sum           VPWR 0.015 + 0.090 = 0.105%, VGND 0.016 + 0.090 = 0.106%
    PASS  eco1_scan             20 chains, 16657 of 16657 scan flops chained, 322 spare flops
    PASS  eco1_fourstate        5 control outputs known at all 360 samples, netlist build/sika_tg-eco1/7_final.v
    PASS  eco1_fourstate_rtl    6 control outputs known at all 360 samples, RTL of eco/sika_tg-eco1.json
    PASS  eco1_flat_timing      4 sessions
    signoff: PASS

``signoff run signoff/sika_tg-eco1.toml --release`` and ``make handoff
HANDOFF_VARIANT=eco1`` were run on run 50's build, whose ECO database is
the same: SIGNOFF PASS with 32 checks, and 44 hand-off files whose plain
SDCs gave the ECO layout's figures within 0.0 ps. They were not repeated
on run 52's build.

8 Cells mapped
==============

The spares of run 50 with their ties, their distance from the logic they
join and their function are given in the following block (from the
stage's ``mapping.txt``; a name n* is a new net, the rest are nets of
the released top).

::

    spare_09_00_nand2_1     -       145.3 um  n6 = !(_01834_ & hs_start)
    spare_09_01_nor2_1      -       132.8 um  n34 = !(net10797 | _05542_)
    spare_09_04_inv_1       -       130.4 um  n1 = !_05631_
    spare_09_06_mux2_1      A0_hi   126.4 um  n35 = !_05544_ | n34
    spare_09_07_a21o_1      -       257.7 um  n17 = (net3419 & n16) | n15
    spare_10_00_nand2_1     -        45.4 um  n2 = !(u_cdc.clk_alive & u_cdc.ready_seen)
    spare_10_01_nor2_1      -        96.2 um  n3 = !(hs_start | u_apb.state[0])
    spare_10_02_and2_1      -        26.3 um  n43 = net10797 & net14523
    spare_10_03_or2_1       -        60.6 um  n36 = n33 | n35
    spare_10_06_mux2_1      A1_lo    85.4 um  n5 = u_cdc.clk_alive & !u_cdc.request
    spare_10_07_a21o_1      -       126.3 um  n22 = (u_cdc.request & n11) | n21
    spare_10_pclk_dfrtp_1   -        85.2 um  register u_cdc.u_sync_landed.meta_reg on pclk
    spare_10_pclk_dfxtp_1   -        84.2 um  register u_cdc.lost_1_reg on pclk
    spare_11_00_nand2_1     -        48.7 um  n10 = !(u_cdc.request & u_cdc.ack_seen)
    spare_11_01_nor2_1      -        54.5 um  n15 = !(n3 | n14)
    spare_11_02_and2_1      -       120.1 um  n21 = n5 & n20
    spare_11_03_or2_1       -        59.6 um  n16 = _05543_ | n14
    spare_11_06_mux2_1      -        60.1 um  n42 = (n41 & !n37) | (net14764 & n37)
    spare_11_07_a21o_1      -        27.2 um  n37 = (_05543_ & n3) | n14
    spare_11_pclk_dfrtp_1   -       100.6 um  register u_cdc.landed_seen_reg on pclk
    spare_11_pclk_dfxtp_1   -       196.5 um  register u_cdc.lost_2_reg on pclk
    spare_12_02_and2_1      -        95.1 um  n13 = u_apb.state[0] & n12
    spare_12_06_mux2_1      A0_hi   181.8 um  n12 = !net14523 | net10797
    spare_12_07_a21o_1      -       205.6 um  n14 = (hs_start & n11) | n13
    spare_13_02_and2_1      -        54.3 um  n32 = n1 & n31
    spare_13_06_mux2_1      A0_hi   191.2 um  n7 = !n2 | n6
    spare_13_07_a21o_1      -        76.3 um  n31 = (n29 & n30) | u_cdc.landed_reg
    spare_13_clk_dfxtp_1    -        73.8 um  register u_cdc.landed_reg on clk
    spare_14_00_nand2_1     -       144.7 um  n4 = !(u_cdc.lost_2_reg & u_cdc.lost_1_reg)
    spare_14_01_nor2_1      -       167.7 um  n33 = !(_05541_ | n11)
    spare_14_02_and2_1      -       133.2 um  n44 = u_apb.state[0] & n43
    spare_14_03_or2_1       -       119.9 um  n9 = n7 | n8
    spare_14_06_mux2_1      -       121.1 um  n8 = (u_cdc.clk_alive & !u_cdc.request) | (n4 & u_cdc.request)
    spare_14_07_a21o_1      -       161.6 um  n45 = (hs_start & n11) | n44
    spare_15_00_nand2_1     -        89.1 um  n39 = !(u_cdc.request & u_cdc.landed_seen_reg)
    spare_15_01_nor2_1      -        98.0 um  n18 = !(_05541_ | u_cdc.landed_seen_reg)
    spare_15_02_and2_1      -       127.8 um  n38 = hs_start & u_cdc.resp_error
    spare_15_06_mux2_1      A0_hi   140.5 um  n41 = !_05635_ | n40
    spare_15_07_a21o_1      B1_lo    11.3 um  n20 = n18 & n19
    spare_16_02_and2_1      -       223.0 um  n11 = n9 & n10
    spare_16_06_mux2_1      -       164.5 um  n40 = (n39 & !n9) | (n38 & n9)
    spare_17_06_mux2_1      A1_lo   215.7 um  n30 = net12025 & !u_cdc.armed
    spare_18_02_and2_1      -        28.3 um  n28 = cmd_valid & n27
    spare_18_03_or2_1       -        86.7 um  n23 = chan_addr[7] | u_regs.chan_wait[0]
    spare_18_06_mux2_1      A1_lo    47.9 um  n27 = _01382_ & !net10182
    spare_18_07_a21o_1      -         6.4 um  n29 = (n24 & n26) | n28
    spare_19_06_mux2_1      A1_lo   335.6 um  n19 = u_cdc.ready_seen & !u_cdc.ack_seen
    spare_19_07_a21o_1      -       139.0 um  n24 = (u_regs.chan_wait[1] & n23) | u_regs.chan_wait[2]
    spare_22_07_a21o_1      -        11.6 um  n26 = (n0 & n25) | chan_addr[7]
    spare_26_01_nor2_1      -        45.7 um  n25 = !(cycle_reading_2_reg | cycle_arriving)
    spare_26_04_inv_1       -        77.8 um  n0 = !cycle_reading_1_reg
    spare_26_clk_dfrtp_1    -        68.5 um  register cycle_reading_2_reg on clk
    spare_27_clk_dfrtp_1    -        87.9 um  register cycle_reading_1_reg on clk

The 67 buffers are eco1_repeater_1 to eco1_repeater_67 with a serial
number from the resizer after each, and the 60 diodes ANTENNA_1051 to
ANTENNA_1110; ``eco1_added.txt`` gives their places.

9 Nets rerouted
===============

The stage touched 178 nets of run 50 (the 111 nets of the edits and the
67 buffer outputs), given in the following block. The names eco1_* are
new.

::

    _00067_ _00068_ _00269_ _00270_ _00272_ _01382_ _01834_ _05541_ _05542_
    _05543_ _05544_ _05631_ _05635_ chan_addr\[7\] cmd_valid cycle_arriving
    eco1_cycle_reading_1 eco1_cycle_reading_2 eco1_n0 eco1_n1 eco1_n10
    eco1_n11 eco1_n12 eco1_n13 eco1_n14 eco1_n15 eco1_n16 eco1_n17 eco1_n18
    eco1_n19 eco1_n2 eco1_n20 eco1_n21 eco1_n22 eco1_n23 eco1_n24 eco1_n25
    eco1_n26 eco1_n27 eco1_n28 eco1_n29 eco1_n3 eco1_n30 eco1_n31 eco1_n32
    eco1_n33 eco1_n34 eco1_n35 eco1_n36 eco1_n37 eco1_n38 eco1_n39 eco1_n4
    eco1_n40 eco1_n41 eco1_n42 eco1_n43 eco1_n44 eco1_n45 eco1_n5 eco1_n6
    eco1_n7 eco1_n8 eco1_n9 eco1_repeater_10_net19228
    eco1_repeater_11_net19229 eco1_repeater_12_net19230
    eco1_repeater_13_net19231 eco1_repeater_14_net19232
    eco1_repeater_15_net19233 eco1_repeater_16_net19234
    eco1_repeater_17_net19235 eco1_repeater_18_net19236
    eco1_repeater_19_net19237 eco1_repeater_1_net19219
    eco1_repeater_20_net19238 eco1_repeater_21_net19239
    eco1_repeater_22_net19240 eco1_repeater_23_net19241
    eco1_repeater_24_net19242 eco1_repeater_25_net19243
    eco1_repeater_26_net19244 eco1_repeater_27_net19245
    eco1_repeater_28_net19246 eco1_repeater_29_net19247
    eco1_repeater_2_net19220 eco1_repeater_30_net19248
    eco1_repeater_31_net19249 eco1_repeater_32_net19250
    eco1_repeater_33_net19251 eco1_repeater_34_net19252
    eco1_repeater_35_net19253 eco1_repeater_36_net19254
    eco1_repeater_37_net19255 eco1_repeater_38_net19256
    eco1_repeater_39_net19257 eco1_repeater_3_net19221
    eco1_repeater_40_net19258 eco1_repeater_41_net19259
    eco1_repeater_42_net19260 eco1_repeater_43_net19261
    eco1_repeater_44_net19262 eco1_repeater_45_net19263
    eco1_repeater_46_net19264 eco1_repeater_47_net19265
    eco1_repeater_48_net19266 eco1_repeater_49_net19267
    eco1_repeater_4_net19222 eco1_repeater_50_net19268
    eco1_repeater_51_net19269 eco1_repeater_52_net19270
    eco1_repeater_53_net19271 eco1_repeater_54_net19272
    eco1_repeater_55_net19273 eco1_repeater_56_net19274
    eco1_repeater_57_net19275 eco1_repeater_58_net19276
    eco1_repeater_59_net19277 eco1_repeater_5_net19223
    eco1_repeater_60_net19278 eco1_repeater_61_net19279
    eco1_repeater_62_net19280 eco1_repeater_63_net19281
    eco1_repeater_64_net19282 eco1_repeater_65_net19283
    eco1_repeater_66_net19284 eco1_repeater_67_net19285
    eco1_repeater_6_net19224 eco1_repeater_7_net19225
    eco1_repeater_8_net19226 eco1_repeater_9_net19227 eco1_u_cdc.landed
    eco1_u_cdc.landed_seen eco1_u_cdc.lost_1 eco1_u_cdc.lost_2
    eco1_u_cdc.u_sync_landed.meta hs_start net10182 net10778 net10797
    net12025 net12376 net12412 net14523 net14764 net3419 spare_09_hi
    spare_09_lo spare_10_hi spare_10_lo spare_11_hi spare_11_lo spare_12_hi
    spare_12_lo spare_13_hi spare_13_lo spare_14_lo spare_15_hi spare_15_lo
    spare_16_lo spare_17_lo spare_18_lo spare_19_lo spare_22_lo spare_26_hi
    spare_26_lo spare_27_hi spare_27_lo u_apb.state\[0\] u_cdc.ack_seen
    u_cdc.armed u_cdc.clk_alive u_cdc.ready_seen u_cdc.request
    u_cdc.resp_error u_regs.chan_wait\[0\] u_regs.chan_wait\[1\]
    u_regs.chan_wait\[2\]

The detailed router also changed the wires of 100 released nets beside
them, given in the following block, so the stage counts 278 nets with
changed wires. ``signoff`` counts 289 rerouted nets by its own
comparison with the released database.

::

    _00066_ _00174_ _00288_ _00573_ _00575_ _00578_ _00585_ _00595_ _01016_
    _01569_ _01819_ _01821_ _01832_ _01835_ _04703_ _04741_ _04744_ _05591_
    _05637_ _05638_ apb_prdata[16]7276 apb_prdata[18]7274 apb_prdata[21]7270
    chan_wdata\[9\] clknet_0_pclk clknet_1_0__leaf_u_ram_a_odd.capture_clk
    clknet_2_1__leaf_pclk_regs clknet_2_1__leaf_u_ram_a_even.access_clk
    clknet_2_2__leaf_pclk_regs clknet_2_3__leaf_pclk_regs
    clknet_2_3__leaf_u_cdc.hold_clk
    clknet_3_1__leaf_u_fifo.g_gate\[0\].u_cg.gated_clk
    clknet_3_1__leaf_u_fifo.g_gate\[1\].u_cg.gated_clk
    clknet_3_1__leaf_u_fifo.g_gate\[3\].u_cg.gated_clk
    clknet_leaf_57_clk_regs head\[47\] hs_rdata\[21\] macro_route_net_14_b
    net10291 net10303 net10320 net10414 net10986 net10990 net11081 net11084
    net11101 net11120 net11175 net11734 net11917 net12361 net12466 net12474
    net12479 net12672 net13002 net14516 net14763 net15108 net15148 net15238
    net15864 net16942 net17423 net17434 net18595 net18625 net18627 net18648
    net18767 net18772 net18773 net18774 net18775 net18806 net18809 net18820
    net18867 net19111 net3423 net3439 net3440 net3447 net9638 net9732
    pclk_rst_n ram_rdata_a_even\[1\] u_accumulator.base_ahead\[0\]
    u_apb.state\[1\] u_cdc.pclk_alive u_cdc.ready u_cdc.u_sync_ready.meta
    u_fifo.entry_0\[23\] u_fifo.entry_1\[44\] u_fifo.entry_3\[44\]
    u_issue.u_cg_pins_1.enable u_ram_a_odd.access_done u_regs.chan_busy
    u_sequencer.row_0\[15\]

10 Not checked
==============

The patched bench's sweeps reach the landing edge of each storage one
clock at a time on the RTL. The partitions' reset lag that sets the
window of section 8.1.4 of the specification rests on flat timing, not
on a simulation with delays. The new registers are spare flops outside
the scan chains, so their logic is tested in func mode alone.
