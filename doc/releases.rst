=======================
Sika-TG release history
=======================

1 Design
========

Sika-TG is the 16-channel, frequency-agile edge timing generator of a
tester's pin-electronics ASIC, in sky130hd at 83.3 MHz (12.0 ns at ss,
1.60 V, 100 C). The top level ``sika_tg`` contains four 512 x 32 profile
SRAMs and four instances of the hardened channel partition ``tg_channel``,
four pins each. A release is signed off with ``signoff run`` at both
levels and tagged on the commit that records it. Slack and skew are read
from extracted parasitics with 5% derates and 0.36 ns setup uncertainty,
as ``signoff`` reads them. Every timing and power figure of the top level
rests on the SRAMs' typical-only view and is an estimate.

2 Release 1.0
=============

Release 1.0 is tagged v1.0 on commit f7d735d and was superseded by
release 1.0.1. ``make signoff`` and ``make handoff`` were run in a clone
at commit 50b5c02 whose build folder began empty (run 40). ``signoff run
--release`` was then run at both levels on that build in the working tree
at commit 8128749.

The verdicts and figures of those release runs are given in the following
table.

==========  =======================  ====================  ====================  ===================  ===========
Level       Verdict with --release   Setup                 Hold                  Power (tt)           Cell area
==========  =======================  ====================  ====================  ===================  ===========
tg_channel  SIGNOFF PASS, 29 checks  +0.381 ns             +0.089 ns             11.35 mW             260,582 um2
sika_tg     SIGNOFF PASS, 31 checks  +0.018 ns (estimate)  +0.052 ns (estimate)  90.39 mW (estimate)  218,939 um2
==========  =======================  ====================  ====================  ===================  ===========

3 Release 1.0.1
===============

3.1 Build and verdict
---------------------

Release 1.0.1 is tagged v1.0.1 on commit 4c3ce7b. It is the build of run
45 (Sika-TG run record r13), made by ``make signoff`` and ``make
handoff`` in a clone at commit 3566c78 whose build folder began empty,
with the sign-off lock copied in. The tagged commit differs from 3566c78
only in records and documents.

The verdicts and figures of run 45 are given in the following table.

==========  =======================  ====================  ====================  ===================  ===========  =====================
Level       Verdict                  Setup                 Hold                  Power (tt)           Cell area    Spares
==========  =======================  ====================  ====================  ===================  ===========  =====================
tg_channel  SIGNOFF PASS, 29 checks  +0.326 ns             +0.074 ns             11.93 mW             263,959 um2  30 groups, 360 cells
sika_tg     SIGNOFF PASS, 31 checks  +0.047 ns (estimate)  +0.064 ns (estimate)  93.83 mW (estimate)  223,198 um2  38 groups, 462 cells
==========  =======================  ====================  ====================  ===================  ===========  =====================

Every check of the project's own passed in run 45, and the sign-off
pending list was empty. ``make handoff`` wrote all 44 files, with the
check of the merged GDS (the partition's 78,410 cells under the four
instances) and the timing check of the plain SDCs, which came within
0.0 ps of the final database at every corner in both modes. ``signoff run
--release`` on run 45's build in its clone gave SIGNOFF PASS for
tg_channel (29 checks) and sika_tg (31 checks).

3.2 Changes
-----------

Release 1.0.1 added the following to release 1.0:

- spare cell groups at both levels
- hand-off constraints in plain SDC, with a timing check of their own
- a check of the partition views' clock transition against the top's
  trunk
- slew and load miss lists that hold every pin over its limit

4 Release 1.1
=============

4.1 Build and verdict
---------------------

Release 1.1 is tagged v1.1 on commit b97dca1. It is the released top of
1.0.1 with the change made by ``make eco1``, and the build of run 52
(Sika-TG run record r14). Run 52 was ``make signoff`` in a clone at
commit 082b0e1 whose build folder began empty, with the sign-off lock
copied in, and the tagged commit differs from 082b0e1 only in records and
documents. Run 52 rebuilt both levels byte-identical to release 1.0.1 and
the ECO top byte-identical to run 50. It gave SIGNOFF PASS for the
partition (29 checks), the top (31 checks) and the variant sika_tg-eco1
(32 checks, the record check among them), and every check of the
project's own passed.

