# Sika-TG

Sika-TG is the 16-channel, frequency-agile edge timing generator of a
tester's pin-electronics ASIC, in sky130hd at 83.3 MHz (12.0 ns at ss,
1.60 V, 100 C). A profile sequencer reads a spread-spectrum modulation
profile from four 512 x 32 SRAMs and interpolates a factor that scales the
period of every tester cycle. A period accumulator places each cycle on a
32-bit time base, and four hardened channel partitions (`tg_channel`, four
pins each) scale each pin's edge fractions by the period, sort the edges
and fire them with a 10-bit fine code towards the analog verniers.

<img src="runs/images/sika_tg_final.png" width="260" alt="Routed top level: SRAM column on the west, the four partitions on the east">

The specification is doc/specification.rst, the ports and registers are
in doc/interface.rst, and the review table is doc/design_review.rst.

## Status

Both levels are signed off, and the project's own checks pass. `make
signoff` was run in a clone whose build folder began empty (run 40,
commit 50b5c02, record r12), and gives SIGNOFF PASS for the partition
(28 checks; setup +0.381 ns, hold +0.089 ns) and for the top (30 checks;
setup +0.018 ns, hold +0.052 ns, no slew or load miss), DRC, LVS,
parasitics, clocks, electrical and record among them. Flat timing across
both levels passes in both modes at ss and ff: setup +0.018 ns, hold
+0.052 ns, boundary skew 0.324 ns against 0.5 ns, and every partition
budget met in all four placements. signoff/pending is empty. The RTL is
frozen, and both levels are built on the frozen outline (partition
780.16 x 685.44 um, top 1741 x 2826 um). The figures below come from run
40 unless another run is named.

Release 1.0 is signed off and tagged v1.0 (see Release below).

The state of each item is given in the following table.

| Item | State |
|---|---|
| RTL, both levels (TIME_SETS = 4) | frozen |
| Testbench (12 runs) and reference model | pass on the RTL and on both levels' netlists |
| Mutants | partition 29 of 30, top 29 of 30, control 20 of 20 at both; the two survivors are proved unable to change a port (`make mutant-proofs`) |
| `signoff run signoff/tg_channel.toml` | SIGNOFF PASS, 28 checks (run 40, clean clone, where the lock check has no lock to read; the record run on the same build in the main tree passed 28 with the lock check and without the record check, and the same figures) |
| `signoff run signoff/sika_tg.toml` | SIGNOFF PASS, 30 checks (run 40, clean clone; the record run on the same build in the main tree passed 30 with the lock check and without the record check, and the same figures) |
| Flat timing across both levels | passes: setup +0.018 ns (ss), hold +0.052 ns (ff), boundary skew 0.324 ns (limit 0.5), every budget met (run 40) |
| Own checks | IR sum, floorplans, channel widths, scan shift of both levels, four-state and flat timing pass (run 40) |
| Hand-off views, pin orders | `make handoff` in run 40's clean clone built all 24 views (282 MB), with its merged-GDS check (78,399 partition cells in the top's GDS) and view checks passing; `make pin-orders` on run 40 wrote doc/pins unchanged from run 38 |

## Targets and results

The targets of the specification are listed against the measured results
below. Slack and skew come from extracted parasitics with 5% derates and
0.36 ns setup uncertainty, as `signoff` reads them. Figures that rest on
the SRAMs' typical-only view are estimates, which covers every top-level
timing and power figure.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, partition | slack >= 0 at 12.0 ns, ss | +0.381 ns | run 40, signoff |
| Hold, partition | slack >= 0, every corner | +0.089 ns (ff) | run 40, signoff |
| Setup, top level | slack >= 0 at 12.0 ns, ss | +0.018 ns (estimate), period path | run 40, signoff |
| Hold, top level | slack >= 0, every corner | +0.052 ns (ff, estimate) | run 40, signoff |
| Clock slew, top level | <= 150 ps at tt | met | run 40, signoff |
| Slew and load, top level | <= 0.5 ns, Liberty load limits | met, no pin over (run 32: 18 in slew, 1 in load; run 39: one SRAM load pin 0.06 fF over) | run 40, signoff |
| Flat timing across both levels | closes, flat skew <= 0.5 ns | setup +0.018 ns (ss, period path), hold +0.052 ns (ff), flat skew 0.324 ns (ss) (run 38: setup -0.065 ns, skew 0.440 ns) | run 40, make flat-timing |
| Partition budgets, four placements | one set holds in all four | all 1392 port sides met, least margin +0.161 ns (edge output minimum, ff) | run 40, make flat-timing |
| Partition utilization | 50%, fixing the outline at RTL freeze | outline fixed at 50%; the partition fills 50.2% of the core (cell area 260,580 um2) with its repair and hold buffers | run 40, signoff |
| Plain channels between partitions | <= 25 um | three of 21.76 um, no row or cell | run 40, check_floorplan.tcl |
| Static IR drop per rail | <= 3% (1.0% partition, 2.0% top) | VPWR 0.011% + 0.089% = 0.100%, VGND 0.016% + 0.090% = 0.106% (estimate) | run 40, signoff and make ir-sum |
| Vector-to-edge latency | <= 15 clocks | 15 | bench, +test=latency |
| Fail-bus latency | exactly 2 clocks | 2 in every run | bench |
| Vector rate | <= 4000 clocks per 1000 vectors | 3986 | bench, +test=workload |
| Partition size | plan 18,000 cells, limit 36,000 | 25,267 synthesized | run 40, signoff |
| Top-level own size | plan 10,000 cells, limit 20,000 | 8,637 synthesized | run 40, signoff |
| Power | - | partition 11.35 mW, top with partitions 90.39 mW (estimate), tt | run 40, signoff |

## Release

Release 1.0 is signed off. `make signoff` and `make handoff` were run in
a clone at commit 50b5c02 whose build folder began empty (run 40), and
`signoff run --release` was run at both levels on that build in the main
tree at commit 8128749, which differs from 50b5c02 only in records and
documents (runs/, doc/, README). The tag v1.0 is on the commit that adds
this section. The verdicts and figures of the release runs are given in
the following table.

| Level | Verdict with `--release` | Setup | Hold | Power (tt) | Cell area |
|---|---|---|---|---|---|
| tg_channel | SIGNOFF PASS, 29 checks | +0.381 ns | +0.089 ns | 11.35 mW | 260,582 um2 |
| sika_tg | SIGNOFF PASS, 31 checks | +0.018 ns (estimate) | +0.052 ns (estimate) | 90.39 mW (estimate) | 218,939 um2 |

The project's own checks of run 40 all pass: flat timing across both
levels (setup +0.018 ns, hold +0.052 ns, boundary skew 0.324 ns, every
partition budget met in the four placements), IR drop over both levels
(0.100% and 0.106%), floorplans, channel widths, scan shift of both
levels and four-state. `make handoff` wrote all 24 views (282 MB), with
the merged-GDS check finding the partition's 78,399 cells under the four
instances; the integration notes describe them (Sika-TG integration: placement and hookup, section 8).

## Known weaknesses

- Flat timing counts the top's port budgets from the mean clock arrival
  over every register, the partitions' included, which `signoff` does
  not use for the top alone; in run 40 that mean lies about 0.06 ns after
  the top's own (4.80 ns at ss), and the vec_valid paths keep +0.039 ns
  in flat timing; their slack timed alone was not read in run 40.
- The top's setup margin is +0.018 ns (the period path). The ECO's first
  two passes move setup by up to 0.35 ns, since every pass reroutes what
  it touched; the third pass sizes on the extracted parasitics alone.
- The partition's timing views assume a clock transition at its pin
  (VIEW_CLOCK_TRANSITION, 0.22/0.13/0.09 ns) that was measured on run
  38's trunk. Nothing checks it against the trunk of a later run; a
  changed trunk needs it measured again.
- The delay line ahead of the top's tree moves in steps of one clkbuf_2
  (about 0.15 ns at ss); the top's registers stay 0.035 to 0.106 ns
  before the partitions' at ss.
- OpenSTA's list of load misses leaves out a pin over its limit by less
  than 1 fF. The flow adds the worst pin of the full report, so a second
  such pin shows only after the first is repaired, one an ECO pass.
- The scan nets from the west pins to partitions 0 and 3 still get
  repeaters on both sides of an SRAM, and the router takes the wire round
  it; the ECO's repair of extracted slew makes their drivers
  clkbuf_16, which meets the limit, but the chains are not re-planned.
- The period path (about 11 ns of logic from u_period.partial_0/1 to
  period_scaled) and the path from period_scaled on to
  u_accumulator.lead[20] have little margin between them, so skew on
  one capture moves the miss to the next stage (runs 29, 33).
- The SRAMs' read_n registers take the clock two delay cells late for
  the vec_valid paths (CTS_REG_SKEW); their own paths on to the SRAMs keep
  7.5 ns and more.
- The macro routes (flow/scripts/macro_routes.tcl) choose each net's
  escape by geometry alone, and leave nets whose far end is spread over
  more than 300 um, or whose pin's net holds several loads without a
  repeater chain, as placed.
- An APB write that is in flight when rst_n asserts can take effect and
  still end with PSLVERR (the specification's verification section lists
  it); the frozen RTL is unchanged.
- The ECO stage repairs functional timing; shift-mode hold is repaired in
  the route stage and only measured there.

## Tools

The project needs the installed tools below and copies none of their
files.

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command (`signoff run signoff/NAME.toml`); only SIGNOFF PASS is signed off |
| Yosys (with read_slang) | synthesis |
| SymbiYosys (`sby`) | the proofs behind the surviving mutants |
| OpenROAD | floorplan, power grid, scan, placement, clock tree, routing |
| Verilator, Icarus Verilog | testbench (through `signoff`), four-state and scan shift simulations |
| Python 3 | reference model, case generator, check runners |
| KLayout | GDS stream of the final layout |
| OpenSTA (`sta`) | flat timing across both levels |
| ImageMagick `convert` | reduces the layout pictures in runs/images |
| sky130A PDK in `$PDK_ROOT` | sky130_fd_sc_hd cells, sky130_sram_macros |

## Test

The test command is

    make check

It runs the lock, design, bench, mutant and coverage checks of `signoff`, the
four-state reset simulation, the proofs behind the two surviving mutants,
the partition flow through placement (which
stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the scan shift simulation of the
partition's four chains, `signoff run --early` on both levels, and the
floorplan check with its bad case. `.ci/run` installs what it needs and
calls it.

## Build

| Target | Result |
|---|---|
| `make tg_channel.place` | partition synthesized, floorplanned, given its grid and scan chains, and placed |
| `make tg_channel.cts` | partition clock tree with setup and hold repair |
| `make tg_channel.route` | partition global and detailed routing with antenna repair |
| `make tg_channel.eco` | partition repair on the extracted routed layout (passes a clean layout through unchanged) |
| `make tg_channel.final` | partition fill, netlist, parasitics and GDS |
| `make tg_channel.abstract` | the partition's LEF, its ss, tt and ff timing views for the top and its mean clock insertion delay at each corner |
| `make sika_tg.place` | top level placed with the partition views |
| `make sika_tg.cts` | buffers on the routes round the SRAMs (flow/scripts/macro_routes.tcl), slew repair, and the top clock tree with the trunk to the partitions, far registers moved, long tree levels split and clock gates levelled on global routes (flow/scripts/clock_sika_tg.tcl, flow/scripts/clock_levels.tcl) |
| `make sika_tg.final` | top routing, repair of slew and timing on the extracted layout in three passes (the nets that miss slew or load on the extracted layout resized or buffered first; the third pass sizes on the extracted parasitics alone; a pass that leaves setup worse and no fewer misses, or breaks hold, is discarded), fill, netlist, parasitics and GDS |
| `make fourstate` | four-state reset simulation of the RTL |
| `make mutant-proofs` | proofs that the two surviving mutants cannot change a port |
| `make scan-tg_channel`, `make scan-sika_tg` | scan shift simulation through every chain (`SCAN_SOURCE=7_final` for the final netlists) |
| `make flat-timing` | flat timing across both levels, func and shift at ss and ff |
| `make ir-sum` | IR drop summed over both levels from their `signoff` reports |
| `make signoff` | both levels to GDS, `signoff run` on each, and every check above, one verdict line each |
| `make handoff` | GDS (the top merged with the partitions' own layout, checked for it), LEF, Liberty at ss, tt and ff, netlist, SPEF at each extraction corner and the SDC of each mode, of both levels, in build/handoff/ |
| `make pin-orders` | the top's pin order on each edge for its neighbours, checked against each edge's rule, in doc/pins/ |

The clock latency by partition, bank and block of a level's database is
tabled by `make LEVEL=sika_tg session SCRIPT=flow/scripts/clock_report.tcl`
with CLOCK_REPORT_STAGE (5_cts, 6_route or 7_final) and CLOCK_REPORT_WIRES
(placement, global_routing or extracted).

A stage is rebuilt when the content of its inputs changes. Results go to
build/, which is never committed. `make handoff` writes the hand-off views
of both levels into build/handoff/.
