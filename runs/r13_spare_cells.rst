=======================================================================
Run record: spare cells, complete miss lists, extracted ECO passes
=======================================================================

1 Purpose
=========

Release 1.0.1 adds spare cell groups to both levels (Sika-TG
specification, section 11.1), plain hand-off constraints with a timing
check of their own, a check of the partition views' clock transition
against the top's trunk, and miss lists that hold every pin over its slew
or load limit. Both levels were then closed again, the partition first.
Runs 41 to 43 were built in the main work tree with THREADS=8, the top of
runs 42 and 43 on the partition of run 41.

2 Runs
======

The runs and what each changed are listed in the following table. Slack
is the flow's own on the extracted layout (flow/scripts/eco.tcl and
final.tcl), at ss for setup and ff for hold.

===  =========================================================  ==============================================
Run  Change                                                     Result
===  =========================================================  ==============================================
41   spare groups in both levels (30 in the partition, 38 at    partition final +0.326 / +0.074 ns; top ECO
     the top), miss lists from the full report, macro routes    pass 1 took setup from -0.091 to -0.215 ns,
     leave dont_touch cells as placed                           pass 2 stopped with RSZ-0074
42   the ECO repairs slew and load on the extracted misses      top ECO passes -0.008, -0.208, -0.155 ns;
     alone; the interpolation subtract's capture gate 0.25 ns   final -0.155 ns
     after the median
43   the ECO's second pass also times on the extracted          top final +0.001 / +0.056 ns, no slew or
     parasitics and sizes alone                                 load miss; flat timing passes
===  =========================================================  ==============================================

3 Spare cells
=============

The groups of flow/scripts/spares.tcl are placed after global placement
and legalized with the rest. The counts of run 41 are given in the
following table.

==========================  ===================  ===================================
Quantity                    tg_channel           sika_tg
==========================  ===================  ===================================
Groups                      30 (150 um pitch)    38 (200 um pitch), 3 with pclk flops
Cells                       360                  462
Share of synthesized cells  1.4% of 25,267       5.3% of 8,637
Worst register to group     100.8 um (final)     128.7 um (placed)
==========================  ===================  ===================================

Placement timing was unchanged to the picosecond at both levels (setup
+0.301 and +0.332 ns at ss). The partition's routed cell area grew from
260,580 to 263,959 um2 (50.8% of its rows), and its power from 11.35 to
11.93 mW, most of it in the clock tree that now also reaches 60 spare
flops. The partition's sign-off passed every check but the record, which
held the release 1.0 power of 11.352 mW, and runs/signoff.csv was renewed
by a ``--record`` run on the same build.

The top's clock tree stage first stopped in flow/scripts/macro_routes.tcl,
which follows repeater chains off the SRAMs' neighbours and reached the
spare buffer's open output:

::

    TRACE: invalid command name "NULL"
        "$net getBTerms"
        (procedure "mr_chain_out" line 5)

The macro routes now leave dont_touch cells as placed.

4 Cause read at the top
=======================

The top's routed layout of run 41 missed setup by 0.091 ns (the
interpolation subtract into ``u_sequencer.diff[18]``) and the period path
met it by 0.008 ns. The ECO's first pass left the period path at
-0.215 ns. The same path before and after that pass, cell by cell, shows
one new cell:

::

    routed     _07715_/Y (o311ai_4) 0.241  ->  _07720_/A1
    ECO pass 1 _07715_/Y (o311ai_4) 0.188  ->  wire19243/X (buf_2) 0.320  ->  _07720_/A1

``wire19243`` was set by repair_design on the global routes' estimate,
which the pass ran after it had repaired the 23 nets that missed on the
extracted layout. The extracted layout showed that net clean. The pass
now repairs the extracted misses alone, and repair_design on the estimate
is left out.

The second pass of run 41 stopped in repair_timing:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_07771_/X' and net '_01993_' at grid (755550, 1631850): found route to 1 pins, expected 2

In run 42 the second pass on the estimate ran, and took setup from
-0.008 to -0.208 ns while it repaired two load pins, which the discard
rule keeps because the misses fell. The second pass now times on the
extracted parasitics and sizes alone, as the third did already, which
also leaves out the rebuffering that reads the global routes.

With the estimate's repair left out (a trial on run 41's routed layout),
the three passes ended at -0.057 ns, the worst path from
``u_sequencer.captured_odd_set_reg``, a free-tree register clocked
0.30 ns after the median, into ``diff[19]``, behind ``u_cg_diff``. The
paths on from the diff registers kept 3.4 ns, so that gate is set 0.25 ns
after the median (CTS_GATE_SKEW), which the levelling met with one delay
cell (5.169 to 5.401 ns on the global routes, median 5.089 ns).

5 ECO passes
============

The top's ECO passes of runs 41 to 43 are given in the following block.

::

    run 41  pass 1  routed -0.091 ns, hold -0.006 ns, 55 misses; after -0.215 ns, +0.050 ns, 0
            pass 2  RSZ-0074 in repair_timing
    run 42  pass 1  routed -0.083 ns, hold +0.010 ns, 57 misses; after -0.008 ns, +0.056 ns, 2
            pass 2  after -0.208 ns, +0.056 ns, 0 (estimate)
            pass 3  after -0.155 ns, +0.056 ns, 0 (extracted, sizing)
    run 43  pass 1  as run 42
            pass 2  after +0.001 ns, +0.056 ns, 0 (extracted, sizing)
            pass 3  after +0.001 ns, +0.056 ns, 0