An earlier clean run at commit 5cdabfa (run 51) failed the top's setup by
0.074 ns, because the top's placement stage does not repeat exactly
(section 4.7).

The verdict and figures of the variant are given in the following table
against the released top of 1.0.1. Its timing and power figures are
estimates.

=====================================  ==============================  ==============================================
Figure                                 Release 1.0.1 (run 45)          Release 1.1 (runs 50 and 52)
=====================================  ==============================  ==============================================
Verdict                                SIGNOFF PASS, 31 checks         SIGNOFF PASS, 32 checks with the record
                                                                       (sika_tg-eco1, run 52)
Setup, hold                            +0.047 ns, +0.064 ns            +0.030 ns, +0.063 ns
Power (tt)                             93.83 mW                        93.88 mW
Cell area                              223,198 um2                     223,911 um2
Cells added, removed, moved, resized   -                               67 (bound 83), 0, 0, 0, and 60 antenna diodes
                                                                       besides
Nets rerouted                          -                               289 (bound 388)
Flat timing across both levels         setup +0.052 ns, hold           setup +0.030 ns, hold +0.063 ns, skew 0.468 ns
                                       +0.064 ns, skew 0.460 ns
=====================================  ==============================  ==============================================

4.2 Change at the ports
-----------------------

Release 1.1 changed the response to an APB write that is in flight when
``rst_n`` asserts. The write completes with OKAY when it was performed and
ends with PSLVERR when it was not (Sika-TG specification, section 8.1, and
Sika-TG interface, section 6). Release 1.0.1 ended such a write with
PSLVERR unless the pclk side had already seen its acknowledge, also when
the write had been performed.

The specification states three limits of the new outcome, in each of
which a performed write can still end with PSLVERR. They are an
assertion in a window of 6.2 to 7.9 ns at ss before a time set's commit
edge, a transfer held through ``presetn``, and functional use in scan
mode. The pins, the arcs of the timing views, the registers and every
other outcome stayed as in release 1.0.1.

4.3 Change on the layout
------------------------

The RTL of both levels (TIME_SETS = 4) stayed frozen as in release 1.0.
The top of release 1.1 was changed by the patch eco/sika_tg-eco1.patch,
applied to a copy of the RTL, and ``make eco1`` made the change on the
released top of 1.0.1, on its spare cells. It took 46 spare gates and 7
spare flops in 14 groups. The spares alone missed the 0.5 ns slew limit,
so 67 buffers and 60 antenna diodes were added in free sites (Sika-TG
integration notes, section 10). No released cell was moved, removed or
resized, 289 nets were rerouted, and the partitions, the SRAMs, the pins
and the outline were not changed.

Run record r14 gives the spares and cells mapped, the nets rerouted, the
slack of each changed pin before and after, and a picture of the changed
region.

``make check`` of release 1.1 also applied the patch to a copy (``make
eco1-source``), ran the design, bench, mutant and coverage checks of the
variant on that copy, and showed the patched bench failing on its two bad
cases. These were the resets run on the RTL of release 1.0.1 and a sweep
with a wrong commit edge on the patched RTL.

4.4 Hand-off
------------

Run 50's ECO database and netlist are byte-identical to run 52's. On run
50's build, ``signoff run`` on the sign-off configuration sika_tg-eco1
with ``--release`` gave SIGNOFF PASS (32 checks), and ``make handoff
HANDOFF_VARIANT=eco1`` wrote the 44 hand-off files of release 1.1
(285 MB). The top's LEF was identical to that of release 1.0.1, and every
plain SDC came within 0.0 ps of the ECO layout's timing.

4.5 State at release
--------------------

The state of each item at release 1.1 is given in the following table.
The figures come from run 45 unless another run is named.

====================================  ==========================================================================
Item                                  State
====================================  ==========================================================================
RTL, both levels (TIME_SETS = 4)      frozen since release 1.0, with the top of release 1.1 changed by the patch
                                      eco/sika_tg-eco1.patch applied to a copy
Release 1.1 (``make eco1``)           SIGNOFF PASS of sika_tg-eco1, 31 checks (run 50), with 46 spare gates and 7
                                      spare flops in 14 groups, 67 buffers and 60 diodes added, no released cell
                                      moved, removed or resized, 289 nets rerouted, setup +0.030 ns and hold
                                      +0.063 ns (estimates)
