=====================================================
Run record: top clock plan, frozen die and closure
=====================================================

1 Stack limit and the timing graph
==================================

repair_design at the top had stopped in run 14 with a stack overflow in
the timer's levelization (18,044 nested Levelize::visit frames). The
Makefile ran every tool under ``ulimit -s unlimited``, under which glibc
gives each new thread only its 2 MB default stack. With a finite limit of
1 GB (``STACK_KB``), a session on run 14's tree database repaired slew and
capacitance on the placement estimate in 6 s:

::

    [INFO RSZ-0034] Found 607 slew violations.
    [INFO RSZ-0036] Found 13 capacitance violations.
    [INFO RSZ-0039] Resized 373 instances.
    [INFO RSZ-0038] Inserted 1793 buffers in 267 nets.
    repair_design took 6 s

A full levelization of the same database, with every input free of case
analysis, puts the deepest vertex, ``period_scaled[0]_reg/D``, at level
990 (levels step by 10, so 99 pins deep), reached from the clk pin
through 42 pins of clock tree and the period path. report_loops finds no
combinational loop in the top's tree database of run 18.

The incremental relevelization that each new repeater sets off is a
different matter. On run 18's tree database, repair_design on the
placement estimate passed 3000 of 17,337 nets in its first minute and
then made no progress for five minutes, with Levelize::visit nested
11,700 frames deep under RepairDesign::makeRepeater. In the route stage,
after global routing, it had not passed its first 1000 nets after ten
minutes. With the 1 GB stack the tool no longer crashes there, but the
repair after the tree is too slow to use, and the cause inside the timer
was not found. The top therefore repairs slew and capacitance only ahead
of the tree (CTS_DRV_MARGIN, ROUTE_DRV_MARGIN and ECO_DRV_MARGIN empty),
as in run 14, and timing after it.

On the global routes, repair_design also reroutes the dirty part of the
grid before it sizes each new repeater (a backtrace showed
``EstimateParasitics::ensureWireParasitic`` calling
``GlobalRouter::updateDirtyRoutes`` from ``RepairDesign::makeRepeater``).

2 Clock plan
============

The tree builder had balanced the partitions' insertion delay with delay
chains on a branch whose routed load it underestimated (record r06). The
partitions' clock pins are now taken off the tree builder and fed by a
trunk of flow/scripts/clock_sika_tg.tcl, which finds the clk pin, the
four partition clock pins and the tree's roots by query:

- a head buffer at the clk pin and two repeaters along the pin's row to
  a hub 15 um west of the partitions' edge, at the middle of the four
  clock pins;
- an H from the hub: each arm from a buffer of its own, with one repeater
  at its middle, to the middle of its pair of partitions, and there one
  buffer per partition, so that every pin is the same wire length and
  number of stages from the hub (partitions 0 and 3 against 1 and 2);
- every trunk buffer a clkbuf_16 driving at most 360 um;
- the tree builder's roots for the top's own registers (one for the
  clock gates, one for the registers) moved behind a line of clkbuf_2
  delay cells from the head buffer, ended by a clkbuf_16. Cells are added
  while the mean arrival at the top's registers comes closer to that at
  the partitions' registers, which is the pin's arrival plus the insertion
  delay in the partition's timing view (2.19 ns at ss, 0.82 ns at ff).

The first build of the plan compared the register arrivals in seconds
with the views' insertion in ns, took all 24 delay cells and put the
top's registers at 8.5 ns. A delay cell there added 0.19 ns at ss and
0.063 ns at ff. The last delay cell had to drive both roots and read
0.99 ns of slew, so the line now ends in a clkbuf_16, and the hub drove
both arms (0.41 ns of slew), so each arm now has its own buffer.

With the plan as it stands, the placement estimate of the final run
(run 18) reads:

::

    Trunk of 3 stages, hub at (906.0, 1317.5) um, delay line of 1 sky130_fd_sc_hd__clkbuf_2
    sika_tg        ss_100C_1v60  top registers 3.926 to 4.702, mean 4.435, 2284 registers
    u_channel_0    ss_100C_1v60  pin 2.113  registers 4.300  top 4.435  offset +0.135
    u_channel_3    ss_100C_1v60  pin 2.112  registers 4.299  top 4.435  offset +0.136
    sika_tg        ff_n40C_1v95  top registers 1.439 to 1.735, mean 1.636, 2284 registers
    u_channel_0    ff_n40C_1v95  pin 0.811  registers 1.634  top 1.636  offset +0.002
    u_channel_3    ff_n40C_1v95  pin 0.811  registers 1.634  top 1.636  offset +0.003

