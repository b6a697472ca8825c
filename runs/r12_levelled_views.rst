=======================================================================
Run record: partition views at the trunk's clock edge, levelled line
=======================================================================

1 Purpose
=========

Run 38 left one open item: flat timing missed setup by 0.065 ns at ss on
five paths from the vec_valid pin, while the top timed alone met them by
0.066 ns. Runs 39 and 40 take it at its cause, which lay in the
partition's timing views and not in the flat check. Run 39 was built in
the main work tree with THREADS=8, the top from placement on the
partition of run 33; run 40 is ``make signoff`` in a clone whose build
folder began empty.

2 Runs
======

The runs and what each changed are listed in the following table. Slack
is ``signoff``'s on the final layout with extracted parasitics.

===  =========================================================  ==============================================
Run  Change                                                     Result
===  =========================================================  ==============================================
39   partition views written at the trunk's clock transition    delay line of 3 cells (was 2); flat timing
     (0.22/0.13/0.09 ns at ss/tt/ff), after a full timing       passes at both corners and modes: setup
     update, with the mean insertion delay beside them; the     +0.018 ns, hold +0.052 ns, skew 0.324 ns;
     top's delay line levels its registers to that mean         top SIGNOFF FAIL on one SRAM load pin
                                                                (27.62 fF against 27.56 fF), every other
                                                                check passed
40   slew and load lists add the worst load pin that the        see section 6
     timer's violator list drops; ``make signoff`` from a
     clone whose build folder began empty, commit 50b5c02
===  =========================================================  ==============================================

3 Cause read
============

The flat run 38 placed the top's registers 0.12 to 0.19 ns before the
partitions' registers at ss (mean 4.698 ns against 4.818 to 4.890 ns),
although the clock plan had levelled them to within 0.040 ns on the
placement estimate. The top's trunk arrived at the partition pins as the
estimate had it. The difference lay inside the partition:

- The view gives the partition's insertion delay as the midpoint of its
  shortest and longest tree path, 2.141 ns at ss; the mean over its
  registers, measured alone, is 2.158 ns.
- The view was written with an ideal edge at ``clk``. In the flat run the
  trunk's last ``clkbuf_16`` gives the pin a transition of 0.216 ns at ss
  (0.132 ns at tt, 0.094 ns at ff), and the partition's first buffer
  ``clkbuf_0_clk`` then takes 0.512 ns in place of 0.408 ns. With that
  transition the partition's mean insertion is 2.258 ns at ss, and flat
  timing reads 2.244 to 2.246 ns.
- A full timing update ahead of write_timing_model changed the view: the
  view of run 33 gave ``chan_busy`` a clock-to-output of 4.029 ns at ss at
  the least load, and a plain STA session on the same netlist and
  parasitics 4.098 ns. The abstract stage now measures the mean insertion
  first, which updates the timing in full, and its view matches the STA
  session; the hand-off views update timing by report_worst_slack first.

The partition's views are therefore written with the transition that the
trunk gives the pin (VIEW_CLOCK_TRANSITION in flow/tg_channel.mk), and
the abstract stage writes the mean insertion delay beside each view
(``tg_channel_CORNER.insertion``), which the clock plan reads in place of
the midpoint. The top's views keep an ideal edge at ``clk``.

Top load pin (run 39). ``signoff`` found ``u_ram_a_even.u_sram/dout0[31]``
at 27.62 fF against the SRAM's 27.56 fF. The ECO's list of misses and the
flow's reports come from ``report_check_types -violators``, which gave
nothing; the same report without ``-violators`` showed the pin as
violated with a slack of -0.00006 pF. The violator list takes a
capacitance slack under 1e-15 F (1 fF) for zero. The flow's lists
(flow/scripts/common.tcl, ``drv_violators``) now add the worst load pin
of the full report where the list leaves it out, which the ECO then
buffers beside the SRAM's pin.

4 Run 39
========

The clock plan's delay line on the placement estimate, from the cts log:

::

    clock plan: trunk of 3 stages to the hub at (906.0, 1317.5), delay line of 3 sky130_fd_sc_hd__clkbuf_2
    u_channel_0    ss_100C_1v60  pin 2.351  registers 4.609  top 4.603  offset -0.006
    u_channel_0    ff_n40C_1v95  pin 0.891  registers 1.721  top 1.712  offset -0.009

The ECO passes of run 39:

::

    pass 1   routed -0.104 ns, hold +0.016 ns, 77 slew or load misses; after -0.023 ns, +0.052 ns, 3
    pass 2   after +0.018 ns, hold +0.052 ns, 0
    pass 3   no round (nothing missed)