Testbench (12 runs), reference model  pass on the RTL and on both levels' netlists
Spare cells                           partition 30 groups, 360 cells (1.4% of its synthesized cells), every
                                      register within 100.8 um of a group, and top 38 groups, 462 cells (5.3% of
                                      its synthesized cells), every register within 150 um (run 41, Sika-TG
                                      specification, section 11.1)
Sign-off of tg_channel                SIGNOFF PASS, 29 checks, the lock check among them (run 45)
Sign-off of sika_tg                   SIGNOFF PASS, 31 checks (run 45)
Flat timing across both levels        passes with setup +0.052 ns (ss), hold +0.064 ns (ff) and boundary skew
                                      0.460 ns (limit 0.5), every budget met (run 45)
Project's own checks                  IR sum, floorplans with spare reach, channel widths, scan shift of both
                                      levels (spares passed by name), four-state, view clock and flat timing
                                      pass (run 45)
Hand-off views                        ``make handoff`` in run 45's clone wrote 44 files (284 MB), and each plain
                                      SDC, timed in ``sta`` on the hand-off netlist, SPEF and views, matched the
                                      final database within 0.0 ps at ss, tt and ff in both modes
====================================  ==========================================================================

4.6 Targets and results
-----------------------

The targets of the specification were last measured against release
1.1. Run 52 rebuilt both levels byte-identical to release 1.0.1, so the
table holds the figures of run 45, and the ECO top's own figures are
those of section 4.1. The targets and results are given in the following
table.

==============================  =================================  ===============================================  ========================
Target                          Limit                              Measured                                         Source
==============================  =================================  ===============================================  ========================
Setup, partition                slack >= 0 at 12.0 ns, ss          +0.326 ns                                        run 45, signoff
Hold, partition                 slack >= 0, every corner           +0.074 ns (ff)                                   run 45, signoff
Setup, top level                slack >= 0 at 12.0 ns, ss          +0.047 ns (estimate)                             run 45, signoff
Hold, top level                 slack >= 0, every corner           +0.064 ns (ff, estimate)                         run 45, signoff
Clock slew, top level           <= 150 ps at tt                    met, 130 ps                                      run 45, signoff
Slew and load, top level        <= 0.5 ns, Liberty load limits     met, no pin over                                 run 45, signoff
Flat timing across both levels  closes, flat skew <= 0.5 ns        passes with setup +0.052 ns (ss), hold           run 45, make flat-timing
                                                                   +0.064 ns (ff) and boundary skew 0.460 ns
                                                                   (limit 0.5), every budget met
Partition budgets               one set holds in all four          all 1392 port sides met, least margin            run 45, make flat-timing
                                placements                         +0.161 ns (edge output minimum, ff)
Partition utilization           50%, fixing the outline at RTL     outline fixed at 50%, and the cells fill 50.8%   run 45, signoff and
                                freeze                             of the rows (cell area 263,959 um2) with         check_floorplan.tcl
                                                                   repair, hold buffers and spares
Plain channels                  <= 25 um                           three of 21.76 um, no row or cell                run 45,
                                                                                                                    check_floorplan.tcl
Static IR drop per rail         <= 3% (1.0% partition, 2.0% top)   VPWR 0.015% + 0.090% = 0.105%, VGND 0.016% +     run 45, signoff and
                                                                   0.090% = 0.106% (estimate)                       make ir-sum
Vector-to-edge latency          <= 15 clocks                       15                                               bench, +test=latency
Fail-bus latency                exactly 2 clocks                   2 in every run                                   bench
Vector rate                     <= 4000 clocks per 1000 vectors    3986                                             bench, +test=workload
Partition size                  plan 18,000 cells, limit 36,000    25,267 synthesized                               run 45, signoff
Top-level own size              plan 10,000 cells, limit 20,000    8,637 synthesized                                run 45, signoff
Power                           -                                  partition 11.93 mW, top with partitions          run 45, signoff
                                                                   93.83 mW (estimate), tt
==============================  =================================  ===============================================  ========================

4.7 Known weaknesses
--------------------

The weaknesses known at release 1.1 that belong to its change, or that
decide whether its build repeats, are the following.

