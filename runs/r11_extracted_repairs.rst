=====================================================================
Run record: read-back budget, repairs on extracted slew, tree splits
=====================================================================

1 Purpose
=========

Run 32 left three open classes: top setup (-0.124 ns, from the vec_valid
pin into ``u_ram_a_even.read_n_reg``), 18 slew pins and one SRAM load pin
that no ECO pass repaired, and the configuration read-back minimum budget,
which flat timing found over by up to 0.229 ns at ``u_channel_2``. Runs
33 to 37 take each at its cause; they use THREADS=8 and were built in
the main work tree, the tops from the partition of run 33. Run 38 is
``make signoff`` in a clone whose build folder began empty.

2 Runs
======

The runs and what each changed are listed in the following table. Slack
is ``signoff``'s on the final layout with extracted parasitics, except
where a stage is named.

===  =========================================================  ==============================================
Run  Change                                                     Result
===  =========================================================  ==============================================
33   partition: cfg_rdata minimum -0.4 ns (was 0.0 ns); top:    partition SIGNOFF PASS, 29 checks, +0.381 /
     ECO repair of extracted slew and load misses, no           +0.089 ns; top setup -0.058 ns (period path),
     a222oi_1, west pins clear of the SRAM halos, read_n        13 clock tree pins over 0.5 ns, no data net
     registers one delay cell late                              or load pin over, hold +0.055 ns; flat
                                                                budgets all met, skew 0.356 ns
34   tree nets split into runs of sinks no taller than          first ECO pass left 31 clock tree pins at up
     600 um                                                     to 0.55 ns (16 leaf buffers on one part);
                                                                stopped, not kept
35   tree nets halved at the median while a half reaches        top: every check passes but for the pending
     more than 600 um, long gate-tree leaves split; the third   rows it made stale (setup +0.008 ns, no slew
     ECO pass sizes on the extracted parasitics alone           or load miss, hold +0.051 ns); flat timing
                                                                -0.029 ns (vec_valid) and boundary skew
                                                                0.526 ns
36   gate levels at 0.1 ns (was 0.15 ns), read_n registers      top setup +0.017 ns, 2 slew pins at 0.506 ns
     two delay cells late                                       (a buf_12 on 745 um round an SRAM); flat
                                                                skew 0.440 ns, flat setup -0.065 ns
37   missed data nets take clkbuf_16 in place of buf_12         top SIGNOFF PASS, 31 checks; flat as run 36
38   ``make signoff`` from a clone whose build folder began     see section 7
     empty, commit f5313fb
===  =========================================================  ==============================================

3 Causes read
=============

Read-back minimum (run 32). The banks' read-back registers
``u_dist_N/access_rdata`` belong to the top's own tree, whose registers
spread over 0.87 ns at ss, and took the clock up to 0.28 ns after the
mean arrival from which the partition's budgets count. With the 0.05 ns
hold uncertainty the top needed the data held up to 0.229 ns longer than
the 0.0 ns minimum promised. The minimum is now -0.4 ns in both modes of
the partition's constraints, for all four placements; the partition was
built again from placement and signed off (run 33).

Slew misses (run 32). The six worst nets were scan nets from the west
pins at the central band's ends (1076 to 1091 um, inside the height of
the SRAM halo, which ends at 1083.5 um) to partitions 0 and 3. Their
repeaters stood 600 um apart across the SRAM stack (for example
``wire20306`` at (296.7, 1085.3) um driving ``wire20305`` at (452.6,
644.6) um), and the router took the wire round the SRAM. The ECO's
repair_design times the nets on its own estimate once the incremental
global routes stand, and did not see the extracted 0.50 to 0.68 ns. Two
more were outputs of ``a222oi_1`` cells in the host read multiplexer,
which rise in 0.53 ns at ss into 5 fF; the kit has no larger size. The
load pin was ``u_ram_b_odd.u_sram/dout1[16]``, whose first repeater stood
110 um from the pin.

Fixes: the ECO reads the misses on the extracted parasitics ahead of each
round; a buffer or inverter that drives a missed data net becomes the
strongest size the kit's exclusions leave (``buf_12``), an SRAM or
partition output gets a buffer beside its pin, and another driver one
halfway to the missed pin. On run 32's final layout, resizing alone
brought the six scan nets to 0.33 to 0.45 ns. The top maps without
``a222oi_1``, and the west pins keep 20 um clear of the SRAM halos.

Top setup (run 32). The vec_valid path counts its 5.4 ns budget from a
bank register clocked at 5.03 ns and is captured by ``read_n`` registers
clocked at 4.53 ns (early derate); the paths from the ``read_n``
registers on to the SRAMs' csb1 pins and the read_done registers kept
7.5 ns and more at ss. The four ``read_n`` registers now take the clock
through one ``clkbuf_2`` of their own (CTS_REG_SKEW).