Flat timing (``make flat-timing``) on run 39 passed all four sessions:

::

    PASS flat func ss_100C_1v60: setup wns 0.018 ns, ...; hold wns 0.346 ns, ...; skew 0.324 ns worst of 906 paths (limit 0.5)
    PASS flat func ff_n40C_1v95: setup wns 3.384 ns, ...; hold wns 0.052 ns, ...; skew 0.148 ns worst of 906 paths (limit 0.5)

The worst setup path is the top's own period path
(``u_period.partial_1[9]_reg`` to ``period_scaled[1]_reg``, +0.018 ns,
as the top alone); the vec_valid paths keep +0.039 ns. The top's
registers now lie 0.035 to 0.106 ns before the partitions' at ss (mean
4.796 ns against 4.831 to 4.902 ns) and 0.038 to 0.061 ns at ff.

``signoff run signoff/sika_tg.toml`` on run 39 passed 30 checks and
failed electrical on the one load pin of section 3.

5 Run 40
========

Run 40 is ``make signoff`` (flow/scripts/signoff.sh) in a clone of the
repository at commit 50b5c02 whose build folder began empty. Its
partition's final netlist and DEF are byte-identical to those of runs 33
and 38; its views differ from run 38's as section 3 gives. The top's ECO
passes:

::

    pass 1   routed -0.104 ns, hold +0.016 ns, 77 slew or load misses; after -0.023 ns, +0.052 ns, 4
    pass 2   2 missed nets buffered (net12588, u_ram_a_even.u_sram/dout0[31], beside the pin); after +0.018 ns, +0.052 ns, 0
    pass 3   no round (nothing missed)

The verdicts, as signoff.sh wrote them to
build/own/signoff/verdicts.txt, are given in the following block (the
scan line shortened):

::

    PASS  build                 sika_tg: 7_final_image done in 2 s
    PASS  signoff_tg_channel    SIGNOFF PASS tg_channel: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    PASS  signoff_sika_tg       SIGNOFF PASS sika_tg: 30 passed; not applicable: lock, frozen, rebuilt, faults
    PASS  ir_sum                VPWR 0.011 + 0.089 = 0.100%, VGND 0.016 + 0.090 = 0.106% (partition + top, limit 3.0%), from tg_channel PASS and sika_tg PASS
    PASS  floorplan_tg_channel  check_floorplan: tg_channel passed
    PASS  floorplan_sika_tg     check_floorplan: sika_tg passed
    PASS  channel_width         3 channels of 21.76 21.76 21.76 um (limit 25.0), no row or cell in them
    PASS  scan_tg_channel       4 chains of 892 893 892 893 flops, 3570 of 3570 scan flops chained, 0 plain flops, 4786 shift cycles, 59 s, every pattern intact
    PASS  scan_sika_tg          20 chains of 892 893 ... 761 761 762 93 flops, 16657 of 16657 scan flops chained, 0 plain flops, 4786 shift cycles, 565 s, every pattern intact
    PASS  fourstate             6 control outputs known at all 360 samples through both resets, 0 data misses, 1 s
    PASS  flat_timing           4 sessions, summaries in build/own/signoff/flat

``signoff run signoff/sika_tg.toml`` figures: setup_slack_ns 0.017922,
hold_slack_ns 0.051946, power_mw 90.388 (estimate), cell_area_um2
218,939, wire_length_um 1,763,694, synth_cells 8,637, clock_slew_ps 144.
The partition's: setup_slack_ns 0.38074, hold_slack_ns 0.089313,
power_mw 11.352, cell_area_um2 260,582. Flat timing gives run 39's
figures but for two budget margins that moved by 0.001 ns (Sika-TG
channel partition: port budgets, section 5.2). ``make handoff`` in the same clone wrote
all 24 views (282 MB); its GDS check found 78,399 partition cells under
the four instances of the top's merged GDS, and the partition's
hand-off view at ss is byte-identical to the flow's view.

6 Record and release runs
=========================

runs/signoff.csv was renewed from ``--record`` runs on run 40's build
in the main work tree, where the lock check runs too.

The record runs passed 28 checks (partition) and 30 (top), the lock
check among them and the record check left out, as it is in a run that
writes the record.

``signoff run --release`` was then run at both levels on the same build
in the main work tree at commit 8128749, whose flow and design files are
those of 50b5c02:

::

    SIGNOFF PASS tg_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS sika_tg: 31 passed; not applicable: frozen, rebuilt, faults

7 Open after this record
========================

Nothing of the sign-off pending list stays open. The top's setup margin
(+0.018 ns, the period path) and the weaknesses listed in the README
stand as they are.