- The top's placement stage does not repeat exactly at THREADS=8. The
  clean runs 51 and 52 and four trials from the same grid database gave
  4796 or 4797 mirrored cells in detailed placement, at the 1.0.1 commit
  as well. The 4797 outcome (run 51) ends with the period path at
  -0.074 ns after the ECO passes, so ``make signoff`` from a clean
  checkout reproduces the releases only when placement takes the released
  outcome, as runs 44, 45 and 52 did.
- Release 1.1's ECO meets the slew limit with little margin on released nets beside
  its new wires. On run 51's top one such net reached 0.5005 ns by
  coupling, which the stage does not repair because it judges the touched
  nets alone.
- The change is not in the metal layers alone. The spares are _1 cells at
  a 200 um pitch, which cannot carry a change across 14 groups within the
  0.5 ns slew limit, so 67 buffers and 60 diodes were added in free sites.
  The base layers change there, and no released cell moves.
- The new registers are spare flops outside the scan chains, so their
  logic is tested in func mode alone. The four-state check of a netlist
  judges scan_out as a data output, because 18 of the 20 chains end on
  data registers without reset.
- The patched bench reaches each landing edge on the RTL. The window
  before a time set's commit edge rests on flat timing, not on a
  simulation with delays.

5 Release 1.2
=============

5.1 Build and verdict
---------------------

Release 1.2 is tagged v1.2 on commit e4d92ec, the commit that added
this section. It is a new base, rebuilt from rtl/, and the build of runs
86 and 87 (Sika-TG run record r20).
Both ran in clones whose build folders began empty, with the sign-off
lock copied in, side by side at THREADS=8, at the inputs of commit
07ff635, and ``make signoff`` at commit 6691fa1 found every stage up to
date. The tagged commit differs from 6691fa1 only in records and
documents. Both runs gave byte-identical stage databases, final DEFs,
netlists and GDS at both levels. ``signoff run --record`` on run 86's
build wrote the sign-off record, ``make signoff`` gave SIGNOFF PASS for
the partition (29 checks) and the top (31 checks, the record check
among them) in both runs, and every check of the project's own passed.
Runs 88 and 89 then ran ``make signoff`` in two clean checkouts of the
tag from empty build folders, side by side, and repeated runs 86 and 87
byte for byte at every stage of both levels, with the same verdicts and
figures.

The verdicts and figures of release 1.2 are given in the following
table against the base of releases 1.0.1 and 1.1 (run 45). The top's timing and power
figures are estimates.

==============================  ==============================  ==============================================
Figure                          Release 1.0.1 base (run 45)     Release 1.2 (runs 86 and 87)
==============================  ==============================  ==============================================
Partition verdict               SIGNOFF PASS, 29 checks         SIGNOFF PASS, 29 checks
Partition setup, hold           +0.326 ns, +0.074 ns            +0.253 ns, +0.085 ns
Partition power (tt), area      11.93 mW, 263,959 um2           11.89 mW, 264,665 um2
Top verdict                     SIGNOFF PASS, 31 checks         SIGNOFF PASS, 31 checks
Top setup, hold                 +0.047 ns, +0.064 ns            +0.916 ns, +0.058 ns
Top clock pin slew (tt)         130 ps                          119.7 ps
Top power (tt), cell area       93.83 mW, 223,198 um2           96.18 mW, 239,884 um2
Top synthesized cells           8,637                           11,426
Flat timing across both levels  setup +0.052 ns, hold           setup +0.301 ns, hold +0.058 ns, skew 0.443 ns,
                                +0.064 ns, skew 0.460 ns        least budget margin +0.170 ns
==============================  ==============================  ==============================================

5.2 Changes
-----------

Release 1.2 changes the design and its flow as follows. The ports,
registers and function are those of release 1.1.

- The RTL carries release 1.1's write outcome at a clk-domain reset
  (section 4.2), which release 1.1 made by ECO.
- The top's long paths are restructured to the stage budgets of the
  Sika-TG specification, section 13.3: radix-4 multiplier rows, a
  carry-select second stage of 21 bits in place of a 40-bit add, a
  distribution copy of period_scaled for the four banks and read
  controls free of the vec_valid pin, with the top mapped by ABC's dch
  and map under 3.0 ns (Sika-TG run record r17). Top setup rose from
  +0.047 ns to +0.916 ns.