Clock tree slew (run 33). 13 clock tree pins read 0.51 to 0.53 ns at ss
on two nets: ``clknet_clk_split_14``, one half of a split level-2 net of
``clk_regs`` whose six sinks still spread over 1221 um in height, and
``clknet_leaf_12_clk``, a leaf of the gates' tree whose five sinks (two
clock gates, two SRAM clock buffers and a dummy load) spread from 38 to
1207 um. Run 34 split each level net into runs of sinks no taller than
600 um: the parts then took up to 16 leaf buffers each, and the first ECO
pass read 31 tree pins at up to 0.55 ns. Run 35 halves each net at the
median as before, halves again each half taller than 600 um, and splits
a gate-tree leaf that spreads as far on its own.

4 Run 33
========

The ECO passes of run 33:

::

    pass 1   routed -0.089 ns, hold +0.047 ns, 101 slew or load misses; after -0.117 ns, +0.055 ns, 16
    pass 2   after -0.058 ns, hold +0.055 ns, 13
    pass 3   after -0.070 ns, hold +0.055 ns, 13; discarded, pass 2's layout stands

The 13 misses after pass 2 are all on clock tree nets, which the ECO
leaves as the clock plan built them. ``signoff run signoff/sika_tg.toml``
on it:

::

    setup/func/ss_100C_1v60   -0.0583 ns, u_period.partial_1[11]_reg/Q to period_scaled[1]_reg/D; 3 of 5409 endpoints miss, by 0.1195 ns in all
    slew/func/ss_100C_1v60    13 pins over; worst clkbuf_leaf_4_clk_regs/A 0.5296 ns (at most 0.5)

No capacitance pin misses, hold is +0.055 ns, power 90.3 mW (estimate),
cell area 218,980 um2. The period path runs from ``u_period.partial_1``
through an eight-stage carry chain with ten repair buffers (7.8 ns in
its gates at ss, 10.5 ns in all); the paths from ``period_scaled`` on
keep +0.029 ns (``u_accumulator.lead[20]``), so skew on its capture
would move the miss one stage on. A synthesis target of 4.0 ns in place
of 5.0 ns gave the same netlist.

``tests/flat/flat_run.py`` on it: setup -0.058 ns at ss (the top's own
path), hold +0.055 ns at ff, boundary skew 0.356 ns, and no partition
port side over budget in the four placements (worst margin +0.150 ns at
``u_channel_0/edge_fire[2]``, minimum, ff). The read-back minimum keeps
+0.452 ns at ff and +0.520 ns at ss.

5 Run 35
========

Run 35 splits the tree as section 3 gives, and its third ECO pass sizes
on the extracted parasitics alone (ECO_EXTRACTED_PASSES). On run 33's
final layout such a repair, run by hand, sized six cells of the period
path and took setup from -0.058 to +0.040 ns. The ECO passes of run 35:

::

    pass 1   routed -0.122 ns, hold +0.014 ns, 90 slew or load misses; after -0.056 ns, +0.051 ns, 5
    pass 2   after -0.052 ns, hold +0.051 ns, 2
    pass 3   sizing 5 cells on the extracted parasitics: after +0.008 ns, +0.051 ns, 0

``signoff run signoff/sika_tg.toml`` on it passed 29 checks, DRC and LVS
among them; slack and electrical failed only because their pending rows
found nothing left to stand for. Setup +0.008 ns, hold +0.051 ns.

``tests/flat/flat_run.py`` on it failed two of four sessions (func and
shift at ss). Setup: -0.029 ns from the vec_valid pin into
``u_ram_a_even.read_n_reg``, since flat timing counts the pin's budget
from a partition register (``u_channel_1``, 5.099 ns) 0.07 ns later
than the top's own reference; the ``read_n`` register's one delay cell
gave 0.184 ns. Skew: 0.526 ns from ``u_dist_0/cyc_time[14]_reg`` into
``u_channel_0``: on the global routes the cycle gate of ``u_dist_0``
stood 0.128 ns before the median of the free tree, inside the 0.15 ns
that CTS_GATE_LEVEL left alone. Every budget held (worst margin +0.159 ns).
Run 36 levels the gates to 0.1 ns and gives the ``read_n`` registers two
delay cells.

6 Runs 36 and 37
================

Run 36 levels the clock gates to within 0.1 ns of the free tree's median
on the global routes (u_dist_0's cycle gate now at 4.819 ns against a
median of 4.789 ns) and gives the read_n registers two delay cells. The
ECO passes:

::

    pass 1   routed -0.045 ns, hold +0.055 ns, 78 slew or load misses; after -0.029 ns, +0.053 ns, 2
    pass 2   after -0.030 ns, 2; discarded
    pass 3   sizing on the extracted parasitics: after +0.017 ns, +0.053 ns, 2

The two misses were one net: ``wire18664``, a ``buf_12`` at (299.5,
1740.8) um in the central band, drove the next repeater of a scan net at
(456.3, 2184.2) um beyond SRAM ``u_ram_b_even``, 745 um of wire round the
SRAM (0.506 ns at sign-off). The buffer that pass 3 set halfway landed
beside the driver, since halfway lies over the SRAM. Run 37 repeats run
36's ECO with ``clkbuf_16`` as the strongest data buffer (the kit
excludes ``buf_16``): its first pass left no slew or load miss, and the
third took setup from -0.029 to +0.016 ns. ``signoff run
signoff/sika_tg.toml`` on run 37 gave SIGNOFF PASS with 31 checks: setup
+0.016 ns, hold +0.051 ns, power 90.41 mW (estimate), cell area 218,950
um2.

Flat timing on runs 36 and 37 meets hold (+0.051 ns), every budget (least
margin +0.160 ns) and the boundary skew limit (0.440 ns, ``u_dist_1``
into ``u_channel_1``), and misses setup on five paths from the vec_valid
pin into ``u_ram_a_even.read_n_reg`` and ``read_addr_even[2:6]``
(-0.065 ns). The top's port budgets count from the mean clock arrival at
the registers (``at_mean_arrival``): timed alone, the top counts the
vec_valid budget from ``u_period.entry[4][0]_reg`` at 4.943 ns and these
paths keep +0.066 to +0.086 ns; flat timing takes the mean over every
register, the partitions' 14,280 included, and counts from
``u_channel_1/g_pin[1].u_reorder.entry[340]_reg`` at 5.074 ns.

7 Run 38
========

Run 38 is ``make signoff`` (flow/scripts/signoff.sh) in a clone of the
repository at commit f5313fb whose build folder began empty. Its final
netlists and DEFs of both levels are byte-identical to those of runs 33
(partition) and 37 (top), and its flat timing gives run 37's figures
line for line. The verdicts, as signoff.sh wrote them to
build/own/signoff/verdicts.txt, are given in the following block (the
scan line shortened):

::

    PASS  build                 sika_tg: 7_final_image done in 3 s
    PASS  signoff_tg_channel    SIGNOFF PASS tg_channel: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    PASS  signoff_sika_tg       SIGNOFF PASS sika_tg: 30 passed; not applicable: lock, frozen, rebuilt, faults
    PASS  ir_sum                VPWR 0.011 + 0.089 = 0.100%, VGND 0.016 + 0.090 = 0.106% (partition + top, limit 3.0%), from tg_channel PASS and sika_tg PASS
    PASS  floorplan_tg_channel  check_floorplan: tg_channel passed
    PASS  floorplan_sika_tg     check_floorplan: sika_tg passed
    PASS  channel_width         3 channels of 21.76 21.76 21.76 um (limit 25.0), no row or cell in them
    PASS  scan_tg_channel       4 chains of 892 893 892 893 flops, 3570 of 3570 scan flops chained, 0 plain flops, 4786 shift cycles, 51 s, every pattern intact
    PASS  scan_sika_tg          20 chains of 892 893 ... 761 761 762 93 flops, 16657 of 16657 scan flops chained, 0 plain flops, 4786 shift cycles, 580 s, every pattern intact
    PASS  fourstate             6 control outputs known at all 360 samples through both resets, 0 data misses, 1 s
    OPEN  flat_timing           1 of 4 sessions failed, see build/own/signoff/flat

``signoff run signoff/sika_tg.toml`` figures: setup_slack_ns 0.016255,
hold_slack_ns 0.05051, power_mw 90.413 (estimate), cell_area_um2
218,950, wire_length_um 1,764,300, synth_cells 8,637. The partition's:
setup_slack_ns 0.38074, hold_slack_ns 0.089313, power_mw 11.352,
cell_area_um2 260,580. runs/signoff.csv was renewed from ``--record`` runs
on the same build. ``make handoff`` in the same clone wrote all 24 views
(282 MB); its GDS check found 78,399 partition cells under the four
instances of the top's merged GDS.

8 Open after this record
========================

Flat timing's setup miss (-0.065 ns, five paths from the vec_valid pin)
stands in signoff/pending. Timed alone, with the reference that
``signoff`` uses, the top meets these paths by +0.066 ns; flat timing
counts the pin's budget from the mean over every register, the
partitions' included. The specification counts each level's budgets from
its own registers (section 13.2), so the flat check's choice of reference
for the top's ports is the next thing to settle, before any more skew is
spent on the vec_valid paths.
