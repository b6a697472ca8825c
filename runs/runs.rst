=================
Sika-TG run table
=================

1 Runs
======

Every run that decided something is listed in the following table, with
its record. Slack is at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold) with
5% derates and 0.36 ns setup uncertainty, with ideal clocks and estimated
wire parasitics up to placement. Hold before the clock tree is shown for
information only. Area is the placed standard-cell area of the level's
own logic (taps, scan, repair buffers included, macros excluded).

.. list-table::
   :header-rows: 1
   :widths: 5 10 26 8 9 10 9 8 6 9 10

   * - Run
     - Level
     - Change
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - tg_channel
     - first netlist, TIME_SETS = 8
     - place
     - +0.074
     - 0.000
     - -0.011
     - n/a
     - n/a
     - 281,407
     - r01_channel_size
   * - 2
     - tg_channel
     - TIME_SETS = 4, chan_busy
     - place
     - +0.447
     - 0.000
     - -0.012
     - n/a
     - n/a
     - 237,736
     - r01_channel_size
   * - 3
     - sika_tg
     - first top placement
     - place
     - -1.430
     - -27.757
     - -0.004
     - n/a
     - n/a
     - 174,949
     - r02_top_adders
   * - 4
     - tg_channel
     - Sklansky adders
     - place
     - +0.470
     - 0.000
     - -0.012
     - n/a
     - n/a
     - 238,235
     - r02_top_adders
   * - 5
     - sika_tg
     - Sklansky adders
     - place
     - -1.742
     - -10.018
     - -0.002
     - n/a
     - n/a
     - 175,159
     - r02_top_adders
   * - 6
     - sika_tg
     - ABC at 5.0 ns, port-0 capture
     - place
     - +0.197
     - 0.000
     - -0.002
     - n/a
     - n/a
     - 178,781
     - r02_top_adders
   * - 7
     - tg_channel
     - clock tree, hold repair, global route
     - groute
     - +0.025
     - 0.000
     - +0.116
     - 0
     - n/a
     - 260,482
     - r03_channel_tree
   * - 8
     - tg_channel
     - detailed route, antenna repair
     - route
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 260,482
     - r03_channel_tree
   * - 9
     - tg_channel
     - stages to GDS, sign-off
     - final
     - +0.433
     - 0.000
     - +0.090
     - 0
     - 0
     - 265,306
     - r04_channel_signoff
   * - 10
     - sika_tg
     - placed on routed partition views
     - place
     - -0.389
     - -4.312
     - -1.122
     - n/a
     - n/a
     - 178,781
     - r05_top_tree_route
   * - 11
     - sika_tg
     - clock tree, SRAM pins on any leaf
     - cts
     - -4.411
     - -97.722
     - +0.090
     - n/a
     - n/a
     - n/a
     - r05_top_tree_route
   * - 12
     - sika_tg
     - SRAM pins on own clock and buffer
     - cts
     - -0.376
     - -4.202
     - +0.090
     - n/a
     - n/a
     - n/a
     - r05_top_tree_route
   * - 13
     - tg_channel
     - frozen outline 770.04 x 674.56 um
     - final
     - +0.373
     - 0.000
     - +0.078
     - 0
     - 0
     - 267,139
     - r06_first_pass
   * - 14
     - sika_tg
     - routing, stream, sign-off
     - final
     - -0.335
     - -1.374
     - -0.329
     - 0
     - 0
     - 185,210
     - r05_top_tree_route
   * - 15
     - tg_channel
     - rebuilt with the clock-tree, route and ECO stages of this record
     - final
     - +0.373
     - 0.000
     - +0.079
     - 0
     - 0
     - 258,538
     - r07_top_clock_closure
   * - 16
     - sika_tg
     - frozen die, clock plan (trunk to the partitions, delay line)
     - route
     - n/a
     - n/a
     - n/a
     - 124
     - n/a
     - n/a
     - r07_top_clock_closure
   * - 17
     - sika_tg
     - keep-out at the read bands' east ends
     - route
     - n/a
     - n/a
     - n/a
     - 134
     - n/a
     - n/a
     - r07_top_clock_closure
   * - 18
     - sika_tg
     - read bands of 120 um; ECO round on the routed layout
     - final
     - -0.020
     - -0.020
     - +0.040
     - 0
     - 0
     - 188,525
     - r07_top_clock_closure
   * - 19
     - tg_channel
     - budgets: input minimum -0.3 ns, rst_n and chan_busy 8.0 ns, scan_out 9.0 ns, shift scan 25 ns
     - final
     - +0.328
     - 0.000
     - +0.076
     - 0
     - 0
     - 260,450
     - r08_top_routes
   * - 20
     - sika_tg
     - trials a to g on run 18's placement: gates held, macro routes, wire limit, route adjustments
     - global route
     - -0.520
     - -7.964
     - +0.037
     - 0
     - n/a
     - n/a
     - r08_top_routes
   * - 21
     - sika_tg
     - run 20's trial g built to GDS on run 19's views; ECO repairs slew
     - final
     - -1.305
     - -5.451
     - +0.059
     - 0
     - 0
     - 220,690
     - r08_top_routes
   * - 22
     - sika_tg
     - nets named apart from their buffers, clkbuf repeaters and rebuffer chains taken out
     - final
     - -0.106
     - -0.745
     - +0.053
     - 0
     - 0
     - 221,006
     - r08_top_routes
   * - 23
     - sika_tg
     - registers on branch nets moved to a leaf of their root; ECO in two passes
     - final
     - -0.061
     - -0.304
     - +0.048
     - 0
     - 0
     - 221,293
     - r08_top_routes
   * - 24
     - sika_tg
     - registers off the SRAMs' clock nets, clock gates levelled; make signoff from a clean clone
     - final
     - -0.242
     - -
     - +0.052
     - 0
     - 0
     - 220,310
     - r09_clean_signoff
   * - 25
     - sika_tg
     - gate levels stepped on global routes; trial on the partition's placement-stage views
     - cts
     - not read
     - -
     - -
     - n/a
     - n/a
     - -
     - r10_routed_levels
   * - 26
     - sika_tg
     - run 25's levels, ECO without buf_1 and clkbuf_1, third ECO pass
     - final
     - -0.097
     - -
     - +0.059
     - 0
     - 0
     - 220,200
     - r10_routed_levels
   * - 27
     - sika_tg
     - registers over 150 um from their leaf moved; trial
     - cts
     - -0.004
     - -0.004
     - +0.089
     - n/a
     - n/a
     - -
     - r10_routed_levels
   * - 28
     - sika_tg
     - registers over 200 um from their leaf moved
     - final
     - -0.104
     - -
     - +0.052
     - 0
     - 0
     - 220,340
     - r10_routed_levels
   * - 29
     - sika_tg
     - tree levels split, period_scaled gate 0.15 ns late, ECO repeaters bound to 250 um
     - final
     - -0.741
     - -
     - +0.054
     - 0
     - 0
     - -
     - r10_routed_levels
   * - 30
     - sika_tg
     - run 29 without the skew and the bound
     - final
     - -0.171
     - -
     - +0.050
     - 0
     - 0
     - 221,120
     - r10_routed_levels
   * - 31
     - sika_tg
     - an ECO pass that leaves setup worse and no fewer misses is discarded
     - final
     - -0.124
     - -
     - +0.050
     - 0
     - 0
     - 220,990
     - r10_routed_levels
   * - 32
     - sika_tg
     - make signoff from a clean clone, commit 7779870 (pending rows of 1ea7e52)
     - final
     - -0.124
     - -
     - +0.050
     - 0
     - 0
     - 220,990
     - r10_routed_levels
   * - 33
     - tg_channel
     - cfg_rdata minimum -0.4 ns
     - final
     - +0.381
     - 0.000
     - +0.089
     - 0
     - 0
     - 260,580
     - r11_extracted_repairs
   * - 33
     - sika_tg
     - ECO repair of extracted slew and load, no a222oi_1, west pins clear of the SRAM halos, read_n registers late
     - final
     - -0.058
     - -0.120
     - +0.055
     - 0
     - 0
     - 218,980
     - r11_extracted_repairs
   * - 34
     - sika_tg
     - tree nets split into runs of sinks up to 600 um tall (stopped in the ECO)
     - eco
     - -0.143
     - -
     - +0.056
     - 0
     - -
     - -
     - r11_extracted_repairs
   * - 35
     - sika_tg
     - tree nets halved while taller than 600 um, gate-tree leaves split, third ECO pass sizes on extracted parasitics
     - final
     - +0.008
     - 0.000
     - +0.051
     - 0
     - 0
     - 219,190
     - r11_extracted_repairs
   * - 36
     - sika_tg
     - gate levels at 0.1 ns, read_n registers two delay cells late
     - final
     - +0.017
     - 0.000
     - +0.053
     - 0
     - 0
     - 218,900
     - r11_extracted_repairs
   * - 37
     - sika_tg
     - missed data nets take clkbuf_16 in the ECO
     - final
     - +0.016
     - 0.000
     - +0.051
     - 0
     - 0
     - 218,950
     - r11_extracted_repairs
   * - 38
     - both
     - make signoff from a clean clone, commit f5313fb
     - final
     - +0.016
     - 0.000
     - +0.051
     - 0
     - 0
     - 218,950
     - r11_extracted_repairs
   * - 39
     - sika_tg
     - partition views at the trunk's clock transition with their mean insertion, delay line levelled to it
     - final
     - +0.018
     - 0.000
     - +0.052
     - 0
     - 0
     - 218,920
     - r12_levelled_views
   * - 40
     - both
     - worst load pin added to the miss lists; make signoff from a clean clone, commit 50b5c02
     - final
     - +0.018
     - 0.000
     - +0.052
     - 0
     - 0
     - 218,940
     - r12_levelled_views
   * - 41
     - tg_channel
     - spare groups (30), miss lists from the full report
     - final
     - +0.326
     - 0.000
     - +0.074
     - 0
     - 0
     - 263,959
     - r13_spare_cells
   * - 41
     - sika_tg
     - spare groups (38); ECO pass 2 stopped with RSZ-0074
     - eco
     - -0.215
     - n/a
     - +0.050
     - 0
     - n/a
     - n/a
     - r13_spare_cells
   * - 42
     - sika_tg
     - ECO on extracted misses alone, diff gate 0.25 ns late
     - final
     - -0.155
     - -1.078
     - +0.056
     - 0
     - 0
     - n/a
     - r13_spare_cells
   * - 43
     - sika_tg
     - second ECO pass on extracted parasitics
     - final
     - +0.001
     - 0.000
     - +0.056
     - 0
     - 0
     - 223,300
     - r13_spare_cells
   * - 44
     - sika_tg
     - scan chains end off synchronizer first stages (unescaped names)
     - final
     - +0.046
     - 0.000
     - +0.064
     - 0
     - 0
     - 223,198
     - r13_spare_cells
   * - 45
     - both
     - make signoff from a clean clone, commit 3566c78
     - final
     - +0.047
     - 0.000
     - +0.064
     - 0
     - 0
     - 223,198
     - r13_spare_cells
   * - 46
     - sika_tg-eco1
     - release 1.1 on the spares alone
     - final
     - +0.040
     - -
     - +0.064
     - 0
     - 0
     - -
     - r14_eco1
   * - 47
     - sika_tg-eco1
     - repair_design on the touched nets
     - eco1
     - -
     - -
     - -
     - -
     - -
     - -
     - r14_eco1
   * - 48
     - sika_tg-eco1
     - one buf_4 beside each missing driver, diodes
     - final
     - -
     - -
     - -
     - 0
     - 0
     - -
     - r14_eco1
   * - 49
     - sika_tg-eco1
     - 0.4 ns on the estimate, buf_8 step
     - final
     - -
     - -
     - -
     - 0
     - 0
     - -
     - r14_eco1
   * - 50
     - sika_tg-eco1
     - the buffers' own nets judged again
     - final
     - +0.030
     - 0.000
     - +0.063
     - 0
     - 0
     - 223,911
     - r14_eco1
   * - 51
     - both
     - make signoff from a clean clone, commit 5cdabfa
     - final
     - -0.074
     - -0.430
     - +0.053
     - 0
     - 0
     - -
     - r14_eco1
   * - 52
     - both
     - make signoff from a clean clone, commit 082b0e1
     - final
     - +0.030
     - 0.000
     - +0.063
     - 0
     - 0
     - 223,911
     - r14_eco1
   * - 53
     - sika_tg
     - placement stage traced on the base RTL of release 1.2, commit 6490275
     - place
     - -0.680
     - -5.896
     - -1.117
     - n/a
     - n/a
     - 183,742
     - r15_placement_determinism
   * - 54
     - sika_tg
     - optimize_mirroring and mirror_cells alone, repeated
     - place
     - -
     - -
     - -
     - -
     - -
     - -
     - r15_placement_determinism
   * - 55
     - sika_tg
     - mirror_cells in place of optimize_mirroring, commit 2e7d830, five times
     - place
     - -0.680
     - -5.896
     - -1.117
     - n/a
     - n/a
     - 183,742
     - r15_placement_determinism
   * - 56
     - sika_tg
     - clock tree stage of commit 2e7d830, three times
     - cts
     - -0.249
     - -0.458
     - +0.092
     - n/a
     - n/a
     - 242,882
     - r15_placement_determinism
   * - 57
     - sika_tg
     - release 1.2 RTL, first form of the multiplier, Yosys ABC script
     - place
     - +0.075
     - n/r
     - n/r
     - n/a
     - n/a
     - n/r
     - r17_top_paths
   * - 58
     - sika_tg
     - reviewed RTL, ABC &dch; &nf at 3.0 ns
     - place
     - +1.691
     - 0.000
     - n/r
     - n/a
     - n/a
     - n/r
     - r17_top_paths
   * - 59
     - sika_tg
     - reviewed RTL, ABC dch; map at 3.0 ns, release 1.1 partition views
     - final
     - +0.796
     - 0.000
     - +0.054
     - 0
     - 0
     - n/r
     - r17_top_paths
   * - 60
     - sika_tg
     - release 1.1's spare settings on the base RTL (reference)
     - place
     - -0.680
     - n/r
     - -1.117
     - n/a
     - n/a
     - n/r
     - r16_spares
   * - 61
     - sika_tg
     - spare drivers, diodes and the APB grid
     - place
     - -0.693
     - n/r
     - -1.117
     - n/a
     - n/a
     - n/r
     - r16_spares
   * - 62
     - tg_channel
     - spare drivers and diodes
     - place
     - +0.301
     - n/r
     - -0.511
     - n/a
     - n/a
     - n/r
     - r16_spares
   * - 63
     - tg_channel
     - make signoff in a clean clone at ce36391
     - signoff
     - +0.253
     - 0.000
     - +0.085
     - 0
     - 0
     - 264,670
     - r18_release12_runs
   * - 63
     - sika_tg
     - make signoff in a clean clone at ce36391
     - signoff
     - +0.921
     - 0.000
     - +0.054
     - 0
     - 0
     - 237,420
     - r18_release12_runs
   * - 64
     - both
     - the same in a second clone, side by side
     - signoff
     - as run 63
     - as run 63
     - as run 63
     - 0
     - 0
     - as run 63
     - r18_release12_runs
   * - 65
     - sika_tg
     - clock split buffers halfway to their sinks, from run 63 placed
     - cts
     - +1.051
     - 0.000
     - +0.095
     - n/a
     - n/a
     - n/r
     - r18_release12_runs
   * - 66
     - sika_tg
     - split parts with repeaters, ECO halfway to a lone load, THREADS=8
     - final
     - +0.827
     - 0.000
     - +0.051
     - n/r
     - n/r
     - n/r
     - r19_release12_closure
   * - 67
     - tg_channel
     - make signoff in a clean clone at 20331ae
     - signoff
     - +0.253
     - 0.000
     - +0.085
     - 0
     - 0
     - 264,670
     - r19_release12_closure
   * - 67
     - sika_tg
     - make signoff in a clean clone at 20331ae
     - signoff
     - +0.827
     - 0.000
     - +0.051
     - 0
     - 0
     - 241,410
     - r19_release12_closure
   * - 68
     - both
     - the same in a second clone, side by side
     - signoff
     - as run 67
     - as run 67
     - as run 67
     - 0
     - 0
     - as run 67
     - r19_release12_closure
   * - 69
     - sika_tg
     - dummy loads no longer hide a leaf, from run 66 placed
     - cts
     - +0.882
     - 0.000
     - +0.093
     - n/a
     - n/a
     - n/r
     - r19_release12_closure
   * - 70
     - sika_tg
     - split parts cut by the side of an SRAM, from run 66 placed
     - cts
     - +0.882
     - 0.000
     - +0.085
     - n/a
     - n/a
     - n/r
     - r19_release12_closure
   * - 71
     - sika_tg
     - split buffers on a sink, repeaters on a clear route (79c7ab1)
     - final
     - +0.912
     - 0.000
     - +0.058
     - n/r
     - n/r
     - n/r
     - r19_release12_closure
   * - 72, 73
     - both
     - make signoff in clean clones at 79c7ab1, stopped at placement
     - place
     - n/r
     - n/r
     - n/r
     - n/a
     - n/a
     - n/r
     - r19_release12_closure
   * - 74
     - sika_tg
     - ECO split halfway along a clear route, from run 71 routed
     - eco
     - +0.913
     - 0.000
     - +0.058
     - 0
     - n/r
     - n/r
     - r19_release12_closure
   * - 75, 76
     - both
     - clean clones at e4fe252, stopped at the clock tree
     - cts
     - n/r
     - n/r
     - n/r
     - n/a
     - n/a
     - n/r
     - r19_release12_closure
   * - 77
     - sika_tg
     - jumpers after two rounds of diodes in the ECO, from run 71 routed
     - eco
     - n/r
     - n/r
     - n/r
     - n/a
     - n/a
     - n/r
     - r19_release12_closure
   * - 78, 79
     - both
     - clean clones at 702fc39, stopped at routing
     - route
     - n/r
     - n/r
     - n/r
     - n/a
     - n/a
     - n/r
     - r19_release12_closure
   * - 80
     - sika_tg
     - antenna nets routed again in the ECO, from run 71 routed
     - eco
     - n/r
     - n/r
     - n/r
     - n/a
     - n/a
     - n/r
     - r19_release12_closure
   * - 81, 82
     - both
     - clean clones at 67d8605, stopped at the partition routing
     - route
     - n/r
     - n/r
     - n/r
     - n/a
     - n/a
     - n/r
     - r19_release12_closure
   * - 83
     - sika_tg
     - jumper repair on the global route of those nets, from run 71 routed
     - eco
     - n/r
     - n/r
     - n/r
     - n/a
     - n/a
     - n/r
     - r19_release12_closure
   * - 84
     - sika_tg
     - a pass with an antenna net discarded, from run 71 routed
     - eco
     - +0.913
     - 0.000
     - +0.058
     - n/r
     - n/r
     - n/r
     - r19_release12_closure
   * - 85
     - sika_tg
     - a buffer beside each gate still over the antenna rules, passes 4 and 5 on run 84's third
     - signoff
     - +0.916
     - 0.000
     - +0.058
     - 0
     - 0
     - 239,884
     - r20_release12_signoff
   * - 86
     - tg_channel
     - clean clone built at the inputs of 07ff635, make signoff at 6691fa1
     - signoff
     - +0.253
     - 0.000
     - +0.085
     - 0
     - 0
     - 264,665
     - r20_release12_signoff
   * - 86
     - sika_tg
     - clean clone built at the inputs of 07ff635, make signoff at 6691fa1
     - signoff
     - +0.916
     - 0.000
     - +0.058
     - 0
     - 0
     - 239,884
     - r20_release12_signoff
   * - 87
     - both
     - the same in a second clone, side by side
     - signoff
     - as run 86
     - as run 86
     - as run 86
     - 0
     - 0
     - as run 86
     - r20_release12_signoff
   * - 88, 89
     - both
     - make signoff in two clean checkouts of the tag v1.2, side by side
     - signoff
     - as run 86
     - as run 86
     - as run 86
     - 0
     - 0
     - as run 86
     - r20_release12_signoff
   * - 90
     - sika_tg-eco2
     - ECO 2 on release 1.2's spares alone, no repeater
     - eco
     - +0.912
     - 0.000
     - +0.059
     - 0
     - 0
     - 239,884
     - r21_release13_eco
   * - 91
     - sika_tg-eco2
     - spare drivers split nets over 0.4 ns on the placement estimate, spare diodes
     - eco
     - n/r
     - 0.000
     - n/r
     - 0
     - 0
     - 239,884
     - r21_release13_eco
   * - 92
     - sika_tg-eco2
     - taps of the inverse function, near or far split, judged on global routes
     - eco
     - n/r
     - 0.000
     - n/r
     - 0
     - 0
     - 239,884
     - r21_release13_eco
   * - 93
     - sika_tg-eco2
     - taps driven by buffers or inverters, judge at 0.40 ns
     - eco
     - n/r
     - 0.000
     - n/r
     - 0
     - 0
     - 239,884
     - r21_release13_eco
   * - 94
     - sika_tg-eco2
     - new nets split first, no second split of a repeater's leg
     - eco
     - +0.913
     - 0.000
     - +0.059
     - 0
     - 0
     - 239,884
     - r21_release13_eco
   * - 95
     - sika_tg-eco2
     - signoff run on run 94: logic, timing, layout, decks
     - signoff
     - +0.916
     - 0.000
     - +0.059
     - 0
     - 0
     - 239,884
     - r21_release13_eco
   * - 96
     - sika_tg-eco2
     - run 94's stage with the list of taken spares, own and function checks
     - eco
     - +0.913
     - 0.000
     - +0.059
     - 0
     - 0
     - 239,884
     - r21_release13_eco
   * - 97
     - sika_tg-eco2
     - make signoff, clean clone of 5beb0bd, beside run 98
     - signoff
     - +0.916
     - 0.000
     - +0.059
     - 0
     - 0
     - 239,884
     - r21_release13_eco
   * - 98
     - sika_tg-eco2
     - make signoff, clean clone of 5beb0bd, beside run 97
     - signoff
     - +0.916
     - 0.000
     - +0.059
     - 0
     - 0
     - 239,884
     - r21_release13_eco
   * - 99
     - sika_tg-eco2
     - make signoff, clean clone of c4beb4d (v1.3), beside run 100
     - signoff
     - +0.916
     - 0.000
     - +0.059
     - 0
     - 0
     - 239,884
     - r21_release13_eco
   * - 100
     - sika_tg-eco2
     - make signoff, clean clone of c4beb4d (v1.3), beside run 99
     - signoff
     - +0.916
     - 0.000
     - +0.059
     - 0
     - 0
     - 239,884
     - r21_release13_eco
   * - 101
     - tg_channel
     - release 1.4 base, first gates on scan_en alone, clkbuf_8 leaves
     - final
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - r22_release14_power
   * - 102
     - tg_channel
     - gates on scan_en or scan_mode
     - signoff
     - +0.451
     - 0.000
     - +0.088
     - 0
     - 0
     - 264,280
     - r22_release14_power
   * - 102
     - sika_tg
     - both SRAM ports gated, gates where placed
     - cts
     - -0.671
     - -4.693
     - +0.072
     - n/a
     - n/a
     - n/a
     - r22_release14_power
   * - 103
     - tg_channel
     - branch-net registers moved to leaves
     - signoff
     - +0.547
     - 0.000
     - +0.092
     - 0
     - 0
     - 264,330
     - r22_release14_power
   * - 104
     - sika_tg
     - SRAM gates beside their leaf driver
     - cts
     - -0.409
     - -1.045
     - +0.094
     - n/a
     - n/a
     - n/a
     - r22_release14_power
   * - 105
     - tg_channel
     - slow clock nets split, port 0 ungated (make signoff, 0b8db9a)
     - signoff
     - +0.116
     - 0.000
     - +0.080
     - 0
     - 0
     - 264,683
     - r22_release14_power
   * - 105
     - sika_tg
     - as above
     - signoff
     - +0.357
     - 0.000
     - +0.049
     - 0
     - 0
     - 250,450
     - r22_release14_power
   * - 106
     - tg_channel
     - cycle and counter load apart (commit f42bbaa)
     - signoff
     - +0.213
     - 0.000
     - +0.080
     - 0
     - 0
     - 264,390
     - r23_tbase_load
   * - 106
     - sika_tg
     - as above, release 1.4 clock plan of run 105
     - signoff
     - +0.203
     - 0.000
     - +0.054
     - 0
     - 0
     - 251,910
     - r23_tbase_load
   * - 107
     - sika_tg
     - macro gates on the leaf by their clk1 pin, far gates repeated,
       port delay bounds
     - signoff
     - +0.469
     - 0.000
     - +0.050
     - 0
     - 0
     - 255,863
     - r23_tbase_load
   * - 108, 109
     - tg_channel
     - make signoff, clean clones of cf47390
     - signoff
     - +0.213
     - 0.000
     - +0.080
     - 0
     - 0
     - 264,390
     - r23_tbase_load
   * - 108, 109
     - sika_tg
     - as above: two-cell line, port registers off late leaves
     - signoff
     - +0.155
     - 0.000
     - +0.046
     - 0
     - 0
     - 253,270
     - r23_tbase_load
   * - 110
     - sika_tg
     - SRAM clocks ahead of their leaf, spare cells held, clk reference
       u_dist_0/cfg_addr[0]_reg (commit 482e262)
     - signoff
     - +0.260
     - 0.000
     - +0.048
     - 0
     - 0
     - 253,293
     - r24_release14_builds
   * - 111, 112
     - tg_channel
     - make signoff, clean clones of 482e262
     - signoff
     - +0.213
     - 0.000
     - +0.080
     - 0
     - 0
     - 264,386
     - r24_release14_builds
   * - 111, 112
     - sika_tg
     - as above
     - signoff
     - +0.260
     - 0.000
     - +0.048
     - 0
     - 0
     - 253,293
     - r24_release14_builds
   * - 113
     - sika_tg
     - make signoff, clean clone of tag v1.4 (5890766)
     - signoff
     - +0.260
     - 0.000
     - +0.048
     - 0
     - 0
     - 253,293
     - r24_release14_builds
   * - 114
     - sika_tg
     - release 1.2 rebuilt from tag v1.2 for its area by class
     - final
     - +0.672
     - 0.000
     - +0.058
     - 0
     - 0
     - 239,884
     - r24_release14_builds
   * - 115
     - tg_channel
     - release 1.4's partition rebuilt at 0e513ab; three nets over the antenna rule in its GDS
     - final
     - +0.212
     - 0.000
     - +0.080
     - 0
     - 0
     - 264,386
     - r25_antenna_diodes
   * - 116
     - tg_channel
     - antenna diode counted as diffusion alone (67cd43f)
     - signoff
     - +0.232
     - 0.000
     - +0.076
     - 0
     - 0
     - 264,749
     - r25_antenna_diodes
   * - 116
     - sika_tg
     - top on run 116's partition; clk reference 0.240 ns before the mean
     - signoff
     - +1.137
     - 0.000
     - +0.053
     - 0
     - 0
     - 252,749
     - r25_antenna_diodes
   * - 117
     - tg_channel
     - make signoff, clean clone of 67cd43f, stopped in the top's routing
     - final
     - +0.232
     - 0.000
     - +0.076
     - 0
     - 0
     - 264,749
     - r25_antenna_diodes
   * - 118
     - tg_channel
     - run 116's partition, judged by make signoff at b0b16b9
     - signoff
     - +0.232
     - 0.000
     - +0.076
     - 0
     - 0
     - 264,749
     - r25_antenna_diodes
   * - 118
     - sika_tg
     - top rebuilt from placement at f70721a (clk reference u_dist_1/cyc_period[8]_reg); one load miss at tt
     - signoff
     - +1.006
     - 0.000
     - +0.056
     - 0
     - 0
     - 252,453
     - r25_antenna_diodes
   * - 119
     - tg_channel
     - make signoff, clean clone of f70721a, stopped in the top's routing
     - final
     - +0.232
     - 0.000
     - +0.076
     - 0
     - 0
     - 264,749
     - r25_antenna_diodes
   * - 120
     - tg_channel
     - both levels from an empty build folder at 8d56ab2; release 1.4.1
     - signoff
     - +0.232
     - 0.000
     - +0.076
     - 0
     - 0
     - 264,749
     - r26_release141
   * - 120
     - sika_tg
     - ECO stage reads slew and load at ss, ff and tt; release 1.4.1
     - signoff
     - +1.006
     - 0.000
     - +0.056
     - 0
     - 0
     - 252,468
     - r26_release141
   * - 121
     - tg_channel
     - make signoff, clean clone of 7829e28; byte for byte run 120
     - signoff
     - +0.232
     - 0.000
     - +0.076
     - 0
     - 0
     - 264,749
     - r26_release141
   * - 121
     - sika_tg
     - make signoff, clean clone of 7829e28; byte for byte run 120
     - signoff
     - +1.006
     - 0.000
     - +0.056
     - 0
     - 0
     - 252,468
     - r26_release141

