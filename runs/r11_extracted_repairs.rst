=====================================================================
Run record: read-back budget, repairs on extracted slew, tree splits
=====================================================================

1 Purpose
=========

Run 32 left three open classes: top setup (-0.124 ns, from the vec_valid
pin into ``u_ram_a_even.read_n_reg``), 18 slew pins and one SRAM load pin
that no ECO pass repaired, and the configuration read-back minimum budget,
which flat timing found over by up to 0.229 ns at ``u_channel_2``. Runs
33 to 36 take each at its cause. All runs use THREADS=8 and were built
in the main work tree from the partition of run 33.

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
     600 um                                                      to 0.55 ns (16 leaf buffers on one part);
                                                                stopped, not kept
35   tree nets halved at the median while a half reaches        top: every check passes but for the pending
     more than 600 um, long gate-tree leaves split; the third   rows it made stale (setup +0.008 ns, no slew
     ECO pass sizes on the extracted parasitics alone           or load miss, hold +0.051 ns); flat timing
                                                                -0.029 ns (vec_valid) and boundary skew
                                                                0.526 ns
36   gate levels at 0.1 ns (was 0.15 ns), read_n registers      see section 6
     two delay cells late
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