- Every spare group carries buffer and inverter drivers and antenna
  diodes, so that a change can reach across groups (Sika-TG
  specification, section 11.1, and run record r16).
- Placement and the clock tree repeat byte for byte at a pinned thread
  count (run record r15), and the GDS carries no dates (run record r19).
- The top's clock plan splits long tree levels with repeaters along
  routes clear of the SRAMs, counts leaves with dummy loads, and moves
  registers behind a block from their leaf (run record r19).
- The top's ECO stage repairs slew and load on the extracted layout in
  up to five passes, splits far loads halfway along routes clear of the
  blocks, and puts a buffer beside any gate still over the antenna rules
  after two rounds of diodes (run records r19 and r20).

5.3 Hand-off
------------

On run 87's build, ``make handoff`` wrote the 106 hand-off files of
release 1.2 (297 MB): the views of both levels, the flat timing report
and its 57 path files, the partition's port budgets and the top's edge
pin orders (Sika-TG integration notes, section 8). The LEF and the
Liberty views of both levels agreed with the final DEFs, the top's GDS
held the partition's layout, and every plain SDC, timed in a plain
``sta`` session, came within 0.0 ps of the final database at ss, tt and
ff in both modes. ``signoff run --release`` on run 86's build gave
SIGNOFF PASS for the partition (29 checks) and the top (31 checks, the record check among them).

5.4 Known weaknesses
--------------------

The weaknesses known at release 1.2 are listed in the README, section
Known weaknesses. Those that decide how the release is rebuilt or
changed are the following.

- Each level repeats byte for byte at THREADS=8; the top's route and ECO
  stages also gave the same result at THREADS=6 and 12 (run 85), which
  is not shown for every stage.
- A split buffer of the ECO stage halfway round the SRAMs can leave one
  gate on a long met1 leg, which the stage repairs with a buffer beside
  the gate, not at its cause.
- Six spare flip-flops of the top take the clock from buffers of their
  own, so a change that uses them must time them as placed.
- No change has yet been mapped onto the spare groups' new drivers and
  diodes.

6 Release 1.3
=============

6.1 Build and verdict
---------------------

Release 1.3 is tagged v1.3 on commit c4beb4d. Its shipped top is
sika_tg-eco2: release 1.2's top with STATUS[6] RANGE_LOW (Sika-TG
specification, section 7.1) made on the spare cells in the metal layers
alone (Sika-TG integration notes, section 10.6, and run record r21).
Runs 99 and 100, ``make signoff`` in two clean clones of c4beb4d from
empty build folders, side by side at THREADS=8, rebuilt release 1.2's
partition and top and applied the change, byte for byte the same in
every stage database, final DEF, netlist and GDS of both levels and of
the changed top, and the same as runs 97 and 98 (clones of 5beb0bd) and
the work tree's run 96 (sika_tg-eco2 DEF 7a9733c7). Both gave SIGNOFF
PASS for tg_channel (29 checks), sika_tg (31 checks) and sika_tg-eco2
(32 checks, the record check among them), and every own check passed on
the base and on the changed top. ``signoff run --release`` gave SIGNOFF
PASS on the shipped configurations (section 6.3).

The verdicts and figures of release 1.3 are given in the following
table against release 1.2. The top's timing and power figures are
estimates.

==============================  ==============================  ==============================================
Figure                          Release 1.2 (runs 86 and 87)    Release 1.3 (runs 99 and 100)
==============================  ==============================  ==============================================
Top verdict                     SIGNOFF PASS, 31 checks         SIGNOFF PASS, 32 checks (sika_tg-eco2)
Top setup, hold                 +0.916 ns, +0.058 ns            +0.916 ns, +0.059 ns
Top power (tt), cell area       96.18 mW, 239,884 um2           96.19 mW, 239,884 um2
Cells added, moved, resized     -                               0, 0, 0; base layers unchanged
Nets rerouted                   -                               49 (bound 66)
Flat timing across both levels  skew 0.443 ns                   skew 0.442 ns
==============================  ==============================  ==============================================

6.2 Changes
-----------

Release 1.3 changes the design and its flow as follows.

- STATUS[6] RANGE_LOW, w1c in the clk domain, is set with RANGE when a
  scaled period is clamped at the lower bound 0x01000. No port, latency
  or other register bit changes, and START_LAT stays 15.
