===========================================================
Run record: routes round the SRAMs, budgets and top closure
===========================================================

1 Why run 18 missed slew
========================

Run 18's sign-off found 2153 pins over the top's 0.5 ns slew limit at ss
and 15 over capacitance. Three causes were read from its database, its
extracted parasitics and its DEF.

Clock gates moved by the tree builder. The tree builder moves each clock
gate to the middle of the registers that it clocks, unless the gate is
fixed (``TritonCTS::cloneClockGaters``). Between the placed and the
clocked database of run 18, 52 cells moved more than 20 um, all of them
clock gates, the furthest ``u_ram_b_odd.u_cg_access.u_cell`` by 730 um
(then 396, 281 and 273 um for the distribution banks' cycle gates). The
gate's enable wire from ``u_ram_b_odd.access_done_reg`` in the central
band then ran 707 um to the north read band, with no repair after the
tree: 340 fF and 4.39 ns of slew, the worst pin of the run.

Wires round the SRAMs. An SRAM blocks met1 to met4 over its whole area.
Extracted wire capacitance per um of the net's bounding box (half
perimeter) is given in the following table for the 2-pin nets of run 18,
by bounding box.

==============  ======  ===================  ================
Half perimeter  Nets    Median (fF/um)       90th percentile
==============  ======  ===================  ================
100 to 200 um   1184    0.175                0.228
200 to 300 um   1222    0.183                0.242
300 to 400 um   144     0.204                0.326
400 to 500 um   188     0.337                0.583
500 to 600 um   56      0.382                0.553
600 to 700 um   58      0.457                0.517
==============  ======  ===================  ================

The estimate takes about 0.18 fF/um, which holds up to 300 um. The long
nets were two to ten times longer as routed: ``net13019`` from
``cmd_wdata[31]_reg`` to ``u_ram_b_odd`` din0[31], 474 um of bounding
box, was routed over 1629 um, and ``net10476`` in bank 3's logic, 303 um,
over 3046 um, through the 5.2 um strips at the partitions' lower and
upper edges that their abstract leaves free, and up the 40 um east
margin. Of the 258 nets of 100 um or more whose capacitance exceeded
0.3 fF/um of bounding box plus 3 fF a pin and 20 fF, 228 had their middle
over the SRAM column. Repair had buffered them on
the straight line, so its repeaters stood on the SRAMs' edges, and the
router took each stretch between them round the SRAM.

Crowded global routes in the column. The top's global routing kept back
45% of met2 and 15% of met4, as in the partition. In the column between
the SRAMs and the partitions, which carries every wire from the central
band to the banks 0 and 3 and the SRAMs' escapes, that made the global
router go round: the trunk's leaf net to partition 2 (352 um) took
3.1 mm and arrived 0.9 ns late (record r07).

Delay cells on wires. Placement's repair had put ``clkdlybuf4s25_1``
cells on long wires, and a repair with a wire length limit strung 22 of
them on one net (setup -7.4 ns in the first trial below).

2 Changes
=========

The clock tree stage (flow/scripts/cts.tcl, settings in
flow/sika_tg.mk) now does the following at the top; the partition's
settings leave every step out.

- ``macro_routes.tcl``: for each net of an SRAM signal pin, and of the
  cells that placement put in a read band, on an SRAM's outer edge or in
  the west strip beside the SRAMs, whose two L-shaped routes to the far
  end both cross an SRAM, the repeaters of placement's repair come out,
  and two ``buf_8`` go on the free route: one in the escape level with
  the pin, one level with the far end. The escape is the west strip or
  the column at the read band's mouth; each half of the west strip takes
  at most 24 nets, those that gain most by it.
- slew and capacitance are then repaired ahead of the tree with a 20%
  margin and no wire longer than 250 um, without delay cells
  (``REPAIR_DONT_USE``, also in placement);
- clock gates whose registers lie within 250 um are held in place while
  the tree is built and become ``sdlclkp_4``; the tree builder moves the
  others;
- clock buffers whose loads see more than 0.45 ns become ``clkbuf_16``;
- the trunk ends in a buffer beside each partition's clock pin, and the
  delay line's cells stand in a row beside its end;