Runs 120 and 121 are recorded in r26. Run 120 built both levels by
``make`` at THREADS=8 at commit 8d56ab2 from an empty build folder, and
its slack is ``signoff``'s. Run 121 is ``make signoff`` at THREADS=8 in a
clean clone of 7829e28 from an empty build folder; its final layouts are
run 120's byte for byte, and its slack is ``signoff``'s.

Runs 115 to 119 are recorded in r25. Run 115 is ``make tg_channel.final`` at
THREADS=8 at commit 0e513ab from an empty build folder, and its slack is
the flow's own on the extracted layout. Run 116 built both levels by
``make`` at THREADS=8 in a second work tree with the files of commit
67cd43f, from an empty build folder; its slack is ``signoff``'s. Run 117
is ``make signoff`` in a clean clone of 67cd43f, stopped in the top's
routing, and its partition is run 116's byte for byte. Run 118 built the top again from placement at commit f70721a in run 116's
work tree, on run 116's partition, and ``make signoff`` at commit b0b16b9
judged both levels; its slack is ``signoff``'s. Run 119 is ``make
signoff`` in a clean clone of f70721a, stopped in the top's routing; its
partition and its top's placed and clocked databases are run 118's byte
for byte. The slack of runs 117 and 119 is that of run 116's partition,
which theirs equals.

