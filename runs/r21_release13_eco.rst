==================================================================
Run record: STATUS.RANGE_LOW on release 1.2's spare cells (ECO 2)
==================================================================

1 Purpose
=========

Release 1.3 adds STATUS[6] RANGE_LOW (Sika-TG specification, section
7.1) to the released top of 1.2 as a change in the metal layers alone.
The RTL, specification, interface, model, bench and cases change in one
patch, eco/sika_tg-eco2.patch, which ``make eco ECO=sika_tg-eco2``
applies to a copy. The ECO stage (flow/eco.mk, with the settings of
eco/sika_tg-eco2.mk) maps the changed cones onto release 1.2's spare
groups, splits long nets at the groups' drivers, repairs antennas with
jumpers and the groups' diodes, and judges the routed result. Runs 90 to
94 develop the mapping on release 1.2's top, built by make in the main
work tree from the same inputs as runs 86 to 89, at THREADS=8. Runs 97
and 98 are release builds of the record's inputs, and runs 99 and 100
the release builds of the tag v1.3.

2 Runs
======

The runs are listed in the following table. Slack is the ECO stage's own
on the extracted layout, or ``signoff``'s where the row says so.

===  ==========================================================  ==============================================
Run  Change                                                      Result
===  ==========================================================  ==============================================
90   spares alone, no repeater: 7 gates and the register in       stage stops: 29 pins on 7 nets over 0.5 ns,
     5 groups, cut at released nets proved equal                  worst period_scaled[19] 0.77 ns and net12035
                                                                  0.76 ns (taps), eco2_n6 0.54 ns; no antenna
91   nets over 0.4 ns on the placement estimate split at the      stage stops: _03276_ 0.62 ns (a 129 um leg
     nearest free spare driver, beside the released pin nearest   from an inv_2's route to spare_21_09_buf_8),
     to the new loads; spare diodes after one jumper round        net13973 0.53 ns (not split, under 0.4 ns on
                                                                  the estimate); two antenna nets cleared by
                                                                  spare diodes
92   cuts also at released nets of the inverse function, ranked   stage stops: _02277_ 0.55 ns (a nor4_4 output,
     by their pin nearest to the logic; near or far split;        64 um leg to spare_66_08_buf_2), net13973
     nets judged on their global routes at 0.45 ns                0.52 ns (0.45 ns missed it too)
93   cuts prefer a buffer or inverter of size 2 or more; judge    stage stops: eco2_n3 0.51 ns, a nor2_1 output
     at 0.40 ns                                                   split once at a buf_8 25.5 um away and again
                                                                  at one 49.4 um away
94   new nets split first, a net whose only load is its           0 pins over slew or load, 0 antenna nets, no
     repeater is not split again                                  cell added; setup +0.913 ns, hold +0.059 ns
95   ``signoff run`` on run 94, logic, timing, layout and decks   23 checks PASS: frozen (base layers, pins, pin
                                                                  order, outline, clock tree), equiv, rtl,
                                                                  slack, electrical, antenna, drc, lvs, ir;
                                                                  setup +0.916 ns, hold +0.059 ns (estimates)
96   run 94's stage again with the list of taken spares, and      floorplan (17 spares taken), scan (20 chains,
     the own checks on it; ``signoff run`` function checks of     every pattern intact), four-state on netlist
     the variant; hand mutants of the changed lines               and RTL, IR sum 0.105%, flat timing (skew
                                                                  0.442 ns) pass; design, bench (12 runs),
                                                                  coverage, mutants PASS; 17 of 17 hand mutants
                                                                  killed
97   ``make signoff`` in a clean clone of 5beb0bd, THREADS=8      see section 6: all pass but the variant's
                                                                  record check (no row yet)
98   the same in a second clone, side by side                     byte for byte as run 97
99   ``make signoff`` in a clean clone of c4beb4d, THREADS=8      see section 6: every verdict passes, SIGNOFF
     (the tag v1.3)                                               PASS at both levels and on the variant (32
                                                                  checks); --release and make handoff pass