- global routing keeps back 30% of met2 and 5% of met4 and met5;
- the ECO stage repairs slew and capacitance on the extracted layout with
  a 10% margin (``ECO_DRV_MARGIN``).

repair_design after the tree had been left out at the top because it made
no progress on the placement estimate (record r07). On run 18's final
database with its extracted parasitics loaded, in a session of its own,
it ran in 4 s:

::

    [INFO RSZ-0034] Found 524 slew violations.
    [INFO RSZ-0039] Resized 459 instances.
    [INFO RSZ-0038] Inserted 56 buffers in 523 nets.

and took the pins over the limit from 2168 to 742, the rest on the
detoured wires that only new routes mend. That is the ECO stage's round.

3 Trials on run 18's placement
==============================

The clock tree stage was run on run 18's placed database with the
changes as they were made, and each tree globally routed
(``global_route -allow_congestion``, parasitics from the global routes,
before any repair after the tree). The results are given in the
following table: slack at ss (setup) and ff (hold), the pins over the
slew limit at the worst corner, and the global route's overflowing cells.

==  ===============================================  =========  =======  ==========  ========
#   Change                                           Setup      Hold     Slew pins   Overflow
==  ===============================================  =========  =======  ==========  ========
a   macro routes, west strip free to all; every      -7.402     --       --          --
    gate held; wire limit, delay cells allowed
b   as a, no delay cells in repair                   --         --       --          6993
c   west strip 32 nets a half                        -2.118     -0.641   429         20
d   west strip 24; gates beyond 250 um move,         -2.786     -0.442   507         17
    held gates sdlclkp_4
e   as d, global route keeping back 30% of met2      -0.532     +0.054   359         0
    and 5% of met4 and met5
f   as e, clock buffers resized                      -0.573     +0.069   363         0
g   as f, cells beside the SRAMs routed too          -0.520     +0.037   291         0
==  ===============================================  =========  =======  ==========  ========

Trial a's figure is the clock tree stage's own report on the placement
estimate, with 22 delay cells on one net; its global route was not
judged. Trial b's global route overflowed in 6993 cells, nearly all in
the west strip, which every net that gained by it had taken. Hold is the
worse of the two corners. Trial g is what run 21 builds.

4 Partition budgets, run 19
===========================

The partition's budgets were changed in its constraints for all four
placements (partition budgets document, sections 3 and 4): input minimum
-0.3 ns (the flat skew limit of 0.5 ns less a bank flip-flop's 0.2 ns),
rst_n maximum 8.0 ns, chan_busy maximum 8.0 ns, functional scan_out
maximum 9.0 ns, shift scan budgets -0.5 to 25 ns. The partition was built
again from placement (run 19) and ``signoff run signoff/tg_channel.toml``
gives SIGNOFF PASS with 29 checks:

::

    setup/func/ss_100C_1v60     0.32847 ns
    hold/func/ff_n40C_1v95      0.076032 ns
    power total                 11.365 mW
    SIGNOFF PASS tg_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

A first sign-off of run 19 failed DRC and LVS on 168,348 shapes missing
from the GDS, because ``make LEVEL=tg_channel abstract`` rebuilds the
database and the views but not the stream; ``make LEVEL=tg_channel
final`` streamed it, and the second run passed.

5 Top, runs 21 and 22
=====================

Run 21 built trial g to GDS on the partition views of run 19. Its global
route had no overflow and its detailed route ended with 0 violations.
Its sign-off read 451 nets without parasitics, and the gate-level
simulation stopped in Yosys:

::

    fail ss_100C_1v60: 451 of 19586 loaded nets have no or partial parasitics (unrouted or open?): macro_route_212_a, ...
    [WARNING STA-1652] .../ss_100C_1v60.spef line 401807, pin macro_route_72_b:30 not found.
    error final/build: ... final.v:65880: ERROR: Failed to detect width for identifier \macro_route_1_a!

The macro routes had given each new net the name of the buffer that
drives it. A Verilog module keeps nets and instances in one name space,
and the SPEF reader took the nets' internal nodes for the buffers' pins.
The nets are now named ``macro_route_net_N_a`` and ``_b``. Run 21 also
showed the SRAM B-odd's port-0 data taking two escapes in series (setup
-1.305 ns on ``dout0[2]`` to ``ram_rdata_b_odd[2]_reg``): a ``clkbuf_8``
that placement's repair had put in the read band ended the repeater
chain, so the first escape stopped there and a second one took the rest.
Repair buffers of the clkbuf kind now count as repeaters unless they
drive a clock net. Eight ``clkbuf_1`` rebuffer cells in series cost
1.4 ns on the path from ``vec_valid`` to ``u_sequencer.swap_commit_reg``;
the clock tree stage now takes out every rebuffer cell of such a chain
(13 in run 22) ahead of its repair.

