=====================================================================
Run record: the SRAMs' clocks, spare cells and clk reference of 1.4
=====================================================================

1 Misses of runs 108 and 109
============================

The clean builds of commit cf47390 (Sika-TG run record r23, section 3)
missed three of the top's targets. Their causes, read from the routed
layout of run 108, are given in the following table.

==================================  ==========================================  ==========================================
Miss                                Cause                                       Change
==================================  ==========================================  ==========================================
Setup +0.155 ns at ss against the   The worst paths were SRAM reads, launched   Each SRAM clock pin's detach buffer, or
goal of +0.20 ns, on the port 0     at the falling edge and taken at the next   the port 1 gate ahead of it, takes its
read of u_ram_a_even into           rising edge. The SRAMs' clocks hung on      clock from the net ahead of its leaf's
ram_rdata_a_even[6]_reg             the leaf nearest their pins behind a        buffer, where that buffer stands, one
                                    buffer or gate of their own: clk0 of        clkbuf_16 earlier (commits e57261f and
                                    u_ram_a_even came 6.249 ns after the        482e262)
                                    falling edge, 1.00 ns after the mean of
                                    the registers (5.250 ns), clk1 of
                                    u_ram_a_odd 1.37 ns after it. The next
                                    ten endpoints, up to +0.528 ns, were
                                    reads of both ports of u_ram_a_even and
                                    u_ram_a_odd
clk reference 0.188 ns before the   The reference ram_rdata_a_odd[12]_reg,      clk counts from u_dist_0/cfg_addr[0]_reg,
mean at ss against the bound of     chosen within 4 ps of the mean on run       the register nearest the mean of run 108
0.06 ns (sdc check,                 107, sat on a leaf that the clock plan of   at every corner (+11.1, +6.0 and +2.0 ps
port_reference); 16 flat edge       cf47390 changed                             at ss, tt and ff), in both SDCs
output sides up to 0.102 ns over
their budget
spare_12_tie 41.1 um from its       Three split repeaters of the clock plan     The spare cells stand FIRM from the start
group against 40 um (floorplan      (clk_split_91_r1, clk_split_93_r1 and       of the clock plan on, so that its
check)                              clk_split_97_r1) landed on spare group 12   buffers are legalized round them
                                    at the west edge, and the legalizer moved
                                    the tie cell 27 um down
==================================  ==========================================  ==========================================

The writes and addresses of the SRAMs, taken at the rising edge, kept
5.5 ns of setup slack and more on run 108 (5.549 ns at u_ram_b_odd's din0,
the least), and the hold at their inputs lay between 0.347 and 2.658 ns,
so an earlier SRAM clock leaves both with room. A reference's name acts
only once the tree is built: the placement of run 110 came out byte for
byte as run 108's.

2 Run 110
=========

