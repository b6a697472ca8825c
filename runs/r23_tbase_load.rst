===============================================================
Run record: counter loads that meet cycles, and the top's clock
===============================================================

1 Defect and mend
=================

A TBASE load that reached a partition one to three clocks after a cycle
entered it corrupted that cycle. The partition loaded ``in_time``,
``in_period`` and ``in_pins`` through one clock gate enabled by
``cyc_valid | cyc_load``, and its counter load read ``in_time``. The
cycle's start time is copied at slot 2 and slots 1 to 3 read their time
set and format from ``in_pins``, so a load one or two clocks after the
cycle replaced its start time (no edge, LATE), and a load three clocks
after it replaced the pins of slot 3 (the type 3 edge missing, no sticky
bit). At the top a distribution bank dropped a cycle whose ``distribute``
met the load in one clock, since the two shared the bank's ``cyc_time``
register.

The partition now loads its input registers on ``cyc_valid`` alone and
keeps the load count in ``load_count`` behind a gate of its own
(``u_load_gate``, test enable ``scan_en`` or ``scan_mode``). The top
defers a TBASE write that meets ``distribute`` by one clock
(``tbase_late``), so a bank never holds a cycle and a load in one clock
(Sika-TG specification, sections 4.7 and 6.1). The model takes a TBASE
write at the partitions' load edge, with that edge's fire and insertion
on the old count and the buffers cleared after them. The 60 locked case
files come out of the generator byte-identical.

The bench cannot see where an APB write lands, and after a load the real
time of an in-flight cycle's edges moves one for one with the landing
edge, so no expected sequence holds across landings. The new run tbasewr
therefore takes its TBASE writes at the landing edges recorded on the
RTL by ``tests/mutants/tbase_landings.py`` (pclk at 24 ns, every write
started on an even clock of its phase). Of its 25 writes in a stream of
5- to 7-clock cycles, each 40 clocks behind the counter, 10 load the
partitions one clock after a cycle entered them (5 of these deferred at
the top), 5 two clocks after, 5 three clocks after and 5 four or more.
Every edge of every pin is compared. The outcomes of the run on four
copies of the RTL are given in the following table.

==========================================  ========================================
RTL                                         Bench on +test=tbasewr
==========================================  ========================================
Commit a37b126, before the mend             FAIL, 629 mismatches
Partition mend alone reverted               FAIL, 559 mismatches
Top mend alone reverted                     FAIL, 474 mismatches
Cycle gate's enable tied to 1               FAIL, 559 mismatches
This release                                PASS, 26 writes at their recorded edges
==========================================  ========================================

The cycle gate's enable stuck at 1 had survived ``signoff``'s mutant
check, with a proof that the mutant changed no port, because the bank
changed the partition's cycle ports only with ``cyc_valid`` or
``cyc_load``. It now changes what a slot reads, and tbasewr kills it, so
its proof was withdrawn. tbasewr runs as a further bench of the mutant
and coverage checks at both levels: ``signoff`` caught 30 of 30 drawn
mutants over the partition and 19 of 20 in its control logic (the known
``edge_fire`` survivor), and 29 of 30 over the top (the start-offset
survivor) and 20 of 20 in its control logic.

2 Layout runs 106 and 107
=========================

Run 106 built the partition with the mend (commit f42bbaa) and the top
with the release 1.4 flow of run 105. The partition gave SIGNOFF PASS
(29 checks) at 9.420 mW, setup +0.213 ns and hold +0.080 ns. The top
failed ``signoff`` on clocks, electrical, sdc and record, and the causes
are given in the following table with the change of run 107 or of the
release commit.

=================================  ==========================================  ========================================
Miss in run 106                    Cause                                       Change
=================================  ==========================================  ========================================
Slew 0.895 ns at clk_glevel_42/A   the access gate of u_ram_b_odd 1,263 um of  clock gates far from their driver take
                                   route from delaybuf_5_clk, whose net the    repeaters along the route (run 107)
                                   tree split does not read
Clock slew 158 ps at tt on         the SRAM's own clock buffer on              that buffer no longer counts as a tree
spare_38's flops                   clknet_leaf_10 kept the leaf out of the     buffer (run 107)
                                   far-register moves
Port delay references 113 ps       every build moves the references against    bounds on every port delay and
(clk) and 250 ps (pclk) before     the mean, and pclk's registers leave a      references re-derived (run 107)
the mean                           gap there
Port skew 0.726 ns at ss           fail_out registers behind a split part      port registers on late leaves move to
                                   with three repeaters and 0.24 pF            a nearby leaf (release commit)
=================================  ==========================================  ========================================