- The change is ECO 2 on release 1.2's released top: 7 spare gates, one
  spare register on the clock tree, 5 buf_2 and 2 buf_8 of the groups as
  repeaters and 2 spare diodes, with no cell added, removed, moved or
  resized and the fill unchanged.
- The ECO stage finds every sink whose cone reads a new register, cuts
  at released nets of the same or the inverse function, prefers taps
  driven by buffers or inverters, and in a metal-only change splits the
  nets that miss the slew limit on their global routes at the groups'
  drivers and repairs antennas with jumpers and the groups' diodes.
- ``make signoff`` builds and judges the change after the base, and
  ``make handoff`` ships the changed top: it takes the flat reports of
  the changed top's own run, named in their title, and compares the pin
  orders without the line that names the DEF they were written from. CI runs the patched copy's
  design, bench, mutants, coverage, hand mutants of its changed lines
  and four-state simulation.

6.3 Hand-off
------------

On run 99's build, ``make handoff`` wrote the 106 hand-off files of
release 1.3 (297 MB) from the changed top and the partition: the views
of both levels, the changed top's flat timing report and its 57 path
files, the partition's port budgets and the top's edge pin orders
(Sika-TG integration notes, section 8). The LEF and the Liberty views of
both levels agreed with the final DEFs, the changed top's GDS held the
partition's layout, and every plain SDC, timed in a plain ``sta``
session, came within 0.0 ps of the final database at ss, tt and ff in
both modes. ``signoff run --release`` gave SIGNOFF PASS for
signoff/tg_channel.toml (29 checks) and signoff/sika_tg-eco2.toml (32
checks) on run 99's build, and for the base's signoff/sika_tg.toml (31
checks) on run 100's.

6.4 Known weaknesses
--------------------

The weaknesses known at release 1.3 are listed in the README, section
Known weaknesses. Those that decide how the release is rebuilt or
changed are the following.

- Four runs of the ECO stage stopped on a net over the slew limit
  before run 94's mapping passed (runs 90 to 93), where the change allowed
  three attempts before cells were added. Each stop fed the next run,
  and none added a cell.
- A tap on a released net adds its leg to the nearest group, up to 165
  um on the top's 200 um grid, to a driver sized for its own wire. The
  east half of the central band lies 130 to 165 um from every group.
- The response register's read term and the new register are off the
  scan chains, so their logic is tested in func mode only.

7 Release 1.4
=============

7.1 Build and verdict
---------------------

Release 1.4 is a new base built from rtl/, not a change on a released
layout. It carries release 1.3's STATUS[6] RANGE_LOW in the RTL, with
its register on a scan chain, recovers power by clock gating (Sika-TG
specification, section 12.1), and keeps a cycle's data and a counter load
apart at both levels (Sika-TG specification, sections 4.7 and 6.1). Its
top's port delays count from fixed reference registers within stated
bounds of the mean (Sika-TG integration notes, section 4.1).

Runs 111 and 112, ``make signoff`` in two clones of commit 482e262 from
empty build folders, side by side at THREADS=8, came out byte for byte
the same in every final database, netlist and GDS of both levels, and the
same as run 110 (Sika-TG run record r24). The partition is run 108's.
Both gave SIGNOFF PASS for tg_channel (28 checks), and SIGNOFF FAIL for
sika_tg on the record alone (29 checks passed): the shift mode's clocked
edge outputs excepted 504 endpoints against the 712 recorded from run
107. The figures of both levels were then recorded from run 110's build
(``signoff run --record``), which is byte for byte the same. Release 1.4
is tagged v1.4 on commit 5890766, which adds the record, the documents
and one comment of the clock plan to 482e262. On run 112's build at that
commit, ``signoff run --release`` gave SIGNOFF PASS for
signoff/tg_channel.toml (28 checks) and signoff/sika_tg.toml (30 checks,
the record among them). Run 113, ``make signoff`` in a clean clone of
v1.4, rebuilt both levels byte for byte and passed every verdict, both
levels' SIGNOFF PASS among them.

The targets of the release and the figures of runs 111 and 112 are given
in the following table. The top's timing and power figures are
estimates.