100  the same in a second clone, side by side                     byte for byte as run 99 and as runs 97 and 98
===  ==========================================================  ==============================================

Runs 91 and 92 were each preceded by a run that stopped on a fault of
the stage script itself (a Tcl substitution in the diode step, a
variable of the added-cell branch), before any result; they are not
counted.

Four runs stopped (runs 90 to 93) before run 94 passed, where the
change's rule allows three attempts before cells may be added. Each stop
gave the net, its driver, length and slew, and each next run changed the
mapping for that cause: a driver chain on the long new nets (run 91),
another tap point of the inverse function and a better judge (run 92),
another tap point with a stronger driver (run 93), and the order of the
splits (run 94). No cell was added in any of them.

3 The change and its cut
========================

The patched netlist differs from the released one in one new register
(u_regs.status_range_low_reg) and one changed data pin, the response
register hs_rdata[6]_reg/D of the crossing. The stage's random words
did not tell the changed read data from the released one in any of 4096
words, because only a STATUS read decode reaches the new term. A pin
whose cone reads a new register is therefore a changed sink, and a net
that reads one has no released match. The patched RTL keeps the read
data ahead of the new term and the STATUS decodes as nets of their own,
so that the cut stays small: 2 patched cells for the read data and 4
for the next state, against 26 read-path cells (45 spare gates) when the
new term joined the read multiplexer.

The spares that run 94's stage took are listed in the following table,
with the distance from the logic that each joins (the mapping report).

=====================  =======  ========  ===========================================================
Spare                  Cell     Distance  Function
=====================  =======  ========  ===========================================================
spare_61_clk_dfrtp_1   dfrtp_1  32.7 um   the register, on clknet_leaf_5_clk_regs, reset by net13921
spare_67_01_nor2_1     nor2_1   67.6 um   n3 = ~(net13973 | period_scaled[19]), the set term
spare_67_00_nand2_1    nand2_1  14.5 um   n4 = ~(_04253_ & net13656), the clear decode
spare_67_03_or2_1      or2_1    25.0 um   n5 = _02280_ | n4
spare_64_07_a21o_1     a21o_1   24.7 um   n6 = (register & n5) | n3, the next state
spare_61_06_mux2_1     mux2_1   38.5 um   n0 = register & _04253_, the read term (A0 tied low)
spare_60_06_mux2_1     mux2_1   31.7 um   n1 = net11656 & ~net11350 (A1 tied low)
spare_58_07_a21o_1     a21o_1   34.0 um   n2 = (n0 & n1) | net10584, into hs_rdata[6]_reg/D
=====================  =======  ========  ===========================================================