Run 107 (commit e36331d's flow but for the line minimum, the port moves
and the ECO's sizing) gave ``signoff`` 28 passed checks at 77.59 mW,
setup +0.469 ns and hold +0.050 ns, and failed on one slew miss (an
a221oi_1 of the period table at 0.879 ns, which the ECO had buffered pass
after pass) and port skew (0.729 ns, fail_out[8]_reg). The view clock
check passed (0.209 to 0.211 ns at ss against 0.22), port_reference
passed, and flat timing showed a boundary skew of 0.413 ns but missed
the partitions' edge output budget by up to 0.290 ns in the functional
mode and 0.774 ns in the shift mode.

In flat timing the partitions' registers were clocked 0.22 ns after the
top's reference, while the clock plan's placement estimate had read the
top 0.23 ns late. The estimate reads the trunk to the partitions 0.36 ns
early against the routed layout and the top's tree 0.14 ns early. A trial
that put delay cells ahead of the trunk, set on global routes, went the
wrong way for the same reason and was dropped. The release commit keeps
two cells in the top's delay line (0.345 ns a cell at ss on the routes)
instead. In the shift mode the edge outputs were bounded by 50 ns alone,
which leaves the partitions' 5.1 ns of clock latency against their
budget, and they now keep the functional maximum there.

A trial of the release commit's clock plan on run 107's placement moved
20 port registers off late leaves, among them fail_out[0] to [8] from
clknet_leaf_16_clk_regs (0.858 ns after the mean on global routes) to
clknet_leaf_17_clk_regs, 28 to 59 um away. u_ram_b_odd.read_done_reg
(0.888 ns after the mean) found no leaf within reach.

3 Clean builds, runs 108 and 109
================================

Runs 108 and 109 are ``make signoff`` in two clones whose build folders
began empty, side by side at THREADS=8. They were cloned at commit
e36331d and moved on to cf47390 while the partition was routed: that
commit changes only the top's shift-mode constraints, its sign-off
configuration, a CI step and a document, which no partition stage reads,
and every top stage ran on cf47390. The two builds gave the same
databases, netlists and GDS at every stage of both levels, byte for
byte, and SPEF that differ in their date line alone. Their ``signoff``
verdicts and figures are the same.

The figures of both levels are given in the following table against
release 1.3 and run 105.

==============================  ==============  ==================  ==============  ==============
Figure                          Target          Release 1.3         Run 105         Runs 108, 109
==============================  ==============  ==================  ==============  ==============
tg_channel power_mw             <= 10.70 mW     11.89 mW            9.239 mW        9.420 mW
tg_channel setup slack, ss      >= +0.10 ns     +0.253 ns           +0.116 ns       +0.213 ns
tg_channel hold slack           >= 0            +0.085 ns           +0.080 ns       +0.080 ns
tg_channel clock slew, tt       <= 150 ps       -                   146.4 ps        138.1 ps
tg_channel cell area            <= 269,958 um2  264,665 um2         264,683 um2     264,390 um2
sika_tg power_mw (estimate)     <= 86.56 mW     96.18 mW            75.05 mW        77.57 mW
sika_tg setup slack, ss         >= +0.20 ns     +0.916 ns           +0.357 ns       +0.155 ns
sika_tg hold slack              >= 0            +0.059 ns           +0.049 ns       +0.046 ns
sika_tg cell area               <= 244,682 um2  239,884 um2         250,450 um2     253,270 um2
==============================  ==============  ==================  ==============  ==============

The partition gives SIGNOFF PASS (28 checks, the lock not applicable in a
clone). The top gives SIGNOFF FAIL with 27 checks passed. Slew, load,
port skew and clock slew now pass. It fails:

- sdc: the clk reference ram_rdata_a_odd[12]_reg lies 0.188 ns before
  the mean clock arrival at ss, against the constraints' bound of 0.06 ns
  (inputs read [-0.248, 5.272] ns against [0, 5.4]);
- goals: setup +0.155 ns against +0.20 ns, from u_ram_a_even's port 0,
  launched at 12.25 ns on the falling edge, into ram_rdata_a_even[6]_reg
  through 3.8 ns of routes round the SRAMs;
- record: the same setup figure against run 107's +0.469 ns, and 504
  excepted endpoints against 712, since the shift mode now gives the edge
  outputs clocked delays in place of the 50 ns maximum delay.

Of the own checks, IR (0.088% and 0.083%), the partition's floorplan,
the channels, scan shift through every chain of both final netlists
(16,821 of 16,821 flops at the top), four-state with 76 gate enables,
the view clock (0.2091 to 0.2106 ns at ss against 0.22 ns) and the power
breakdown (77.451 mW, -0.15% against ``signoff``) pass. port_reference
fails on the same clk reference, which lies 62.4 ps before the mean at
ff as well. The register nearest the mean at every corner of this tree
is u_dist_0/cfg_addr[0]_reg (11.1 ps after it at ss). The top's floorplan
check fails on spare_12_tie, 41.1 um from its group. Flat timing reads a
boundary skew of 0.389 ns at ss (limit 0.5) and setup +0.155 ns, but 16
edge output sides miss their 5.5 ns budget by up to 0.102 ns at ss in
both modes. The reference that lies 0.188 ns early moves the top's port
requirements at the partitions' edge pins by as much, so the sdc miss and
the budget miss share one cause.

The figures of this section are estimates at the top, since they rest on
the SRAMs' typical-only view.

The routed top and partition of run 108 are runs/images/sika_tg_run108.png
and runs/images/tg_channel_run108.png, written by flow/scripts/image.tcl
and reduced with ImageMagick's ``convert -resize``.
