=====================================================
Run record: antenna diodes counted as diffusion alone
=====================================================

1 Faults in the GDS of release 1.4
==================================

The GDS of release 1.4 breaks the partial antenna rule of the technology
LEF on nets that ``check_antennas`` in the flow and in ``signoff`` passes.
Run 115 rebuilt the partition at commit 0e513ab (release 1.4 with its
records) by ``make tg_channel.final`` at THREADS=8 from an empty build
folder. The nets that break the rule on its layout are given in the
following table: the side-area ratio of met3 as ``check_antennas`` read it
with the kit's cell LEF, as it reads it with the diode counted as
diffusion alone (section 2), and as flow/scripts/antenna_gds.drc reads it
on the GDS (section 3), each against the limit at the net's diffusion
area.

=====================================================  ======  ==========  ============  ===========  ========
Gate pin (net)                                         Diodes  Kit LEF     Diffusion     GDS          Limit
                                                                           alone
=====================================================  ======  ==========  ============  ===========  ========
u_input.load_count[1]_reg/D (net3068)                  1       1103.9      4122.0        4122.0       3130.3
u_input.load_count[18]_reg/D (net3086)                 3       477.5       4394.0        4394.0       3478.0
g_pin[2].u_out.u_cg_code.u_cell/SCE (net3176)          1       1050.7      3923.1        3923.1       3843.1
=====================================================  ======  ==========  ============  ===========  ========

On each net the driver's output diffusion joins the met3 run (a buf_4,
0.891 um2, on the first two, the buf_12 load_slew3178 on the third) and
the diodes add 0.4347 um2 each, which gives the limits. The diode counts
are those of the whole net.
The top of release 1.4 was not rebuilt in this record, so the top's net
u_dist_3/u_cg_cycle.enable was not measured here.

2 Cause
=======

The kit's cell LEF gives the pin of sky130_fd_sc_hd__diode_2 an
ANTENNAGATEAREA of 0.4347 um2 beside its ANTENNADIFFAREA of the same
size. The diode's layout has no gate: no poly crosses its diffusion.
``check_antennas`` adds the gate area of every input pin that a net's
metal joins, the diode's among them, so each diode divided the ratio as a
second gate would. On net3086 the three diodes raised the gate area from
0.159 to 1.463 um2 and the ratio read 477.5 in place of 4394.0.
``repair_antennas`` stops once ``check_antennas`` passes, so it left these
nets with too few diodes. A diode raises the limit by 400 for each um2 of
diffusion, about 174 a diode_2, once the net has diffusion at all.

The flow now reads a run-time copy of the cell LEF,
build/kit/sky130_fd_sc_hd.lef, made by flow/scripts/lef_diodes.py, in
which every antenna cell keeps its diffusion area and has no gate area.
The floorplan reads it, so every stage and the final database hold it,
and ``check_antennas`` in the flow and in ``signoff`` reads the diodes
as the layout has them. Read with this copy from run 115's routed
partition, ``check_antennas`` found the three nets of section 1 at the
ratios given there, where it had found none with the kit's LEF.

3 GDS antenna check
===================