Runs 110 to 112 are recorded in r24. Run 110 built the top from
placement at THREADS=8 in a clone of commit 482e262 on a copy of run
108's build, whose partition it kept. Runs 111 and 112 are ``make
signoff`` in clones whose build folders began empty, at THREADS=8, cloned
at e57261f and moved on to 482e262 while the partition was routed,
before any stage that reads the file it changes. The three tops and the
two partitions of runs 111 and 112 are byte for byte the same, and the
partition is run 108's. Slack is ``signoff``'s. Runs 113 and 114 are
recorded in r24 too. Run 113 is ``make signoff`` at THREADS=8 in a clone
of tag v1.4 whose build folder began empty, byte for byte the same as
runs 110 to 112; its row gives the top, and its partition is run 108's.
Run 114 built release 1.2 from tag v1.2 in a clean clone at THREADS=8 to
the final stage, and its slack is the flow's own on the extracted layout.

Runs 106 to 109 are recorded in r23. Runs 106 and 107 were built by make
in the main work tree at THREADS=8, run 107's top on run 106's
partition. Runs 108 and 109 are ``make signoff`` in clones whose build
folders began empty, at THREADS=8, cloned at e36331d and moved on to
cf47390 before any stage that reads the files it changes; their figures
are the same. Slack is ``signoff``'s.