Run 22 is run 21 with these three changes, from the clock tree on. Its
clock tree stage routed 224 SRAM nets round the SRAMs (1027 repeaters
taken out), held 48 clock gates and left 3 to the tree builder, resized 2
clock buffers and put 3 cells in the delay line. On the placement
estimate after the tree, setup was +0.064 ns and hold +0.088 ns. The
global route had no overflow; the detailed route ended with 0
violations. The ECO stage took it as follows, on its own extraction:

::

    state             setup       hold   shift hold    slew/load
    routed        -1.078 ns  +0.012 ns    +0.012 ns          168
    after eco     -0.106 ns  +0.053 ns    +0.053 ns          122

The clock latency by group on the extracted wires
(flow/scripts/clock_report.tcl, ns, midway between early and late) is
given in the following table, beside run 18's.

=======================  ==================  ==================  ==================
Group                    ss, run 18          ss, run 22          ff, run 22
=======================  ==================  ==================  ==================
u_channel_0/clk          2.345               2.539               0.961
u_channel_1/clk          2.349               2.558               0.968
u_channel_2/clk          3.246               2.630               0.989
u_channel_3/clk          2.428               2.616               0.986
u_dist_0 (mean, max)     4.491, 4.922        4.405, 4.967        1.612, 1.836
u_dist_1 (mean, max)     4.688, 4.915        4.897, 4.986        1.786, 1.815
u_dist_2 (mean, max)     4.830, 4.933        4.688, 4.842        1.711, 1.750
u_dist_3 (mean, max)     5.076, 5.979        4.488, 4.846        1.640, 1.779
top registers (mean)     4.826               4.667               1.726
top registers (range)    --                  4.199 to 5.195      1.537 to 1.889
u_sequencer (min, max)   4.531, 4.933        4.650, 4.853        1.703, 1.808
SRAM clk pins            3.532 to 5.367      3.342 to 5.231      1.227 to 1.952
=======================  ==================  ==================  ==================

The four partition pins now lie within 0.09 ns of each other; partition
2's pin net, 0.9 ns late in run 18, is a stub from a buffer beside it.

``signoff run signoff/sika_tg.toml --record`` on run 22 gives SIGNOFF
OPEN with 27 checks passing, DRC, LVS, parasitics, gate-level simulation
and hold at every corner among them (power 89.79 mW at tt, IR drop
0.089% and 0.090% on the top's rails, 0.101% and 0.106% summed with the
partition by ir_sum.py, all estimates). It writes run 22's figures to
runs/signoff.csv and leaves these open:

::

    setup/func/ss_100C_1v60   -0.10609 ns, u_period.partial_1[9]_reg/Q to period_scaled[1]_reg/D; 10 of 5409 endpoints miss, by 0.7446 ns in all
    clocks slew/tt            431.23 ps at factor[4]_reg/CLK; 6 of 2377 pins over 150 ps
    electrical slew/ss        119 pins over; worst wire17545/A 2.753 ns (at most 0.5)
    electrical cap/ss         3 pins over; worst wire21022/X 149.4 fF (at most 81.49)

From run 18 to run 22, slew misses at ss fell from 2153 to 119 pins and
load misses from 15 to 3, clock-slew misses at tt from 32 to 6 pins, and
the worst setup from -0.020 ns on one endpoint to -0.106 ns on ten. The
setup misses lie in the top's own period path, whose registers take the
clock up to 1.0 ns apart at ss; ``factor[4]_reg`` is hung on the branch
net of ``clkbuf_2_2_0_clk_regs`` among the leaf buffers that it drives.

6 Flat timing, runs 19 and 22
=============================

``make flat-timing`` on both final netlists with each copy's SPEF gives
the following (ns):