The four partition pins lie within 1 ps of each other at both corners.
flow/scripts/clock_report.tcl tables the latency by partition, bank and
block (section 5).

3 Read bands and global routing
===============================

On the frozen die, run 16's global route overflowed by 124 (met4 83),
all of it in one column of cells at x 669 to 676 um and y 2173 to 2256
um, the east end of the northern read band:

::

    met4            175042         55086           31.47%             0 /  2 / 83
    Total           904517        286324           31.65%             3 /  3 / 124
    [ERROR GRT-0116] Global routing finished with congestion.

The nets there run from the central band over B-even to the read band
and on over B-odd to its port 0, with their repeaters in the band, and
leave the band eastwards for the column. A soft keep-out over the last
60 um of each read band (run 17, ``READ_MOUTH``) emptied the mouth of
logic and left the overflow where it was (134, 26 cells), since the
demand is wires. A global route of that placement with the met4
adjustment at 0.05 instead of 0.15 still overflowed in 10 cells. Run 18
widens both read bands from 80 to 120 um, inside the frozen die, and its
global route has no overflow:

::

    met4            175193         52176           29.78%             0 /  0 /  0
    Total           905093        275866           30.48%             0 /  0 /  0

4 Scan inputs and chains
========================

buffer_ports skips inputs under case analysis, and the functional
constraints hold the scan inputs low. The clock tree stage now frees
every input while the ports are buffered and their nets repaired, and
reads the constraints again afterwards; the route stage does the same
around its repair_design. The top's chains take the nearest flop next
(``SCAN_ORDER = nearest``) within each band, since its flops stand in
clusters; the partition keeps the lanes order.

5 Partition, run 15
===================

The partition was built again from the netlist with this record's scripts
(run 15) and gives the figures of run 13 to the picosecond in setup, with
hold 1 ps better. Its first sign-off failed routing and DRC with 667 met3
minimum-area markers, because the ECO stage had extracted the database
in its own session, which drops the router's patches, and then written
it. Extraction now runs in a session of its own (flow/scripts/extract.tcl),
and ``signoff run signoff/tg_channel.toml`` on run 15 gives SIGNOFF PASS
with 29 checks:

::

    setup/func/ss_100C_1v60     0.37319 ns, count_next[13]_reg/Q to g_pin[2].u_reorder.g_entry[11].u_gate.u_cell/GATE
    hold/func/ff_n40C_1v95      0.078559 ns
    port_skew/func/ss/clk       0.21893 ns (at most 0.3)
    slew/func/tt_025C_1v80      114.44 ps (at most 150)
    power total                 11.37 mW
    SIGNOFF PASS tg_channel: 29 passed

6 Top, run 18
=============

The top of run 18 was built on run 15's views. Its global route had no
overflow, detailed routing ended with 0 violations after three antenna
rounds (117, 9 and 1 nets), and the ECO stage took it from the routed
state to the following, on its own extraction:

::

    state             setup       hold   shift hold    slew/load
    routed        -0.173 ns  -0.531 ns    -0.531 ns         2171
    after eco     -0.020 ns  +0.040 ns    +0.040 ns         2168

The round resized 6 cells, swapped pins on 7 and added 3 hold buffers.
Its count of nets whose wires it destroyed read 0, so that count is not
to be trusted; incremental global routing marked the changed nets, the
detailed router left 0 violations, and sign-off's routing check passes. A
second round in the same session stopped on stale global routes
(RSZ-0074), and buffer removal crashed (signal 11 in
Resizer::stitchTrees), so the stage makes one round without buffer
removal. The ECO repairs no slew, for the reason of section 1.

The clock latency by group on the extracted wires
(flow/scripts/clock_report.tcl, ns, midway between early and late) is
given in the following table, with the global-route figures of the same
tree beside it.

=======================  =================  =================  =================
Group                    ss, global route   ss, extracted      ff, extracted
=======================  =================  =================  =================
u_channel_0/clk          2.180              2.345              0.895
u_channel_1/clk          2.197              2.349              0.894
u_channel_2/clk          2.514              3.246              1.321
u_channel_3/clk          2.349              2.428              0.926
u_channel_0 registers    4.368              4.532              1.718
u_channel_2 registers    4.701              5.434              2.144
u_dist_0 (mean, max)     4.182, 4.519       4.491, 4.922       1.617, 1.808
u_dist_1 (mean, max)     4.394, 4.517       4.688, 4.915       1.686, 1.804
u_dist_2 (mean, max)     4.516, 4.623       4.830, 4.933       1.738, 1.777
u_dist_3 (mean, max)     4.714, 5.478       5.076, 5.979       1.821, 2.140
top registers (mean)     4.480              4.826              1.764
u_sequencer (min, max)   4.196, 4.437       4.531, 4.933       1.651, 1.801
SRAM clk pins            3.255 to 5.038     3.532 to 5.367     1.270 to 1.984
=======================  =================  =================  =================

