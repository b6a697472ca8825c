================================================================
Run record: release 1.4.1, the top's load repaired at tt
================================================================

1 The load miss of run 118
==========================

Run 118 (Sika-TG run record r25, section 5) left one miss at the top:
u_ram_a_even.u_sram/dout1[1] drove 27.65 fF at tt against the SRAM
view's 27.56 fF, in both modes. The SRAMs have one typical view, which
the flow reads at every corner, so the pin's load limit is the same at
ss, tt and ff. The typical extraction rules gave the net's wire 24.94 fF
against 24.66 fF at ss, and the ECO stage, which extracted the routed
layout and read slew and load at ss and ff alone, read 27.33 fF and left
the net as routed.

2 Change
========

The ECO stage now extracts the layout and reads its misses at the
corners that ECO_CORNERS names, where a level sets it, and at ss and ff
otherwise. The top sets ss, ff and tt (flow/sika_tg.mk); the partition,
which holds no SRAM, keeps ss and ff. The extraction sessions of the
stage take the same corners, and the stage's stamp now holds the typical
extraction rules, so the partition's ECO stage ran again and came out
with the same slack and no repair (section 3). The change is commit
8d56ab2.

3 Run 120
=========

Run 120 built both levels by ``make`` at THREADS=8 in the main work tree
at commit 8d56ab2, from an empty build folder on a machine that held no
earlier build. The stage times of the run are given in the following
table, as each stage's log gives them.

==============  =============  ===========
Stage           tg_channel     sika_tg
==============  =============  ===========
Synthesis       166 s          11 s
Placement       210 s          399 s
Clock tree      69 s           317 s
Routing         937 s          766 s
ECO, 5 passes   46 s (1 pass)  1,050 s
Final, stream   48 s           54 s
==============  =============  ===========

The partition's ECO stage found no miss and passed its routed layout
through (setup +0.232 ns, hold +0.076 ns). The top's five ECO passes are
given in the following table as their reports give them: setup and hold
on the extracted layout, and the pins that miss slew or load at any of
ss, ff and tt.

======  ===========  ===========  ==========  ==========
Pass    Setup        Hold         Misses in   Misses out
======  ===========  ===========  ==========  ==========
1       +1.006 ns    +0.056 ns    280         93
2       +1.005 ns    +0.056 ns    93          11
3       +1.006 ns    +0.056 ns    11          0
4       +1.006 ns    +0.056 ns    0           0
5       +1.006 ns    +0.056 ns    0           0
======  ===========  ===========  ==========  ==========

The second pass listed u_ram_a_even.u_sram/dout1[1] among its misses and
set a buf_8 beside the pin on its net, net12500. On the final layout the
worst SRAM output load is u_ram_a_even.u_sram/dout1[0], 25.36, 24.62 and
21.99 fF at ss, tt and ff against 27.56 fF (``signoff``'s electrical
check).

4 Verdicts
==========

``signoff run signoff/tg_channel.toml --release`` on run 120's partition
at commit 8d56ab2 gave SIGNOFF PASS (29 checks, the record among them)
at 9.421 mW, setup +0.232 ns, hold +0.076 ns, in 7.5 minutes at -j 4.
``signoff run signoff/sika_tg.toml --record`` at commit b199dbf, which
empties signoff/pending, gave SIGNOFF PASS (30 checks) and wrote the
top's figures to runs/signoff.csv, committed as 7829e28. ``signoff run
signoff/sika_tg.toml --release`` at 7829e28 then gave SIGNOFF PASS (31
checks, the record among them), and ``signoff lock`` gave LOCK PASS.

The own checks of ``make signoff`` were run one by one on run 120's
build, with the commands that flow/scripts/signoff.sh gives them, at
commits b199dbf and 7829e28. Their results are given in the following
table.