==========  ========  ========  =========  =================================
Session     Setup     Hold      Flat skew  Verdict
==========  ========  ========  =========  =================================
func, ss    -0.249    +0.225    0.536      fail (setup, skew, budgets)
func, ff    +3.275    +0.053    0.232      pass
shift, ss   +8.275    +0.225    0.536      fail (skew, budgets)
shift, ff   +10.854   +0.053    0.232      pass
==========  ========  ========  =========  =================================

Against run 18, hold at ff went from -0.055 to +0.053 ns and the flat skew
at ss from 1.303 to 0.536 ns; the worst boundary is now ``u_dist_0``
against ``u_channel_0``, whose bank takes the clock early among the top's
registers. Of the 1392 budgeted port sides in four placements, one is
over budget: ``scan_out[1]`` of ``u_channel_3``, by 0.788 ns against the
functional 9.0 ns and by 0.065 ns against the shift 25 ns. The margins by
interface and placement are in the partition budgets document, section 5.

7 Open after this record
========================

The open items stand in signoff/pending with run 22's figures:

- setup inside the top's period path and its input paths, from the 1.0 ns
  spread of the top's register latency (gated against free branches);
- clock slew on registers hung on branch nets of the register tree;
- 119 slew and 3 load misses after the one ECO round;
- the flat boundary skew at ``u_channel_0`` (0.036 ns over) and the one
  scan output budget.

Not run here: ``make signoff`` from a clean checkout. The partition's
stage stamps for placement and the clock tree were renewed by hand after
the changes to place.tcl and cts.tcl, whose new steps its settings leave
out, so that its run 19 databases stand.

8 Top, run 23
=============

Run 23 is run 22 with two changes, from the clock tree on. Registers that
the tree builder hangs on a branch net among its leaf buffers move to the
nearest leaf net of the same root (the same clock gate or the free tree)
within 80 um (139 of 163 moved). A first version, which chose leaves of any
root, moved gated registers onto the free tree; it was stopped in the route
stage, before any result was used. The ECO stage runs twice, each pass a
session of its own:

::

    pass 1   routed -0.204 ns, hold -0.032 ns, 153 slew or load misses; after -0.504 ns, +0.048 ns, 127
    pass 2   after -0.061 ns, hold +0.047 ns, 107 slew or load misses

``signoff run signoff/sika_tg.toml --record`` on run 23 gives SIGNOFF OPEN
with 27 checks passing, DRC and LVS among them (89.76 mW, IR 0.089% and
0.090%, estimates), and writes its figures to runs/signoff.csv:

::

    setup/func/ss_100C_1v60   -0.061293 ns, u_period.partial_1[9]_reg/Q to period_scaled[1]_reg/D; 8 of 5409 endpoints miss, by 0.3039 ns in all
    clocks slew/tt            197.02 ps at fail_out[0]_reg/CLK; 34 of 2377 pins over 150 ps
    electrical slew/ss        106 pins over; worst wire14509/A 1.259 ns (at most 0.5)
    electrical cap/ss         1 pin over; u_ram_b_odd.u_sram/dout1[16] 32.65 fF (at most 27.56)

Setup and slew improve on run 22; clock slew does not: the registers moved
from branch nets now load their new leaves (fail_out[0]_reg, 57 um from
its buffer, 197 ps), so 34 pins exceed 150 ps at tt instead of 6. A move
should take a buffer of its own where the leaf is not beside the register.

``make flat-timing`` on runs 19 and 23: func ss setup -0.061 ns, hold
+0.268 ns, flat skew 0.656 ns (u_dist_0 against u_channel_0); func ff
setup +3.285 ns, hold +0.050 ns, skew 0.271 ns, both pass at ff. Of the
1392 budgeted port sides, none is over budget; the least margin is
0.054 ns (cyc_pins[7] of u_channel_0, min, ss). The partition budgets
document gives the margins by interface from this run. The partition's
figures in runs/signoff.csv were recorded again from run 19 (SIGNOFF PASS,
28 checks with the record written).

Open after run 23, in signoff/pending: setup in the top's period path
(1.2 ns spread of the top's register latency), clock slew on 34 pins,
106 slew and 1 load miss, and the flat boundary skew at u_channel_0.
The hand-off views and doc/pins were built from run 22, whose pin
placement run 23 keeps.