Runs 101 to 105 are recorded in r22. They were built by make in the main
work tree at THREADS=8, but run 103, built in a second work tree at
THREADS=4 from run 102's placement. Slack is ``signoff``'s where the
stage is signoff, else the flow's own after the clock tree. Run 101 was
not judged.

Runs 90 to 100 are recorded in r21. Runs 90 to 96 ran the ECO stage of
release 1.3 on release 1.2's top, built by make in the main work tree
at THREADS=8; their slack is the stage's own on the extracted layout but
run 95's, which is ``signoff``'s. Runs 97 to 100 are ``make signoff`` in
clones whose build folders began empty, at THREADS=8, runs 97 and 98 at
commit 5beb0bd and runs 99 and 100 at commit c4beb4d, the tag v1.3;
their rows give the changed top, and their slack is ``signoff``'s. Runs 90 to 93 stopped on nets over the
slew limit, and n/r marks slack that was not read from them. The cell
area of the changed top is release 1.2's, since the change adds no cell.

Runs 85 to 89 are recorded in r20. Run 85 ran the ECO stage's fourth
and fifth passes of commit 07ff635 in the third work tree on run 84's
third pass (THREADS=6), then the final stage and ``signoff run``; its
slack and area are ``signoff``'s. Runs 86 and 87 are clones of commit
c4c2d9c whose build folders began empty, built side by side at
THREADS=8 and brought to commit 07ff635 while the partition was being
routed, ahead of every stage that 07ff635 changes; ``make signoff`` at
commit 6691fa1 then found every stage up to date. Their slack and area
are ``signoff``'s. Run 85's final layout is byte-identical to theirs.
Runs 88 and 89 are ``make signoff`` in two clean checkouts of the tag
v1.2 (commit e4d92ec) whose build folders began empty, side by side;
both are byte-identical to runs 86 and 87 at every stage.