Flat timing (``make flat-timing``) on run 43 passed all four sessions:

::

    PASS flat func ss_100C_1v60: setup wns 0.001 ns, ...; hold wns 0.306 ns, ...; skew -0.419 ns worst of 906 paths (limit 0.5), u_dist_3/cyc_load_reg/CLK -> u_channel_3/buffer_clear_reg/CLK; budgets worst margin 0.427 ns ...
    PASS flat func ff_n40C_1v95: setup wns 3.278 ns, ...; hold wns 0.056 ns, ...; skew 0.162 ns worst of 906 paths (limit 0.5); budgets worst margin 0.165 ns at u_channel_0/edge_fire[2] (min), 1392 port sides in 4 placements, 0 over budget ...

The boundary skew grew from 0.324 ns (run 40) to 0.419 ns at ss, between
the far distribution bank and partition 3. ``make view-clock`` on run 43
read 0.2118 to 0.2142 ns at the partition pins at ss against the views'
0.22 ns, 13.8 ps inside its 22 ps tolerance.

``signoff run signoff/sika_tg.toml`` on run 43 passed 29 checks and
failed crossings: the pclk scan chain ended on the presetn
synchronizer's first stage.

::

    fail reset/presetn: presetn to u_reset_pclk.stage[0]_reg: stage 1 of 2 (u_reset_pclk.stage[0]_reg) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[19], u_reset_pclk.stage[1]_reg

The database escapes the brackets of the name (stage\[0\]_reg), which
the pattern ``*.stage?0?_reg`` of SCAN_NOT_LAST never matched, so the
rule had held in earlier runs only because no chain happened to end
there. The top's placement on run 41's new partition views moved the
end. The stitching now matches the unescaped name (run 44).

6 Runs 44 and 45
================

Run 44 rebuilt the top from its floorplan in the main work tree at
commit 3566c78: ECO passes -0.057 ns with 98 misses routed, -0.020,
+0.046 and +0.046 ns, hold +0.064 ns, no miss left, and ``signoff``
passed 31 checks. Run 45 is ``make signoff`` in a clone at 3566c78
whose build folder began empty, with the lock copied in. Both levels'
final DEFs are byte-identical to those of runs 41 and 44. Its verdicts,
as signoff.sh wrote them (the scan lines shortened):

::

    PASS  signoff_tg_channel    SIGNOFF PASS tg_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    PASS  signoff_sika_tg       SIGNOFF PASS sika_tg: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  ir_sum                VPWR 0.015 + 0.090 = 0.105%, VGND 0.016 + 0.090 = 0.106% (partition + top, limit 3.0%)
    PASS  floorplan_tg_channel  check_floorplan: tg_channel passed
    PASS  floorplan_sika_tg     check_floorplan: sika_tg passed
    PASS  channel_width         3 channels of 21.76 21.76 21.76 um (limit 25.0), no row or cell in them
    PASS  scan_tg_channel       4 chains ..., 3570 of 3570 scan flops chained, 60 spare flops, 0 other plain flops, every pattern intact
    PASS  scan_sika_tg          20 chains ..., 16657 of 16657 scan flops chained, 322 spare flops, 0 other plain flops, every pattern intact
    PASS  fourstate             6 control outputs known at all 360 samples through both resets, 0 data misses, 1 s
    PASS  view_clock            rising transition 0.2118 to 0.2143 ns at ss_100C_1v60 (view 0.22); ...; least margin 13.8 ps at u_channel_0/clk ss_100C_1v60
    PASS  flat_timing           4 sessions

The figures before and after are given in the following table (run 40
is release 1.0; top figures are estimates).

==========================  ===================  ===================
Figure                      Run 40               Run 45
==========================  ===================  ===================
Partition setup / hold      +0.381 / +0.089 ns   +0.326 / +0.074 ns
Partition power             11.35 mW             11.93 mW
Partition cell area         260,582 um2          263,959 um2
Top setup / hold            +0.018 / +0.052 ns   +0.047 / +0.064 ns
Top power                   90.39 mW             93.83 mW
Top cell area               218,939 um2          223,198 um2
Flat boundary skew (ss)     0.324 ns             0.460 ns
Least budget margin         +0.161 ns            +0.161 ns
==========================  ===================  ===================

``make handoff`` in the same clone wrote 44 files (284 MB). Every plain
hand-off SDC, timed in a plain ``sta`` session on the hand-off netlist,
SPEF and views, gave the final database's WNS and the worst path of
every port group within 0.0 ps, at ss, tt and ff in both modes. The
layout pictures runs/images/LEVEL_final.png and LEVEL_spares.png come
from run 45.

7 Open after this record
========================

The top's spare share (5.3% of its synthesized cells) lies above the 1
to 2% that the partition keeps, because the 150 um reach sets its grid.
The flat boundary skew grew to 0.460 ns against the 0.5 ns limit.
