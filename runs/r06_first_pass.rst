========================================================
Run record: first full pass, sign-off and frozen outline
========================================================

1 Sign-off of both levels
=========================

The full ``signoff run`` of each level was made on the layouts of runs 9
(partition) and 14 (top), with the bench of twelve runs. The partition
gave SIGNOFF PASS with 27 checks passing:

::

    setup/func/ss_100C_1v60     0.43262 ns
    hold/func/ff_n40C_1v95      0.08977 ns
    mutants all                 29 of 30 caught (96.7%, at least 85)
    gatesim                     24 of 24 runs pass from three seeds and all ones
    power total                 11.52 mW (test=workload, tt)
    ir drop/VGND                0.014167 % (at most 1)
    SIGNOFF PASS tg_channel: 27 passed

The top gave SIGNOFF FAIL with 23 checks passing. Routing, antennas,
DRC, LVS (178,132 instances, 17,226 nets, 621 ports compared), the grid,
IR drop, power, the bench, gate-level simulation, equivalence, coverage
and mutants pass. The failures were these:

::

    setup/func/ss_100C_1v60   -0.33515 ns, u_sequencer.captured_even_set_reg/Q to u_sequencer.diff[20]_reg/D
    hold/func/ss_100C_1v60    -0.70395 ns, u_accumulator.room[1]_reg/Q to u_dist_3/cyc_pins[13]_reg/SCD
    hold/func/ff_n40C_1v95    -0.32888 ns, same path
    clocks slew/tt            1174.7 ps at u_dist_3/cyc_pins[17]_reg/CLK, 12 of 2377 pins over
    electrical slew/ss        2233 pins over 0.5 ns, worst 1.954 ns at fail_middle[0]_reg/SCD
    electrical port_buffers   17 scan_in ports without a buffer
    constrained/shift, sdc    scan ports untimed in shift mode
    structure, crossings      no [[allow]] and [[crossing]] entries yet

The structure and crossings entries were then added to
signoff/sika_tg.toml. The shift-mode constraints held the functional
inputs low by case analysis after the scan ports' reference pin had been
picked. That constant reached the enables of the clock gates, the timer
took the gated clocks as stopped, and the reference pin lost its clock.
The functional inputs now get a 20 ns budget in shift mode instead, with
[[timing.port]] entries for that mode. A run of the groups structure,
crossings, slack, sdc, constrained, clocks, electrical and exceptions on
the same layout then passed the first five (8 of 8 crossing items, 21 of
21 sdc items) and left slack, clocks and electrical open under their
pending rows. Its figures were recorded in runs/signoff.csv.

The hold misses and the clock slew have one cause. On the routed wires,
the branch of the tree that feeds the partitions and the distribution
banks' clock gates carries twice the load that the tree builder planned,
and arrives about 0.9 ns late at u_dist_3. The slew misses come from the
route stage, which repairs no slew at the top (record r05).

2 Flat timing and the project's checks
======================================

Flat timing in OpenSTA read both final netlists, the top's SPEF and the
partition's SPEF for each of the four instances, one corner a session.
Every path across a partition boundary met setup and hold. The figures
are given in the following table (ns).

==========  ========  ========  =========  ===================
Session     Setup     Hold      Flat skew  Verdict
==========  ========  ========  =========  ===================
func, ss    -0.335    -0.698    -1.045     fail
func, ff    +3.347    -0.326    -0.479     fail (hold)
shift, ss   +8.534    -0.698    -1.045     fail
shift, ff   +10.941   -0.326    -0.479     fail (hold)
==========  ========  ========  =========  ===================

The flat skew is the clock at the partition register less the clock at
the top register at the other end of a boundary path. At ss, u_dist_3's
registers take the clock 1.045 ns after u_channel_3's input registers,
against the 0.5 ns target. The setup and hold misses are those of the
top's own sign-off.

The other checks gave these results:

=============================  ========================================================  =======
Check                          Result                                                    Verdict
=============================  ========================================================  =======
IR drop over both levels       VPWR 0.012 + 0.056 = 0.069%, VGND 0.014 + 0.071 = 0.085%  pass
Channel widths                 three channels of 21.76 um, no row or cell in them        pass
Partition utilization          56.6% of the core after routing, target 50% (run 9)       fail
Scan shift                     partition 4 chains, top 20 chains, 16,657 flops           pass
Four-state reset simulation    no control output unknown after reset                     pass
=============================  ========================================================  =======

The top's IR drop is fed where its met5 straps meet the die edge, with
each partition at the 11.52 mW of its own run and each SRAM at 4 mW.

3 Frozen outline, run 13
========================

With the RTL frozen, the partition core was set to 1674 sites by 248
rows (770.04 x 674.56 um), 50% of the 258,728 um2 that run 9's routed
cells cover. Run 13 took the partition through to GDS on that outline in
a separate working tree, at 4 threads (detailed routing 51 minutes):

::

    floorplan: cells 228454 um2, core 770.04 x 674.56 um, die 780.16 x 685.44 um
    corner             setup wns     setup tns      hold wns
    ss_100C_1v60        0.373 ns      0.000 ns      0.185 ns
    ff_n40C_1v95        5.006 ns      0.000 ns      0.078 ns
    [INFO DRT-0199]   Number of violations = 0.

Its routed cells cover 258,537 um2, 49.8% of the core. The route stage of
run 13 is that of the commit that adds this record before the top's
changes to it (re-estimation after each incremental route). The top was
not rebuilt on its views.

``signoff run signoff/tg_channel.toml`` on run 13, from a checkout of
commit 3e4dd23, gave SIGNOFF PASS with 26 checks passing (the lock check
needs the project's own folder and was not applicable there; it passes in
the project). Its figures replace run 9's in runs/signoff.csv:

::

    setup/func/ss_100C_1v60     0.3726 ns, count_next[13]_reg/Q to g_pin[2].u_reorder.g_entry[11].u_gate.u_cell/GATE
    hold/func/ff_n40C_1v95      0.078161 ns, edge_fine[32]_reg/Q to g_pin[3].head_type[0]_reg/SCD
    port_skew/func/ss/clk       0.21712 ns (at most 0.3)
    slew/func/tt_025C_1v80      109.36 ps (at most 150)
    ir drop/VGND                0.016167 % (at most 1)
    power total                 11.37 mW
    SIGNOFF PASS tg_channel: 26 passed

The floorplan check then passed on run 13's final database: 49.8% of the
rows (48 to 52%), the frozen core, pins on their edges, 4 chains.