Run 110 built the top from placement by ``make sika_tg.final`` at
THREADS=8 in a clone of commit 482e262, on a copy of run 108's build
(partition, kit views and run 108's top stages). The partition's stamps
were unchanged and it was not rebuilt. A first start at commit e57261f
was stopped in routing: its plan moved six of the eight SRAM clock pins,
and left u_ram_a_even's clk0 and u_ram_b_odd's clk0 on leaves that held
their own buffers alone, since it asked for registers on the leaf. Commit
482e262 takes any leaf of the tree builder's tree.

The clock plan of run 110 held 1,250 spare cells FIRM and moved all eight
SRAM clock pins, each to the net of a split buffer (clknet_clk_split_2,
_5, _9, _21 and _22). The flow's own figures after each stage are given
in the following table.

==========================  ============  =========  ===========
Stage                       Setup, ss     Hold, ff   Slew, load
==========================  ============  =========  ===========
Clock tree (estimate)       +0.348 ns     +0.093 ns  -
Global routes               +0.342 ns     +0.054 ns  -
Routed, extracted           +0.226 ns     -0.025 ns  228 pins
ECO, five passes            +0.260 ns     +0.048 ns  0
==========================  ============  =========  ===========

The same stages of run 108 gave +0.182, +0.127 and +0.155 ns of setup.
``signoff`` on the timing, goals and power groups of run 110 (the goals
check reads the bench figures of a whole run and had none) passed
parasitics, electrical, slack, corners, power, exceptions, clocks,
constrained and sdc. Its figures: setup +0.260 ns at ss, hold +0.048 ns
at ff, port skew 0.377 ns, clock slew 121.1 ps at tt, 77.58 mW
(estimate). The worst path is still the port 0 read of u_ram_a_even into
ram_rdata_a_even[6]_reg: clk0 now comes 6.003 ns after the falling edge,
0.246 ns earlier than in run 108, since the buffer drives its pin from
the split buffer's net with 0.367 ns of delay against 0.289, and the
route to the register took 3.436 ns against 3.313.

The own checks of run 110 gave:

- port_reference passes. u_dist_0/cfg_addr[0]_reg lies 28.9, 24.6 and
  17.3 ps before the view mean at ss, tt and ff (40 ps earlier at ss
  than in run 108, within the bound of 60 ps).
- The top's floorplan check passes, spare groups among them: 68 groups,
  each within 40.0 um.
- Flat timing passes in both modes: setup +0.260 ns (ss), hold +0.048 ns
  (ff), boundary skew 0.448 ns at ss against 0.5 ns (u_dist_3's
  cyc_valid_reg to u_channel_3's in_valid_reg), and all 1392 partition
  budget sides met in the four placements, the least margin +0.100 ns at
  u_channel_1's edge_fine[25] (maximum, ss) and +0.066 ns at
  u_channel_3's edge_fire[0] (minimum, ff).

3 Cell area of the top
======================

The top's cell area is 253,293 um2 on run 110, 5.6% above release 1.2's
239,884 um2 against the 2% that release 1.4's targets allow. Run 114
built release 1.2 again from its tag (``make tg_channel.final
tg_channel.abstract sika_tg.final`` at THREADS=8 in a clean clone of
v1.2), and its top came out at 239,884 um2, the released figure. The
classes of both tops by ``flow/scripts/area_classes.tcl`` on their final
databases are given in the following table.

================  =================  =================  ==========
Class             Release 1.2 (114)  Release 1.4 (110)  Change
================  =================  =================  ==========
logic             56,704             57,614             +910
register          68,047             68,073             +26
wire_repair       40,190             39,613             -577
timing_repair     30,549             31,204             +655
route_and_port    8,489              8,812              +323
clock_buffer      19,409             27,110             +7,701
clock_gate        1,139              1,224              +85
hold_buffer       3,453              7,107              +3,654
diode             2,295              3,018              +723
spare             9,609              9,519              -90
Cell area         239,884            253,293            +13,409
================  =================  =================  ==========

Clock buffers (1,063 to 1,342 cells) and hold buffers (346 to 711)
make 85% of the growth. Release 1.4's clock buffers stand in the gated
groups' own trees, the repeaters of far gates, the buffers of far
registers and the split repeaters; the count of each kind was not
compared with release 1.2's. Why the hold buffers doubled
was not traced. Logic, registers, repair buffers and the routes round
the SRAMs changed by less than 4% each.

4 Clean builds, runs 111 and 112
================================

Runs 111 and 112 are ``make signoff`` in two clones whose build folders
began empty, side by side at THREADS=8. They were cloned at e57261f and
moved on to 482e262 while the partition was routed, before any stage of
the top. Their final databases, netlists and GDS of both levels are byte
for byte the same, and the same as run 110's, SPEF included but for the
date line; the partition is run 108's. Their verdicts were the same, and
are given in the following table.

======================  ============================================================
Check                   Verdict
======================  ============================================================
signoff_tg_channel      SIGNOFF PASS, 28 checks
signoff_sika_tg         SIGNOFF FAIL, 29 checks passed, the record failed:
                        excepted_endpoints 504 against 712 recorded from run 107
ir_sum                  VPWR 0.019 + 0.068 = 0.088%, VGND 0.015 + 0.068 = 0.083%
floorplan, both levels  pass; channels three of 21.76 um
scan_tg_channel         4 chains, 3598 of 3598 scan flops chained, every pattern intact
scan_sika_tg            20 chains, 16821 of 16821 scan flops chained, every pattern
                        intact
fourstate               6 control outputs known at all 360 samples, 76 gate enables
                        known
view_clock              0.2090 to 0.2117 ns at ss against the view's 0.22 ns, least
                        margin 11.0 ps at u_channel_0/clk
port_reference          every reference within its bounds, and within 5.0 ps in flat
                        timing
power_breakdown         77.449 mW against sign-off's 77.577 mW (-0.17%)
flat_timing             four sessions pass: boundary skew 0.448 ns at ss, 0.161 ns
                        at ff; 1392 budget sides met, least margin +0.066 ns
======================  ============================================================

The top's figures were then recorded by ``signoff run signoff/sika_tg.toml
--record`` on run 110's build, byte for byte the same, which passed with
every other check (29), and the partition's by the same run of
signoff/tg_channel.toml (27 passed, the record written). The excepted
endpoints fell from 712 to 504 when the shift mode gave the edge outputs
clocked delays in place of the 50 ns maximum delay (commit cf47390).

The release commit differs from 482e262 in the documents, in
runs/signoff.csv, in flow/scripts/area_classes.tcl, which no stage runs,
and in one comment of the clock plan, which gave the SRAMs' clock as 1.2
to 1.3 ns after the mean, measured against run 107's mean. No stage's
result depends on them.

5 Release
=========

Commit 5890766 carries the record and is tagged v1.4. Run 112's clone,
moved to it, gave SIGNOFF PASS for signoff/tg_channel.toml (28 checks)
and for signoff/sika_tg.toml (30 checks, the record among them) under
``signoff run --release``; ``signoff lock`` in the work tree gave LOCK
PASS (63 files). ``make handoff`` on run 111's build, moved to the same
commit, wrote the 106 hand-off files (299 MB): views that agree with the
final DEFs, the top's GDS holding the partition's layout, every plain SDC
within 0.0 ps of the final database in both modes at three corners, the
flat timing reports of the run, the partition's budgets for 177 ports and
the top's pin orders equal to doc/pins. A clean clone of 5890766 passed
``.ci/run`` with an empty HOME.

6 Build of the tag, run 113
===========================

Run 113 is ``make signoff`` at THREADS=8 in a clone of tag v1.4 whose
build folder began empty. Its final databases, DEFs, netlists and GDS of
both levels are byte for byte those of runs 110 to 112, and its SPEF
differ in the date line alone. Every verdict passed: SIGNOFF PASS for
tg_channel (28 checks) and sika_tg (30 checks, the record among them),
and every own check, with the figures of section 4. ``make signoff``
ended with ``signoff: PASS``.