Runs 66 to 84 are recorded in r19. They were built on a new machine.
Run 66 and runs 69 to 71, 74, 77, 80, 83 and 84 ran in a third work tree
from empty, with the uncommitted state of the commit that brings their
change; runs 69, 70 and 71 start from run 66's placed top, runs 74, 77,
80, 83 and 84 from run 71's routed top, at THREADS=8 but for runs 74 and
77 at THREADS=4 and runs 83 and 84 at THREADS=12. Their slack is the flow's own: on
the placement estimate after the clock tree, or the ECO stage's on the
extracted layout. Runs 67 and 68 are ``make signoff`` in clones whose
build folders began empty, side by side, and their slack and area are
``signoff``'s; the clean clones of runs 72, 73, 75, 76, 78, 79, 81 and
82 were stopped once the work tree had shown a miss.

Runs 57 to 62 were built in second work trees on release 1.1's partition
views; n/r marks a figure that was not read from the run. Run 59's figures
are the flow's own on the extracted final layout, with 66 slew and load
misses left by the ECO (record r17).

Runs 4 to 6 are at commit 935f976 of the flow, run 6 with the RTL and
settings of that commit. Runs 7 and 8 add the clock-tree and routing stages of
the commit that adds their record. Run 7's slack is after the tree
(propagated clocks) with wires estimated from the global routes. Run 8
was not timed: its slack needs extraction, which the final stage does.