The trunk holds partitions 0, 1 and 3 within 0.08 ns of each other, and
partition 2's pin arrives 0.9 ns late. Its leaf net runs 352 um from the
buffer at the middle of the upper pair down to the pin and took 11
antenna diodes, as did partition 3's, while partitions 0 and 1 took one
each. The leaf buffers stand at the middle of each pair, so the long
stretch is on the net into the partition pin, which antenna repair and
the router treat as a signal; they belong beside the pins, with the
arm's net carrying the stretch. That is the next change to the plan.

``signoff run signoff/sika_tg.toml`` on run 18 gave SIGNOFF FAIL with 27
checks passing: lock, size, design, structure, bench, equiv, crossings,
placement, grid, antenna, power (89.45 mW at tt, an estimate), coverage,
gatesim, routing, macros, parasitics, corners, rtl, constrained,
exceptions, sdc, ir (0.089% on each rail, an estimate; 0.100% and 0.106%
summed with the partition by ir_sum.py), mutants, lvs, drc, levels and
goals. Hold passes at every corner and mode, so slack failed on the
pending row that still held run 14's hold miss, and record failed on the
figures recorded from run 14. With the row removed, the run with
``--record`` gave SIGNOFF OPEN (27 passed; open: slack, clocks,
electrical) and wrote run 18's figures to runs/signoff.csv. It leaves
these open:

::

    setup/func/ss_100C_1v60   -0.020405 ns, u_sequencer.captured_odd_set_reg/Q to u_sequencer.diff[20]_reg/D; 1 of 5409 endpoints
    clocks slew/tt            970.09 ps at ram_rdata_b_odd[2]_reg/CLK; 32 of 2377 pins over 150 ps
    electrical slew/ss        2153 pins over; worst u_ram_b_odd.u_cg_access.u_cell/GATE 4.389 ns (at most 0.5)
    electrical cap/ss         15 pins over; worst place10482/X 629 fF (at most 353.4)

The setup miss is clock skew within the top's own tree: the launch
register, in the read band, takes the clock at 5.156 ns and the capture
register, behind the sequencer's clock gate, at 4.348 ns. The slew
misses are long nets that the repair ahead of the tree sized on the
placement estimate, the worst the access-done net of B-odd's control,
which runs from the far SRAM to the sequencer.

7 Flat timing, run 18
=====================

``make flat-timing`` on both final netlists with each copy's SPEF gives
the following (ns):

==========  ========  ========  =========  =================================
Session     Setup     Hold      Flat skew  Verdict
==========  ========  ========  =========  =================================
func, ss    -0.020    +0.207    1.303      fail (setup, skew, budgets)
func, ff    +3.557    -0.055    0.497      fail (hold, in_hold, budgets)
shift, ss   +8.855    +0.207    1.303      fail (skew, budgets)
shift, ff   +11.048   -0.055    0.497      fail (hold, in_hold, budgets)
==========  ========  ========  =========  =================================

The skew is partition 2's late pin against u_dist_2 (section 6), and the
hold misses are the partitions' inputs from the distribution banks at ff.
The budget check measures each budgeted partition port in all four
placements. The input minimum of 0.2 ns is missed in every placement by
up to 0.34 ns, because the banks' clock-to-output at ff is about that
long and the banks are not later than the partition's registers. The
maximum is missed by cyc_time and cyc_pins at u_channel_3 (0.72 ns),
rst_n (2.46 ns, through the central band's reset tree), chan_busy (1.35
ns) and the functional scan_out bound. The partition's input minimum
needs a lower budget in its SDC, which means a new partition sign-off;
that was not done in this record.

8 Open after this record
========================

The open items stand in signoff/pending with run 18's figures. In order:

- leaf buffers of the trunk beside the partition pins (flat skew, the
  partitions' input hold);
- a repair of slew and capacitance after the tree that does not stall,
  or a margin ahead of it that covers the routed wires (electrical, clock
  slew on the gated branches);
- the one setup path, by useful skew on the sequencer's gated branch;
- the partition's input minimum and maximum budgets, changed in its SDC
  for all four placements, and its sign-off again.

Not run here: ``make signoff`` from a clean checkout, ``make handoff``
on run 18, and the shift-mode hold repair inside the ECO stage (the route
stage repairs it; the ECO measures it).