======================  ============================================================
Check                   Result
======================  ============================================================
ir_sum                  VPWR 0.019 + 0.068 = 0.087%, VGND 0.015 + 0.068 = 0.083%
floorplan, both levels  pass; channels three of 21.76 um
scan_tg_channel         4 chains, 3598 of 3598 scan flops chained, every pattern intact
scan_sika_tg            20 chains, 16821 of 16821 scan flops chained, every pattern
                        intact
fourstate               6 control outputs known at all 360 samples, 76 gate enables
                        known
view_clock              0.2100 to 0.2131 ns at ss against the view's 0.22 ns, least
                        margin 12.0 ps at u_channel_0/clk
port_reference          every reference within its bounds, and within 5.0 ps in flat
                        timing; clk +21.0, -2.6 and -7.3 ps from the mean at ss, tt
                        and ff
power_breakdown         77.489 mW against sign-off's 77.600 mW (-0.14%)
flat_timing             four sessions pass: setup +0.415 ns at ss, hold +0.056 ns at
                        ff, boundary skew 0.305 ns at ss and 0.132 ns at ff; 1392
                        budget sides met, least margin +0.065 ns
antenna_gds_tg_channel  pass, highest net 69.5% of its limit (met3, 2654.7 against
                        3821.5)
antenna_gds_sika_tg     pass, highest net 69.8% of its limit (met3, 2059.2 against
                        2952.1)
======================  ============================================================

The figures of the partition equal run 116's, and the top's means and
references equal run 118's to 0.1 ps; the databases of those runs were
not kept, so they were not compared byte for byte.

5 Area
======

The top's cell area by class (flow/scripts/area_classes.tcl) is given
in the following table against run 118's (run record r25, section 5).

================  ============  ============  ==========
Class             Run 118       Run 120       Change
================  ============  ============  ==========
logic             57,481        57,481        0
register          68,083        68,083        0
wire_repair       39,363        39,363        0
timing_repair     31,350        31,365        +15
route_and_port    8,650         8,650         0
clock_buffer      27,471        27,471        0
clock_gate        1,229         1,229         0
hold_buffer       5,141         5,141         0
diode             3,859         3,859         0
spare             9,827         9,827         0
Cell area         252,453       252,468       +15
================  ============  ============  ==========

The 15 um2 are the buf_8 of section 3, which the class table counts with
the ECO stage's repair buffers. The top's cell area lies 5.2% above
release 1.2's 239,884 um2, against the 2% that the release's targets
allow.

6 Run 121
=========

Run 121 is ``make signoff`` at THREADS=8 in a clean clone of commit
7829e28, whose files other than the documents are those of tag v1.4.1,
from an empty build folder. Its final databases, DEFs, netlists and GDS
of both levels, and its ECO databases, came out byte for byte the same
as run 120's (md5 of each file).

A first start of its sign-off steps ran with HOME unset. ``signoff``'s
lvs check then failed at both levels: Magic, which extracts the GDS,
exited on signal 11 right after it read the system's start-up file, and
the top's levels check failed on the partition's failed report. A
``signoff run signoff/tg_channel.toml --only lvs`` on run 121's build
with HOME unset failed the same way, and with HOME set passed (9 of 9
items). The other checks of that start that had ended passed: 28 of the
partition's sign-off checks and 29 of the top's, IR drop, both
floorplans, the channel widths and the partition's scan shift. The start
was stopped, and ``make signoff`` was run again on the same build with
HOME set.

The second ``make signoff`` on run 121's build gave signoff: PASS with
every verdict line passing: SIGNOFF PASS for tg_channel (29 checks) and
sika_tg (31 checks, the record among them), and each own check with the
figures of section 4. The build step found every stage current.

7 Not done
==========

- The own checks of run 120 were run one by one (section 4); ``make
  signoff`` as one command ran on run 121's build, which equals it byte
  for byte.
- The ECO stage reads tt at the top alone. The partition's sign-off
  passes at tt, and its stage was not given the corner.
- ``signoff``'s lvs check needs HOME set, for the Magic session that it
  starts; CI runs no lvs.