==============================  ===============  ==================  ==================
Figure                          Target           Release 1.3         Runs 111 and 112
==============================  ===============  ==================  ==================
tg_channel power_mw             <= 10.70 mW      11.89 mW            9.420 mW
tg_channel setup slack, ss      >= +0.10 ns      +0.253 ns           +0.213 ns
tg_channel hold slack           >= 0             +0.085 ns           +0.080 ns
tg_channel cell area            <= 269,958 um2   264,665 um2         264,386 um2
sika_tg power_mw (estimate)     <= 86.56 mW      96.18 mW            77.58 mW
sika_tg setup slack, ss         >= +0.20 ns      +0.916 ns           +0.260 ns
sika_tg hold slack              >= 0             +0.059 ns           +0.048 ns
sika_tg cell area               <= 244,682 um2   239,884 um2         253,293 um2, missed
Flat boundary skew, ss          <= 0.5 ns        0.442 ns            0.448 ns
==============================  ===============  ==================  ==================

The top's cell area lies 5.6% above release 1.2's, against the 2% that
the release's targets allow (Sika-TG run record r24, section 3).

7.2 Changes
-----------

Release 1.4 changes the design and its flow as follows.

- Clock gates on the partition's slot, multiplier, adder, edge-code and
  load registers and on each SRAM port; the partition's tree hangs its
  free registers on leaves.
- The partition loads its input registers on ``cyc_valid`` alone and
  holds a counter load in a register of its own; the top defers a TBASE
  write that meets a cycle leaving the accumulator by one clock. The
  bench run tbasewr takes TBASE writes at recorded landing edges.
- The top's clock plan hangs each SRAM clock pin's buffer, or its port 1
  gate, beside the leaf nearest the pin and clocks it from the net ahead
  of that leaf, repeats clock gates far from their driver, moves port
  registers off late leaves on the global routes, keeps two cells in the
  delay line and holds the spare cells in place from the plan on.
- The top's port delays count from fixed reference registers, one per
  clock and corner, with bounds for their distance from the mean;
  ``flow/scripts/port_reference.py`` judges them on the built top.
- The ECO stage sizes a logic driver up within its family before it
  buffers it.

7.3 Hand-off
------------

On run 111's build, ``make handoff`` at the release commit wrote the 106
hand-off files of release 1.4 (299 MB): the views of both levels, the
top's flat timing report and its 57 path files, the partition's port
budgets (177 ports in two modes at three corners) and the top's edge pin
orders, which equal those in doc/pins (Sika-TG integration notes, section
8). The LEF and the Liberty views of both levels agreed with the final
DEFs, the top's GDS held the partition's layout, and every plain SDC,
timed in a plain ``sta`` session, came within 0.0 ps of the final
database at ss, tt and ff in both modes.

7.4 Known weaknesses
--------------------

The weaknesses known at release 1.4 are listed in the README, section
Known weaknesses. Those that decide how the release is rebuilt or
changed are the following.

- The top's cell area is 5.6% above release 1.2's, against the
  release's target of 2%.
- The clk reference register lay 40 ps earlier at ss on the release's
  clock plan than on the plan it was chosen on (bound 60 ps). A change of
  the top's clock plan must derive the references again
  (``flow/scripts/port_reference.py``).
- The partition's clock slew reads 138.1 ps at tt against 150 ps.
- The delay line ahead of the top's tree keeps two cells as a fixed
  allowance for the placement estimate.
- The GDS of release 1.4 breaks the partial antenna rule of the
  technology LEF on three nets of the partition (met3 side-area ratios of
  4122, 4394 and 3923 against 3130, 3478 and 3843 on run 115, its
  rebuild), which ``check_antennas`` passed, and by a report against
  commit 0e513ab on the top's net u_dist_3/u_cg_cycle.enable (met4, 4754
  against 2948), which was not measured here, since release 1.4's top was
  not rebuilt. Release 1.4.1 mends them (section 8).

8 Release 1.4.1
===============

8.1 Build and verdict
---------------------

Release 1.4.1 is a new base built from rtl/, whose RTL, testbench and
constraints are release 1.4's. It mends the partial antenna faults of
release 1.4's GDS, judges both levels' GDS for them, and repairs a load
at tt that the mend brought out at the top (Sika-TG run records r25 and
r26).