Runs 9 to 14 are the first full pass. Runs 9, 13 and 14 give slack from
extracted parasitics as ``signoff`` reads it (run 14's hold at ff; -0.704 ns
at ss). Runs 10 to 12 are
before routing. Overflow is that of the global route, DRC the router's
count after detailed routing. Run 9 is at commit f22db1c of the flow, runs 10
to 14 at the commit that adds record r06, run 13 with the frozen outline
of the commit after it. The top's area counts its own cells without taps
and fill (``signoff``'s cell_area_um2).

Runs 15 to 18 are at the commit that adds record r07. Runs 15 and 18
give slack from extracted parasitics as ``signoff`` reads it (run 18's
ECO stage read the same on its own extraction). Runs 16 and 17
stopped at the global route's overflow. Run 18's top was built on the
views of run 15.

Runs 19 to 22 are at the commit that adds record r08, run 23 at the one after it (run 21 with the
macro routes' nets named as their buffers, which the commit changes).
Runs 19, 21, 22 and 23 give slack from extracted parasitics as ``signoff``
reads it; run 20's trials are after the tree with wires estimated from
the global routes, before any repair after the tree. Runs 21 to 23 were
built on the views of run 19. Run 21's sign-off read 451 nets without
parasitics (record r08, section 5), so its slack is not to be trusted.

Run 24 is ``make signoff`` in a clone whose build folder began empty: the
top at commit e85c224, the partition at b257a97, whose stages the later
commits leave unchanged (record r09). Its setup is the worst of every
check (-0.242 ns, a scan output port); setup TNS was not read for it.

Runs 25 to 32 are recorded in r10. Runs 25 and 27 are trials of the
clock tree stage alone, with slack after the tree on the placement
estimate; run 25's top was placed on the partition's placement-stage
views. Runs 26 and 28 to 31 give slack as ``signoff`` reads it; runs 26
and 28 to 30 are at the commits that bring their changes (d287d50 to
56edbf3), run 31 at 7779870 in a second work tree on run 30's placement.
Run 32 is ``make signoff`` in a clone whose build folder began empty:
both levels were built there from commit 7779870 and signed off with
the pending rows of commit 1ea7e52, and it came out identical to run 31
stage by stage. Setup TNS was not read for runs 26 to 32.

Runs 33 to 38 are recorded in r11. Runs 33 to 37 were built in the main
work tree at the commits that bring their changes (9215d65 to f5313fb),
the tops of runs 34 to 37 on the partition of run 33; run 34 was stopped
in its ECO stage, whose first pass it gives. Run 38 is ``make signoff``
in a clone whose build folder began empty, at commit f5313fb; its row
gives the top (the partition's figures are run 33's).

Runs 39 and 40 are recorded in r12. Run 39 was built in the main work
tree at commit 3603445, its top from placement on the partition of run
33 with that partition's new views. Run 40 is ``make signoff`` in a
clone whose build folder began empty, at commit 50b5c02; its partition
is byte-identical to run 33's, and its row gives the top.

Runs 41 to 45 are recorded in r13. Runs 41 to 44 were built in the main
work tree at the commits that bring their changes (7135466 to 3566c78),
the tops of runs 42 to 44 on the partition of run 41. Slack of runs 41 to
44 is the flow's own on the extracted layout; run 45's is ``signoff``'s.
Run 45 is ``make signoff`` in a clone whose build folder began empty, at
commit 3566c78.

Runs 46 to 50 are recorded in r14. They ran ``make eco1`` in a second
work tree on a copy of run 44's build, whose top is byte-identical to run
45's. Runs 46 to 49 ran uncommitted states of the stage, whose changes
the table gives, and run 50 ran the stage of commit 6108fc9; a repeat of
run 50 at commit b872c92 gave the same netlist and SPEF. Their slack is the flow's own on the extracted
layout but for run 50's, which is ``signoff``'s; run 46's has no cell
added, and runs 48 and 49 missed the slew limit. Run 47 stopped before
routing. Runs 51 and 52 are ``make signoff`` in clones whose build
folders began empty; their slack is ``signoff``'s for sika_tg-eco1.

Runs 53 to 56 are recorded in r15. They were built in a second work
tree on the base RTL of release 1.2 at commit 6490275, with the
partition of run 52, runs 55 and 56 at commit 2e7d830. Their slack is
the flow's own on the placement estimate, run 56's after the clock tree.
Run 54 ran the mirroring alone and has no figures.

Each run's pictures and reports lie in build/LEVEL/reports of its own run
and are not kept, but for the layouts in runs/images. Those pictures are
written by flow/scripts/image.tcl and reduced with ImageMagick's
``convert -resize``.
