============================================
Run record: top-level clock tree and routing
============================================

1 Placement on the routed views
===============================

Run 10 placed the top again on the views of the routed partition (run 9),
whose clock pin carries 2.14 to 2.36 ns of insertion delay at ss. A first
attempt read the views of the placed partition, because the top exported
its own ABSTRACT_SOURCE into the partition's make; the Makefile now sets
it for each level and strips the level's settings from the partition's
environment. With ideal clocks at the top, every partition output now
launches 2.36 ns late, so placement ended at -0.389 ns of setup and
-1.122 ns of hold at ff. Both come from the missing tree.

2 Clock tree
============

The tree builder reads each partition's insertion delay from its view and
builds the registers' tree with delay chains to match it, so the top's
registers sit at 4.4 to 5.1 ns of latency at ss and the partitions' clock
pins at about 2.0 ns.

Run 11 hung the SRAMs' clock pins, taken off the clock net ahead of the
tree, on the nearest leaf of any clock, and one of them landed on pclk:

::

    cts: u_ram_a_odd.u_sram/clk0 on clknet_1_0__leaf_pclk, 332.2 um from its buffer
    u_ram_a_odd.u_sram/csb0   40.22   44.63   -4.41 (VIOLATED)

The leaf is now taken from the pin's own clock, only among the tree's own
leaves (not its delay chains), and each SRAM clock pin gets a clkbuf_8 of
its own beside the leaf's driver. Run 12 then ended the tree stage at
-0.376 ns of setup at ss (u_period.partial_0 to period_scaled, 11.1 ns
of logic with 0.63 ns of clock skew against it) and +0.090 ns of hold at ff.

3 Routing attempts
==================

Global routing on met1 to met5 had no overflow:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            174712         50028           28.63%             0 /  0 /  0
    met2            238539        105918           44.40%             0 /  0 /  0
    met3            244205         55238           22.62%             0 /  0 /  0
    met4            167339         52440           31.34%             0 /  0 /  0
    met5             25121          2809           11.18%             0 /  0 /  0

On the global routes, the macro branch of the tree doubles its load
(clkbuf_1_0_0_clk drives 0.68 pF against 0.34 pF estimated at placement),
so the distribution banks' clock gates and the partitions' clock pins
arrive about 0.9 ns later than the tree builder planned. Hold reads
-1.60 ns at ss into u_dist_3 (u_accumulator.lead[2] to
u_dist_3/cyc_pins[18], capture clock 7.17 ns against 4.79 ns at launch).

The stage then failed three times before it ran through:

==================================  ============================================  =========================================
Attempt                             Seen                                          Change
==================================  ============================================  =========================================
repair_design on global routes      no net finished in 25 minutes; each           repair on the placement estimate
                                    repeater reroutes the grid (FastRoute run)
repair_design on placement          18,044 nested Levelize::visit frames,         repair_design left out at the top; the
                                    signal 11 after 20 minutes                    stack is unlimited for every tool
incremental global route after      signal 11 in GlobalRouter::addDirtyNet        plain legalization, one global route
repair                              from detailed_placement                       after the repair
shift constraints after repair      check_setup: 336 scan inputs behind the       case analysis cleared between modes;
                                    top's clock gates read as unconstrained       shift read without the flow's check
==================================  ============================================  =========================================

Repair on the placement estimate took setup from -0.376 ns to +0.010 ns
in two rounds. The clock branch's error on the global routes is not
repaired by it, so the routed top carries the hold miss into the u_dist
banks until the tree is built with that load in view.