Run 120, ``make`` at THREADS=8 at commit 8d56ab2 from an empty build
folder, built both levels. On its build, ``signoff run --release`` gave
SIGNOFF PASS for signoff/tg_channel.toml (29 checks) at 8d56ab2 and for
signoff/sika_tg.toml (31 checks) at 7829e28, which adds the top's
figures recorded from the same build and an empty pending list, and
``signoff lock`` gave LOCK PASS. Every own check of ``make signoff``
passed on it (Sika-TG run record r26, section 4). Release 1.4.1 is
tagged v1.4.1 on commit b4912ee, which adds its documents to 7829e28. Run
121, ``make signoff`` in a clean clone of 7829e28 from an empty build
folder, rebuilt both levels byte for byte as run 120 and, with HOME set,
passed every verdict, both levels' SIGNOFF PASS among them (Sika-TG run
record r26, section 6).

The targets of the release and the figures of run 120 are given in the
following table against release 1.4's. The top's timing and power
figures are estimates.

==============================  ===============  ==================  ==================
Figure                          Target           Release 1.4         Run 120
==============================  ===============  ==================  ==================
tg_channel power_mw             <= 10.70 mW      9.420 mW            9.421 mW
tg_channel setup slack, ss      >= +0.10 ns      +0.213 ns           +0.232 ns
tg_channel hold slack           >= 0             +0.080 ns           +0.076 ns
tg_channel cell area            <= 269,958 um2   264,386 um2         264,749 um2
sika_tg power_mw (estimate)     <= 86.56 mW      77.58 mW            77.60 mW
sika_tg setup slack, ss         >= +0.20 ns      +0.260 ns           +1.006 ns
sika_tg hold slack              >= 0             +0.048 ns           +0.056 ns
sika_tg cell area               <= 244,682 um2   253,293 um2         252,468 um2, missed
Flat boundary skew, ss          <= 0.5 ns        0.448 ns            0.305 ns
GDS antenna, highest net        <= 100% of limit not judged          69.5% (partition),
                                                                     69.8% (top)
==============================  ===============  ==================  ==================

The top's cell area lies 5.2% above release 1.2's, against the 2% that
the release's targets allow.

8.2 Changes
-----------

Release 1.4.1 changes the flow and its checks as follows. The design is
unchanged.

- The flow reads a run-time copy of the cell LEF in which the antenna
  diode has its diffusion area alone (flow/scripts/lef_diodes.py), so
  that ``check_antennas`` and ``repair_antennas`` no longer count each
  diode as a gate. The partition holds 702 diodes, against 557 in
  release 1.4.
- ``make signoff`` judges the partial antenna ratios of both levels'
  final GDS, layer by layer and flat with the cells' and macros' own
  gates and wires (``make antenna-gds-LEVEL``,
  flow/scripts/antenna_gds.drc), beside the sign-off runs.
- The clk port delays of the top count from
  u_dist_1/cyc_period[8]_reg, since the top rebuilt on the changed
  partition placed its tree differently (Sika-TG integration notes,
  section 4.1).
- The top's ECO stage extracts the routed layout and reads slew and load
  at ss, ff and tt (ECO_CORNERS), where it read ss and ff alone.

8.3 Hand-off
------------

On run 120's build, ``make handoff`` at commit 7829e28 wrote the 106
hand-off files of release 1.4.1 (300 MB): the views of both levels, the
top's flat timing reports, the partition's port budgets (177 ports in
two modes at three corners) and the top's edge pin orders, which equal
those in doc/pins (Sika-TG integration notes, section 8). The LEF and the
Liberty views of both levels agreed with the final DEFs, the top's GDS
held the partition's layout, and every plain SDC, timed in a plain
``sta`` session, came within 0.0 ps of the final database at ss, tt and
ff in both modes.

8.4 Known weaknesses
--------------------

The weaknesses known at release 1.4.1 are listed in the README, section
Known weaknesses. Those that decide how the release is rebuilt or
changed are the following.

- The top's cell area is 5.2% above release 1.2's, against the
  release's target of 2%.
- The flow repairs antennas to 70% of each limit, and the GDS antenna
  check reads its ratios of release 1.4's two reported partition nets
  1.3% below the figures of the report that found them; the cause was
  not traced.
- The partition's hand-off LEF carries no antenna gate or diffusion area
  on its pins.
- The top's clk reference must be derived again
  (``flow/scripts/port_reference.py``) whenever the top's tree changes.