net13973 is the inverse of range_event, and net13656 and _04253_ are
taken in the inverse function of the patched decodes. The drivers and
diodes that run 94 took are listed in the following table, with the
half-perimeter of each net, its extracted wire capacitance and the slew
at its driver at ss (run 96's layout).

=====================  =======  ==============================  ==========  ==========  ========
Spare                  Cell     Net                             HPWL        Wire        Slew
=====================  =======  ==============================  ==========  ==========  ========
spare_26_08_buf_2      buf_2    eco2_repeat_4 (period_scaled)   7.3 um      0.9 fF      0.084 ns
spare_26_09_buf_8      buf_8    eco2_repeat_7 (to group 67)     369.8 um    83.7 fF     0.225 ns
spare_58_08_buf_2      buf_2    eco2_repeat_1 (to hs_rdata)     204.8 um    34.6 fF     0.287 ns
spare_60_08_buf_2      buf_2    eco2_repeat_3                   141.6 um    24.7 fF     0.219 ns
spare_66_08_buf_2      buf_2    eco2_repeat_6 (net11656 tap)    158.6 um    31.8 fF     0.273 ns
spare_67_08_buf_2      buf_2    eco2_repeat_2                   73.1 um     16.4 fF     0.159 ns
spare_67_09_buf_8      buf_8    eco2_repeat_5 (_04253_ tap)     157.3 um    31.7 fF     0.114 ns
spare_51_14_diode_2    diode_2  net13921, u_cdc.busy_reg/RESET  -           -           -
spare_60_11_diode_2    diode_2  eco2_repeat_6, mux2 input A0    -           -           -
=====================  =======  ==============================  ==========  ==========  ========

The gates' own nets ran 4 to 79 um at 0.06 to 0.30 ns, and the
register's output 84.6 um at 0.355 ns. Every driver stayed inside the
reach of specification section 11.1.1 (buf_2 195 um, buf_8 708 um at
0.4 ns): the buf_2 at 204.8 um of half-perimeter reached 0.287 ns,
because the table's 0.21 fF/um and 10 fF of pins lie above the 0.17 to
0.23 fF/um and single loads measured here.

4 What stopped the earlier runs
===============================

Every stop lay on a released net that the change tapped, or on the
first leg of a new net. A tap joins a released route and adds its leg to
the nearest group, and on the top's 200 um grid the east half of the
central band (the u_period registers near x 750 um, y 1400 um) lies 130
to 165 um from every group. The released driver was sized for its own
wire: an inv_2 at 0.38 ns (_03276_) and a nor4_4 at 0.28 ns (_02277_)
crossed 0.5 ns with a leg of 64 to 129 um, and a buf_2 already at 0.44
ns over 186 um (net13973) crossed it with the nor2's pin alone.

The fixes of runs 92 to 94 are in flow/scripts/eco_cones.py and
flow/scripts/eco_route.tcl. A cut takes a released net of the inverse
function where that lies nearer (net13656, whose buf_4 route passes
groups 66 and 67, in place of _03276_), prefers a buffer or inverter
driver of size 2 or more (net11656, the buf_2 after the nor4_4, in place
of _02277_), and the nets are judged on their global routes at 0.40 ns, since the
placement estimate had put net13973 under 0.4 ns and the global route
under 0.45 ns, against 0.52 to 0.53 ns extracted. net13973 stayed as the
tap of range_event, since its route ends 19 um from group 67 and its
other forms lie beside the u_period registers, 140 um from any group.
In run 94 its driver read 0.42 ns (0.44 ns on release 1.2's top), with
the nor2 at group 67 and its output split at once.

5 Touched paths
===============

The slack of each pin that the change reaches is listed in the
following table, at ss (setup) and ff (hold), before on release 1.2's
top and after on run 94's.

=============================  =============  ============  ============  ===========
Pin                            Setup before   Setup after   Hold before   Hold after
=============================  =============  ============  ============  ===========
hs_rdata[6]_reg/D              +2.899 ns      +2.024 ns     +0.691 ns     +0.566 ns
spare_61_clk_dfrtp_1/D         -              +4.266 ns     -             +0.393 ns
spare_61_clk_dfrtp_1/RESET_B   -              +9.769 ns     -             +0.337 ns
whole top                      +0.916 ns      +0.916 ns     +0.058 ns     +0.059 ns
=============================  =============  ============  ============  ===========

The top's worst paths are not among them (``signoff``, run 95). The
change touched 33 nets, which the [frozen] goal derives, and the
detailed router moved 14 more, 47 in all by the stage's count against
the bound of 66. ``signoff``'s frozen check counts 49 nets rerouted
(nets_rerouted, runs 97 to 100); the two counts were not
compared net by net.

6 Release builds
================

Runs 97 and 98, ``make signoff`` in two clean clones of commit 5beb0bd
from empty build folders, side by side at THREADS=8, gave byte-identical
final DEFs and GDS at both levels and on the changed top (sika_tg-eco2
DEF 7a9733c7, the same as the work tree's run 96), with SIGNOFF PASS for
tg_channel (29 checks) and sika_tg (31 checks) and every own check
passing on the base and on the changed top. The changed top's sign-off
failed only its record check, since runs/signoff.csv had no row for it
yet. The row was then written by ``signoff run --record`` on run 96's
byte-identical build (SIGNOFF PASS, 31 checks, setup +0.916 ns, hold
+0.059 ns, estimates) and committed in 3bdaf05.

A trial of ``make handoff`` on run 97's build then stopped twice: the
flat reports' check took only the base top's title, and the pin orders'
comparison took the first line of each file, which names the DEF it was
written from. Commits 687b832 and c4beb4d mend both (Sika-TG
integration notes, section 8); neither file is read by ``make signoff``.

Runs 99 and 100 are ``make signoff`` in two clean clones of commit
c4beb4d, the release commit, from empty build folders, side by side at
THREADS=8 (14:59 to 17:15). Every stage database, final DEF, netlist and
GDS of both levels and of the changed top is byte for byte the same in
the two runs, the partition's timing views and the patched copy's
sources too, and the SPEF files differ only in their ``*DATE`` line. The
final files are those of runs 97 and 98, as the following table shows
by the first digits of their MD5 sums.

============  ============  ============  ============  ============
Level         7_final.def   7_final.gds   7_final.v     7_final.odb
============  ============  ============  ============  ============
tg_channel    b764918b      1916f581      0f0a174e      cba8813d
sika_tg       3214e4e4      6a5c623e      2b92531b      28db5bc8
sika_tg-eco2  7a9733c7      8c9f293d      c7c98036      e98fc4c5
============  ============  ============  ============  ============

Every verdict of ``make signoff`` passed in both runs. They are listed
in the following table, with run 99's figures; run 100's are the same.

=====================  ========  ===============================================================
Step                   Verdict   Result
=====================  ========  ===============================================================
signoff_tg_channel     PASS      SIGNOFF PASS, 29 checks; setup +0.253 ns, hold +0.085 ns
signoff_sika_tg        PASS      SIGNOFF PASS, 31 checks; setup +0.916 ns, hold +0.058 ns
signoff_sika_tg_eco2   PASS      SIGNOFF PASS, 32 checks, record included; setup +0.916 ns,
                                 hold +0.059 ns, power 96.18 mW (estimates); cells added,
                                 removed, moved, resized 0; 49 nets rerouted (bound 66)
ir_sum, eco2_ir_sum    PASS      VPWR 0.015 + 0.090 = 0.105%, VGND 0.014 + 0.091 = 0.105%
floorplan, eco2        PASS      both levels and the changed top, with its 17 taken spares;
                                 three channels of 21.76 um
scan, eco2_scan        PASS      4 chains of the partition, 20 of the top and of the changed
                                 top, 16,707 scan flops chained, every pattern intact
fourstate, eco2        PASS      6 control outputs known through both resets on the RTL and the
                                 patched RTL; 5 on the changed top's netlist, where scan_out
                                 counts as a data output (360 data misses, as in runs 97, 98)
view_clock             PASS      least margin 3.3 ps at u_channel_0/clk, ss
flat_timing, eco2      PASS      4 sessions each; changed top setup +0.301 ns (ss), hold
                                 +0.059 ns (ff), boundary skew 0.442 ns, 1392 budget sides met
=====================  ========  ===============================================================

On run 99's build, ``signoff run --release`` gave SIGNOFF PASS for
signoff/tg_channel.toml (29 checks) and signoff/sika_tg-eco2.toml (32
checks), and on run 100's build for signoff/sika_tg.toml (31 checks).
``make handoff`` on run 99's build wrote 106 files (297 MB), and each of
its checks passed (Sika-TG integration notes, section 8). The tag v1.3
is on c4beb4d.

7 Pictures
==========

runs/images/sika_tg-eco2_region.png is the stage's picture of the
change's region (flow/scripts/eco_image.tcl on run 96's layout): the
mapped spares in green and the touched nets in cyan.
