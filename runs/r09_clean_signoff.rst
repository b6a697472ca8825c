==================================================================
Run record: clock gate levels and make signoff from a clean clone
==================================================================

1 Why run 23 missed clock slew and flat skew
============================================

Clock arrival at ss was read at every register clock pin of run 23's
final database, with its extracted parasitics (OpenSTA pin property
``arrival_max_rise``, one session with the slow corner only).

Clock slew. All 34 clock pins over 150 ps at tt were registers on the
net of an SRAM's own clock buffer (``clknet_u_ram_b_odd.u_sram_clk0``:
18 registers, fail_out[0] to [16] among them, at 197 ps;
``clknet_u_ram_a_odd.u_sram_clk0``: 12 registers of u_cdc). The branch
move of the clock tree stage takes the nearest net whose sinks include a
register as a leaf, and the SRAM buffers' nets, which carry the SRAM's
clock pin and its wire, qualified: 39 of its 139 moves went there. Run
23's record put the slew down to the distance of the moved registers from
their new leaf; that was wrong.

Flat skew. The top's registers spread from 4.144 to 5.333 ns. The early
end was gated registers: the far distribution banks' cycle gates
(``u_dist_0/u_cg_cycle.u_cell`` at 3.03 ns, ``u_dist_3`` at 3.06 ns)
clocked their 72 registers each at 4.3 to 4.5 ns, while the free tree's
registers and the partitions' registers stood at 4.8 to 5.0 ns. The
boundary skew of 0.656 ns ran from ``u_dist_0/cfg_addr[0]_reg`` to
partition 0.

2 Changes
=========

Both are in the top's clock plan (flow/scripts/clock_sika_tg.tcl), which
the partition does not read, with settings in flow/sika_tg.mk:

- Registers on an SRAM buffer's net move on to the nearest register leaf
  of the same root within 160 um (26 registers), the rest to a clock
  buffer of their own beside them, driven from the SRAM buffer's leaf
  (2 buffers).
- Clock gate levels (CTS_GATE_LEVEL 0.15 ns, CTS_GATE_CELLS 6): each gate
  of clk whose registers' mean arrival lies more than 0.15 ns below the
  median of the free tree's registers gets clkbuf_2 cells ahead of its
  clock pin, one a pass while a cell brings it closer. On the placement
  estimate, 20 gates took 1 to 3 cells; the report is
  build/sika_tg/reports/cts_plan.txt.

The gates placement put within 0.15 ns of the median get nothing, and
none is delayed less: ``u_period.u_cg_scaled`` was left as it was.

3 Run 24
========

Run 24 is ``make signoff`` (flow/scripts/signoff.sh, THREADS=8) in a clone
of the repository whose build folder began empty. The partition stages
were built there at commit b257a97; the later commits, up to the one that
holds this record, change no input of the partition's stages, as its
stamps show, so make kept them. The top was built at commit e85c224, and
its sign-off read the pending rows of the commits after it. The partition
came out as run 19 (setup +0.328 ns, hold +0.076 ns).

The top's ECO passes:

::

    pass 1   routed -0.140 ns, hold +0.017 ns, 159 slew or load misses; after -0.157 ns, +0.050 ns, 105
    pass 2   after -0.242 ns, hold +0.052 ns, 90 slew or load misses

Clock latency of clk at ss from ``make flat-timing`` (its section 3), on
runs 24 and 23:

=========================  ============  =============
Registers                  Run 23        Run 24
=========================  ============  =============
Top, minimum to maximum    4.144..5.333  4.588..5.145
Top, spread                1.189         0.557
Partitions, mean           4.815..4.895  4.827..4.889
Worst boundary skew        0.656         0.329
=========================  ============  =============

``signoff run signoff/sika_tg.toml --only slack,clocks,electrical`` on the
same top, built first in the working build folder with the same commit,
gave:

::

    setup/func/ss_100C_1v60         -0.089823 ns, u_period.partial_1[9]_reg/Q to period_scaled[1]_reg/D; 10 of 5409 endpoints miss
    output_setup/func/ss_100C_1v60  -0.24206 ns, u_channel_0/scan_out[2] to scan_out[2]; 1 of 360 endpoints miss
    clocks slew/tt                  167.4 ps at u_dist_3/cfg_valid_reg/CLK; 7 of 2377 pins over
    electrical slew/ss              87 pins over; worst wire17548/A 3.482 ns
    electrical cap/ss               3 pins over; worst wire20916/X 188.5 fF (at most 81.49)

Hold is +0.052 ns. The clean clone's ECO reports match these line for
line, and its full sign-off gave the same setup and hold (figures
setup_slack_ns -0.24206, hold_slack_ns 0.051997, power 89.84 mW,
estimates); its verdicts are in section 5.

4 What run 24 shows
===================

- Clock slew: 34 pins at 197 ps became 7 at 167 ps. The seven were not
  traced in this record.
- Flat skew: met (0.329 ns against 0.5).
- Setup, period path: partial_1 is launched at 4.928 ns and period_scaled
  captured at 4.366 ns on the routed layout. On the placement estimate
  both gates lay within 0.15 ns of the median, so neither was levelled.
  The levels are judged on the estimate, and the routed layout moves them
  by up to half a nanosecond.
- Slew, and the scan output: the worst pins are repeaters that the second
  ECO pass set. ``wire20916``, a clkbuf_1, drives a 520 um stretch (from
  (322, 644) to (244, 1085) um) at 3.46 ns of slew and 188 fF, on the path
  from ``u_channel_0/scan_out[2]`` to its port, behind seven repeaters in
  series from earlier repairs. The ECO's repair_design chooses the buffer
  on the estimated wire, and no pass after the last reroute sees the
  routed one. The repair should keep the weakest buffers out and resize
  after the last reroute; this was not tried.
- Partition budgets: scan_out maximum over at u_channel_0 (-1.454 ns, the
  net above) and u_channel_3 (-0.774 ns), and cfg_rdata minimum over at
  u_channel_1 by 0.027 ns, where run 23 met every budget. The cause of
  the last two was not traced.

5 Verdicts of the clean clone
=============================

The verdicts of flow/scripts/signoff.sh in the clean clone are given in
the following block, as it wrote them to build/own/signoff/verdicts.txt:

::

    PASS  build                 sika_tg: 7_final_image done in 2 s
    PASS  signoff_tg_channel    SIGNOFF PASS tg_channel: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    OPEN  signoff_sika_tg       SIGNOFF OPEN sika_tg (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, faults
    PASS  ir_sum                VPWR 0.012 + 0.089 = 0.101%, VGND 0.016 + 0.090 = 0.106% (partition + top, limit 3.0%), from tg_channel PASS and sika_tg OPEN
    PASS  floorplan_tg_channel  check_floorplan: tg_channel passed
    PASS  floorplan_sika_tg     check_floorplan: sika_tg passed
    PASS  channel_width         3 channels of 21.76 21.76 21.76 um (limit 25.0), no row or cell in them
    PASS  scan_tg_channel       4 chains of 892 893 892 893 flops, 3570 of 3570 scan flops chained, 0 plain flops, 4786 shift cycles, 137 s, every pattern intact
    PASS  scan_sika_tg          20 chains of 892 893 892 893 892 893 892 893 892 893 892 893 892 893 892 893 761 761 762 93 flops, 16657 of 16657 scan flops chained, 0 plain flops, 4786 shift cycles, 868 s, every pattern intact
    PASS  fourstate             6 control outputs known at all 360 samples through both resets, 0 data misses, 3 s
    OPEN  flat_timing           4 of 4 sessions failed, see build/own/signoff/flat

6 Open after this record
========================

The open items stand in signoff/pending with run 24's figures: setup in
the period path, the scan output behind the ECO's clkbuf_1, clock slew on
7 pins, 87 slew and 3 load pins, and the flat run's setup and three
budget misses. Run 23 met the budgets and had the better setup and slew;
run 24 has the better clock slew and skew. The hand-off views and
doc/pins are from run 22 and were not built again.