flow/scripts/antenna_gds.drc reads a level's final GDS flat in KLayout,
with the gates and wires inside the cells and macros. It forms the nets
layer by layer from li1 to met5, so that on each routing or cut layer a
net holds that layer and those below it alone, as the wafer stands when
that layer is etched. For each net with a gate it divides the layer's
side area (perimeter times the LEF's THICKNESS) or cut area by the gate
area, poly over diffusion, and judges it against the LEF's
ANTENNADIFFSIDEAREARATIO or ANTENNADIFFAREARATIO at the diffusion area
that the net reaches on those layers. A driver or diode joined only by a
higher layer therefore protects nothing on a lower one.

On run 115's partition GDS it found the three nets of section 1 and no
other, in 9 minutes on one thread. ``make check`` runs it on two layouts
that tests/cases/antenna_gds_case.py writes: a gate on a 100 um met3 run
whose 0.5 um2 diode joins on met4 alone fails at 1784.0 against 400.0,
and the same run with the diode joined on met1 passes. ``make signoff``
runs it on both levels' final GDS (``make antenna-gds-LEVEL``).

4 Runs 116 and 117
==================

Run 116 built both levels at THREADS=8 by ``make`` in a second work tree
that held commit 0e513ab with the files of commit 67cd43f, from an empty
build folder. Run 117, ``make signoff`` in a clean clone of 67cd43f, was
stopped in the top's routing; its partition's
final database, DEF, netlist, GDS and LEF, and its top's placed and
clocked databases, are byte for byte run 116's.

The partition's antenna repair in the route stage is given in the
following table against run 115's, as the log of each run gives it.

==============================  ========================  ========================
Step                            Run 115 (kit LEF)         Run 116 (diffusion alone)
==============================  ========================  ========================
Global route, first round       199 nets, 18 jumpers,     199 nets, 18 jumpers,
                                509 diodes                509 diodes
Global route, later rounds      2 rounds, 1 jumper,       4 rounds, 1 jumper,
                                30 diodes                 165 diodes
After detailed routing          6 nets, 17 diodes; 1      7 nets, 28 diodes; then
                                net, 1 diode; then none   none
Diodes in the final layout      557 (1,394 um2)           702 (1,757 um2)
Partition cell area             264,386 um2               264,749 um2
==============================  ========================  ========================

The diode counts leave out the spare groups' diodes, and the cell areas
are those of flow/scripts/area_classes.tcl on each final database.
Run 115's partition has the cell area of release 1.4's.

``signoff run signoff/tg_channel.toml`` on run 116's build gave SIGNOFF
PASS (29 checks, the record among them): 9.421 mW, setup +0.232 ns at
ss, hold +0.076 ns at ff, clock slew 137.5 ps at tt. The GDS antenna check
passed its GDS, and the top's, whose highest net stands at 69.5% of its
limit (met3, 2052.3 against 2952.1), in 26 minutes on one thread.

The top of run 116 was placed and clocked differently from release 1.4's,
since the partition's views changed with its routing, and
``signoff run signoff/sika_tg.toml`` on it failed the sdc check: the clk
reference, u_dist_0/cfg_addr[0]_reg, lay 0.240, 0.139 and 0.089 ns before
the mean of the top's registers at ss, tt and ff (port_reference), outside
the SDC's bounds of 0.06 ns. The clk port delays now count from
u_dist_1/cyc_period[8]_reg, which lay +19.6, -2.6 and -7.0 ps from the
mean on run 116's top (commit f70721a). The same run failed the levels
check and gave an error in lvs, both for want of a sign-off run of the
partition's GDS, whose report lay in another folder linked to
build/signoff/tg_channel, and failed the record, whose power was then the top's own 39.92 mW and whose
setup slack, +1.137 ns, lies 0.88 ns above the recorded +0.260 ns. Its
other 27 checks passed, drc among them. The top's cell area is 252,749
um2 (release 1.4: 253,293), of which 3,879 um2 are 1,550 diodes.

5 Runs 118 and 119
==================

Run 118 built the top again in run 116's work tree at commit f70721a,
from placement, on run 116's partition, whose stamps were unchanged, at
THREADS=8. ``make signoff`` then ran at commit b0b16b9, which changes
only flow/scripts/signoff.sh (the GDS antenna checks and flat timing
start beside the sign-off runs); its build step found every stage
current. Run 119, ``make signoff`` in a clean clone of f70721a at
THREADS=8, was stopped in the top's routing for want of time: its
partition's final database, DEF, netlist, GDS and LEF and its top's
placed and clocked databases are byte for byte run 118's.

The verdicts of run 118 are given in the following table.

======================  ============================================================
Check                   Verdict
======================  ============================================================
signoff_tg_channel      SIGNOFF PASS, 29 checks
signoff_sika_tg         SIGNOFF FAIL, 29 checks passed; electrical failed on
                        u_ram_a_even.u_sram/dout1[1] at tt (27.65 against 27.56 fF),
                        record failed on setup_slack_ns (+1.006 against +0.260 ns)
ir_sum                  VPWR 0.019 + 0.068 = 0.087%, VGND 0.015 + 0.068 = 0.083%
floorplan, both levels  pass; channels three of 21.76 um
scan_tg_channel         4 chains, 3598 of 3598 scan flops chained, every pattern intact
scan_sika_tg            20 chains, 16821 of 16821 scan flops chained, every pattern
                        intact
fourstate               6 control outputs known at all 360 samples, 76 gate enables
                        known
view_clock              0.2100 to 0.2131 ns at ss against the view's 0.22 ns, least
                        margin 12.0 ps at u_channel_0/clk
port_reference          every reference within its bounds, and within 5.0 ps in flat
                        timing; clk +21.0, -2.6 and -7.3 ps from the mean at ss, tt
                        and ff
power_breakdown         77.489 mW against sign-off's 77.600 mW (-0.14%)
flat_timing             four sessions pass: boundary skew 0.305 ns at ss, 0.132 ns
                        at ff; 1392 budget sides met, least margin +0.065 ns
antenna_gds_tg_channel  pass, highest net 69.5% of its limit (met3, 2654.7 against
                        3821.5)
antenna_gds_sika_tg     pass, highest net 69.8% of its limit (met3, 2059.2 against
                        2952.1)
======================  ============================================================

The top's electrical check fails on one pin at tt in both modes:
u_ram_a_even.u_sram/dout1[1] drives 27.65 fF against the SRAM view's
27.56 fF. Its net, net12500, holds the SRAM's pin, the wire repair
buffer wire18760 (buf_2, 1.73 fF at tt) and the diode ANTENNA_202
(0.88 fF at tt), and its extracted wire is 24.66, 24.94 and 22.11 fF at
ss, tt and ff. The flow's repair on the extracted layout (the ECO stage)
judges slew and load at ss and ff alone, where the net reads 27.33 fF at
ss, so it left the net as routed. The two items stand in
signoff/pending. The record failed on the top's setup slack, +1.006 ns
against the +0.260 ns recorded from release 1.4 (within 0.24 ns): the
worst path is now vec_valid into u_fifo.g_gate[0].u_cg.u_cell/GATE; the
SRAM read paths were not listed. With the
pending rows, ``signoff run signoff/sika_tg.toml --record`` on run 118's
build gave SIGNOFF OPEN (29 checks passed, electrical open) and wrote
the top's figures to runs/signoff.csv.

The top's cell area by class (flow/scripts/area_classes.tcl) is given in
the following table against release 1.4's (run 110).

================  =================  =================  ==========
Class             Release 1.4 (110)  Run 118            Change
================  =================  =================  ==========
logic             57,614             57,481             -133
register          68,073             68,083             +10
wire_repair       39,613             39,363             -250
timing_repair     31,204             31,350             +146
route_and_port    8,812              8,650              -162
clock_buffer      27,110             27,471             +361
clock_gate        1,224              1,229              +5
hold_buffer       7,107              5,141              -1,966
diode             3,018              3,859              +841
spare             9,519              9,827              +308
Cell area         253,293            252,453            -840
================  =================  =================  ==========

The top of run 118 holds 1,542 diodes and 1,288 spare cells. The clock
plan of run 110 held 1,250 spare cells; why the count changed was not
traced.

6 Not done
==========

- The load miss at tt was not repaired in these runs. The ECO stage
  reads tt at the top from commit 8d56ab2, and run 120 repaired the miss
  (Sika-TG run record r26).
- No release was tagged on these runs, since the top read SIGNOFF OPEN;
  ``signoff run --release`` was not run. Release 1.4.1 is built by run
  120.
- The top of release 1.4 was not rebuilt, so the top's net named in the
  report against commit 0e513ab was not measured by the GDS antenna
  check; the check was seen to fail on run 115's partition and on its
  generated case.
- The GDS antenna check reads the ratios of run 115's two reported nets
  1.3% below the report's figures (4122.0 and 4394.0 against 4178 and
  4452), and its third net is not among those reported; the cause of the
  difference was not traced.
- The partition's figures in runs/signoff.csv are release 1.4's; run 118's
  partition passed the record check against them (19 of 19 items), and
  they were not written again.
