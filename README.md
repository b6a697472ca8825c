# Sika-TG

Sika-TG is the 16-channel, frequency-agile edge timing generator of a
tester's pin-electronics ASIC, in sky130hd at 83.3 MHz (12.0 ns at ss,
1.60 V, 100 C). A profile sequencer reads a spread-spectrum modulation
profile from four 512 x 32 SRAMs and interpolates a factor that scales the
period of every tester cycle. A period accumulator places each cycle on a
32-bit time base, and four hardened channel partitions (`tg_channel`, four
pins each) scale each pin's edge fractions by the period, sort the edges
and fire them with a 10-bit fine code towards the analog verniers.

<img src="runs/images/sika_tg_run120.png" width="260" alt="Routed top level of release 1.4.1: SRAM column on the west, the four partitions on the east">

The picture is the routed top of release 1.4.1 (run 120, commit
8d56ab2); its partition is runs/images/tg_channel_run116.png, whose
figures run 120's partition equals.
runs/images/sika_tg_run111.png is release 1.4's top (runs 110 to 112,
commit 482e262), with its partition in runs/images/tg_channel_run108.png,
and runs/images/sika_tg_final.png release 1.2's (runs 86 and 87), whose
cells and base layers release 1.3 keeps. The
specification is doc/specification.rst, the ports and registers are
in doc/interface.rst, the review table is doc/design_review.rst and the
history of the releases is doc/releases.rst.

## Status

Release 1.4.1 (tag v1.4.1, commit b4912ee) is the shipped design. It is a new base
built from rtl/ with release 1.4's RTL, bench and constraints, and
mends the partial antenna faults of release 1.4's GDS, which
`check_antennas`, in the flow and in `signoff`, passed (run record r25).
The kit's cell LEF gives its antenna diode a gate area beside its
diffusion, though its layout has no gate, so `check_antennas` counted
every diode as a second gate of its net and `repair_antennas` stopped
short. The flow now reads a run-time copy of the cell LEF in which the
diode has its diffusion area alone (flow/scripts/lef_diodes.py), and
`make signoff` judges each level's final GDS by an own check of the
partial ratios layer by layer, flat with the cells' and macros' own
gates and wires (`make antenna-gds-LEVEL`, flow/scripts/antenna_gds.drc).
The top's ECO stage reads slew and load at ss, ff and tt, since the
SRAMs' one typical view sets the same load limit at every corner and the
typical extraction can give the longer wire (run record r26).

Run 120 built both levels at THREADS=8 at commit 8d56ab2 from an empty
build folder. On its build, `signoff run --release` gave SIGNOFF PASS
for tg_channel (29 checks) at 9.421 mW, setup +0.232 ns and hold +0.076
ns, and for sika_tg (31 checks) at 77.60 mW (estimate), setup +1.006 ns
and hold +0.056 ns. Every own check of `make signoff` passed on it, run
one by one: flat timing (boundary skew 0.305 ns against 0.5 ns, every
partition budget side met), the clk and pclk references within their
bounds, scan shift, the four-state reset, the view clock, the floorplan,
IR drop, the power breakdown and the GDS antenna check of both levels,
whose highest net stands at 69.5% of its limit in the partition and
69.8% in the top (run record r26, section 4). Run 121, `make signoff`
in a clean clone from an empty build folder, rebuilt both levels byte for
byte as run 120 and gave signoff: PASS on every verdict line, both
levels' SIGNOFF PASS among them (run record r26, section 6).

Release 1.4 (tag v1.4, commit 5890766) was the shipped design before
1.4.1; its GDS breaks the partial antenna rule on three nets of the
partition, measured on run 115, and on one net of the top in a report
against commit 0e513ab, which was not measured here (run record r25,
section 1).

Release 1.4 is a new base built from rtl/ that carries release 1.3's
STATUS[6] RANGE_LOW in the RTL, its register on a scan chain, recovers
power by clock gating (Sika-TG specification, section 12.1), and keeps a
cycle's data and a counter load apart at both levels (Sika-TG
specification, sections 4.7 and 6.1). Its builds (runs 110 to 113) gave
SIGNOFF PASS at both levels, 9.420 and 77.58 mW (estimate), and passed
every own check of that release (run record r24). Release 1.4.1's RTL
is release 1.4's.

Release 1.3 (v1.3, commit c4beb4d) was the shipped top before 1.4. It added
STATUS[6] RANGE_LOW to release 1.2's released top as ECO 2, in the metal
layers alone, and its two clean builds (runs 99 and 100) came out byte
for byte the same with SIGNOFF PASS for tg_channel (29 checks), sika_tg
(31) and sika_tg-eco2 (32) (run record r21, section 6). The change's
patch is folded into main from release 1.4, and v1.3 builds from its tag
with `make signoff`.

Release 1.2 (tag v1.2) was the base of releases 1.2 and 1.3. It carries release 1.1's write
outcome in the RTL, restructures the top's long paths (section 13.3),
builds byte for byte at a pinned thread count, gives every spare group
drivers and antenna diodes (section 11.1), routes the top's clock tree
round the SRAMs, and repairs the top's last slew, load and antenna
misses on the extracted layout. Each release builds from its tag with
`make signoff`.

## Targets and results

The targets of the specification and of release 1.4 are listed below
against the measured results of release 1.4.1's build: run 120, both
levels built at commit 8d56ab2 and judged by `signoff run --release` at
8d56ab2 (tg_channel) and 7829e28 (sika_tg), with the own checks of
`make signoff` run one by one. Release 1.4's figures are in the
release history, section 7.1. Slack and skew come from extracted
parasitics with 5% derates and 0.36 ns setup uncertainty, as `signoff`
reads them. Figures that rest on the SRAMs' typical-only view are
estimates, which covers every top-level timing and power figure.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, partition | slack >= 0.10 ns at 12.0 ns, ss | +0.232 ns | run 120, signoff |
| Hold, partition | slack >= 0, every corner | +0.076 ns (ff) | run 120, signoff |
| Clock slew, partition | <= 150 ps at tt | met, 137.5 ps | run 120, signoff |
| Setup, top level | slack >= 0.20 ns at 12.0 ns, ss | +1.006 ns (estimate) | run 120, signoff |
| Hold, top level | slack >= 0, every corner | +0.056 ns (ff, estimate) | run 120, signoff |
| Clock slew, top level | <= 150 ps at tt | met, 116.9 ps | run 120, signoff |
| Port skew, top level | registers on port paths within 0.5 ns of the mean | met, 0.471 ns | run 120, signoff |
| Slew and load, both levels | <= 0.5 ns, Liberty load limits | met; worst SRAM output load u_ram_a_even.u_sram/dout1[0], 24.62 fF at tt and 25.36 fF at ss against 27.56 fF | run 120, signoff |
| Antenna rules, both levels | no net over | met: `check_antennas` with the diode as diffusion, and the GDS antenna check with the highest net at 69.5% (partition) and 69.8% (top) of its limit | run 120, signoff and antenna_gds |
| Flat timing across both levels | closes, flat skew <= 0.5 ns | passes: setup +0.415 ns (ss), hold +0.056 ns (ff), boundary skew 0.305 ns, all 1392 partition budget sides met in the four placements (least margin +0.065 ns) | run 120, flat timing |
| Static IR drop per rail | <= 3% (1.0% partition, 2.0% top) | VPWR 0.019% + 0.068%, VGND 0.015% + 0.068% (estimate) | run 120, signoff and ir_sum |
| Plain channels between partitions | <= 25 um | three of 21.76 um, no row or cell | run 120, check_floorplan.tcl |
| Power, partition | <= 10.70 mW at tt on the workload | 9.421 mW (release 1.3: 11.89 mW) | run 120, signoff |
| Power, top with partitions | <= 86.56 mW at tt on the workload | 77.60 mW, estimate (release 1.3: 96.18 mW, estimate) | run 120, signoff |
| Cell area, partition | <= 2% above release 1.2's 264,665 um2 | 264,749 um2 | run 120, signoff |
| Cell area, top level | <= 2% above release 1.2's 239,884 um2 | missed, 252,468 um2 (+5.2%) | run 120, signoff |
| Vector-to-edge latency | <= 15 clocks | 15 | bench, +test=latency |
| Fail-bus latency | exactly 2 clocks | 2 in every run | bench |
| Vector rate | <= 4000 clocks per 1000 vectors | 3986 | bench, +test=workload |
| Partition size | plan 18,000 cells, limit 36,000 | 25,179 synthesized | run 120, signoff |
| Top-level own size | plan 10,000 cells, limit 20,000 | 11,533 synthesized | run 120, signoff |

## Releases

The releases are listed in the following table. Each is described in
the release history (doc/releases.rst).

| Release | Tag, commit | tg_channel | sika_tg | Top setup | Change |
|---|---|---|---|---|---|
| 1.0 | v1.0, f7d735d | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 31 checks | +0.018 ns | first release, run 40 |
| 1.0.1 | v1.0.1, 4c3ce7b | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 31 checks | +0.047 ns | spare cells at both levels, run 45 |
| 1.1 | v1.1, b97dca1 | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 32 checks (sika_tg-eco1) | +0.030 ns | write outcome at a clk-domain reset, by ECO on 1.0.1's spares, run 52 |
| 1.2 | v1.2, e4d92ec | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 31 checks | +0.916 ns | new base: 1.1 in the RTL, long paths restructured, repeatable flow, spare drivers, clock tree and repairs round the SRAMs (runs 86 to 89) |
| 1.3 | v1.3, c4beb4d | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 32 checks (sika_tg-eco2) | +0.916 ns | STATUS.RANGE_LOW by a metal-only ECO on 1.2's spares: no cell added, base layers unchanged (runs 99 and 100) |
| 1.4 | v1.4, 5890766 (built at 482e262) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 30 checks | +0.260 ns | new base: RANGE_LOW in the RTL, clock gating (9.42 and 77.58 mW), a cycle's data apart from a counter load, fixed port-delay references, SRAM clocks ahead of their leaf (runs 110 to 112) |
| 1.4.1 | v1.4.1, b4912ee | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 31 checks | +1.006 ns | new base: antenna diodes counted as diffusion, GDS antenna check of both levels, new clk reference, the top's ECO stage reads tt (run 120) |

## Open items

The open items of release 1.4.1's build (run 120) are listed below.

- The top's cell area, 252,468 um2, lies 5.2% above release 1.2's
  239,884 um2, against the 2% that release 1.4's targets allow. Release
  1.4's top had 253,293 um2; against release 1.2 rebuilt from its tag
  (run 114), its clock buffers grew by 7,701 um2 and its hold buffers by
  3,654 um2, 85% of the 13,409 um2 added; logic, registers and repair
  buffers changed by less than 4% each (run record r24, section 3).

## Known weaknesses

- The GDS antenna check (flow/scripts/antenna_gds.drc) reads the met3
  side-area ratios of release 1.4's two partition nets named in the
  report against commit 0e513ab 1.3% below that report's figures (4122.0
  and 4394.0 against 4178 and 4452), and finds a third net (3923.1
  against 3843.1) that the report does not name; the cause of the
  difference was not traced. The flow repairs antennas to 70% of each
  limit (ratio margin 30), and the highest net of run 120 stands at 69.8%
  of its limit in the top's GDS, which holds the partitions' own nets.
- The partition's hand-off LEF (`make handoff`) carries no antenna gate
  or diffusion area on its pins, so an antenna check of a level above
  reads no gate behind them; the top's own flow gives the partition's
  inputs a gate area of 0.06 um2 in its run-time copy of the abstract.
- Release 1.4's partition reads 138.1 ps of clock slew at tt against 150
  (runs 108 to 112). The sparse free registers left after gating are
  hung on the tree's deep buffers, and the flow gives the farther half of
  a slow clock net a leaf buffer of its own on the placement estimate
  alone.
- `signoff`'s mutant check keeps one survivor on a line that release 1.4
  changed (edge_fire without its reset), which the locked bench cannot
  see. tests/mutants/reset_edges.py with its generated case kills it, but
  `signoff` still reports it.
- The SRAM port 1 gate relies on the macro registering its select high
  at the edge after each read, which its behavioural model shows but its
  circuit was not checked for. Port 0 keeps the free clock.
- The gate activity check (tests/mutants/gate_activity.py) bounds each
  gate's edges by the workload's own counts, and the SRAM gates open only
  in the profile run, which has no bound.
- The power breakdown (`make power`) assigns unnamed cells to units by
  their fan-out, and read the top 0.103 mW under `signoff` on release
  1.3, in its output port buffers, for a reason not found.
- The tbasewr bench run takes its TBASE writes at landing edges recorded
  on the RTL (tests/cases/tbasewr.landings), because the bench cannot see
  where a write lands. A change of the bench's timing, the simulator or
  the crossing fails CI until the file is recorded again. The run sets
  COLL only, so the branch of a pending edge 2^21 clocks or more ahead
  of the new count, dropped with LATE, is not exercised there.
- The clock-gate checks cannot see a load gate whose test enable drops
  scan_mode: none of their runs raises scan_en or scan_mode.
- The top's delay line keeps two cells as a fixed allowance for the
  placement estimate, which reads the trunk to the partitions 0.36 ns
  early and the top's tree 0.14 ns early against the routed layout (run
  107). Port registers are moved off late leaves on global-route
  arrivals, which are estimates too.

- The ECO stage converges slowly on the top: runs 86 and 87 went from
  207 slew and load misses to 68, 49, 7 and 0 in four passes, with the
  fifth finding nothing. It leaves clock nets alone. Its routes round the
  blocks and the clock plan's routes round the SRAMs are judged by
  geometry alone, not by the router's congestion.
- `signoff`'s lvs check fails with HOME unset: the Magic session that
  extracts the GDS exits on signal 11 after it reads the system's
  start-up file (run 121, run record r26, section 6). `make signoff`
  needs HOME set; CI runs no lvs.
- The ECO stage reads slew and load at ss, ff and tt at the top and at
  ss and ff in the partition, whose sign-off passes at tt; the partition
  gets no repair from a miss at tt alone.
- A split buffer that the ECO stage sets halfway along a route round the
  SRAMs can leave one gate at the end of a long leg where the router
  takes met1 along a strip. The router joins antenna diodes by stubs of
  their own, which protect no such run, so the stage puts a buffer
  beside the gate (run 85: a clkbuf_16 beside
  u_ram_a_even.u_cg_access.u_cell/SCE, after a met1 side-area ratio of
  1472 against 400). The placement of the split buffer that causes it is
  unchanged.
- The flat boundary skew is 0.443 ns against the limit of 0.5 ns (runs 86
  and 87, from u_dist_3/cyc_load_reg to u_channel_3/buffer_clear_reg at
  ss), up from 0.330 ns in run 67, before the clock plan's changes of
  record r19.
- Six spare flip-flops of the top take the clock from buffers of their
  own, so their clock arrival is not balanced with the tree's: spare_28's
  two, 231 and 241 um from their leaf, and since run 69 spare_32's and
  spare_33's four, 490 um from their leaf round u_ram_b_odd. A change that
  uses them must time them as placed.
- Four runs of the ECO 2 stage stopped on a net over the slew limit
  (runs 90 to 93, record r21) before run 94's mapping passed, where the
  change allowed three attempts before cells were added. No cell was
  added in any of them.
- A tap of a change on a released net adds its leg to the nearest spare
  group, up to 165 um on the top's 200 um grid, to a driver sized for its
  own wire. The east half of the central band (u_period) lies 130 to 165
  um from every group, and the stage's judge on global routes read at least
  0.07 ns low against extraction there (net13973).
- The ECO stage cuts a cone at a released net matched by 4096 random
  words where the two functions have more than 18 inputs, and not by a
  proof (net10584, the read data of bit 6 ahead of the new term);
  `signoff`'s equivalence check of the changed top then proves it.
- ECO 2's register and read term are off the scan chains, so their logic
  is tested in func mode only. The RTL bench cannot show the spare
  register kept off the chains; the scan shift check of the changed
  netlist does.
- The bench checks a clearing write of bit 6 alone at the edge that sets
  it as either outcome, because no other bit is set at that edge, and it
  does not check that a trial meets that edge: a change of the
  crossing's latency would weaken these trials unseen. The hand mutants
  of the change (tests/mutants/range_low_mutants.py) run four bench runs
  each and take about 6 minutes in CI.
- The floorplan check of a changed top exempts the spares that the ECO
  stage lists as taken from the tie and open-output rules, so it trusts
  that list (seen to fail without it).
- The delay mapping of the top (ABC's dch and map under 3.0 ns) gives it
  11,426 synthesized cells against the plan's 10,000.
- Flat timing counts the top's port budgets from the mean clock arrival
  over every register, the partitions' included, which `signoff` does
  not use for the top alone.
- In release 1.3 the top's port delays counted from the register nearest
  the session's mean clock arrival, and the flow and the hand-off SDCs,
  which read the constraints before the parasitics, read +0.671 ns on
  vec_valid into the FIFO's clock gate where `signoff` read +0.916 ns
  (run 99). From release 1.4 they count from fixed reference registers,
  one per clock and corner, whose table must be derived again
  (flow/scripts/port_reference.py) whenever the top's tree is rebuilt;
  `make signoff` fails when a reference lies outside its clock's bounds
  of the mean (clk 0.06 ns either way, pclk 0.30 ns before and 0.05 ns
  after). The clk register chosen on run 108 lay 40 ps earlier at ss on
  the clock plan of release 1.4 (run 110), so a change of the plan can
  move it out of its bounds. In the flow's sessions with ss and ff
  loaded, pclk at ff counts from the ss register.
- The SRAM clock pins take the clock ahead of the leaf nearest them. A
  leaf that clocked an SRAM's buffer alone is left driving the tree
  builder's dummy load: clkbuf_leaf_11_clk_regs, with clkload63, in
  release 1.4.
- The top's spare groups hold 1,084 cells, 5.0% of its cell area, and
  their flops sit on the clock tree, outside the scan chains.
- The view clock check (`make view-clock`) judges the rising transition
  only, and its tolerance rests on the insertion slope measured on run
  40's partition.
- The hand-off timing check compares the worst path of each port group
  and the WNS, so a lost constraint on a port that is not the worst of
  its group shows only as an untimed endpoint. The flat reports in the
  hand-off set are judged by their dates, not by the SDC they read.
- The delay line ahead of the top's tree and the gate levels move in
  steps of one clkbuf_2 (about 0.15 to 0.23 ns at ss).
- The macro routes (flow/scripts/macro_routes.tcl) choose each net's
  escape by geometry alone.
- Routing, the ECO passes and the final stage were seen to repeat only as
  whole stages (runs 63, 64, 67, 68, 86 and 87), not command by command.
- The write outcome's window before a time set's commit edge rests on
  flat timing, not on a simulation with delays (specification 8.1).

## Tools

The project needs the installed tools below and copies none of their
files.

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command (`signoff run signoff/NAME.toml`); only SIGNOFF PASS is signed off |
| Yosys (with read_slang) | synthesis |
| SymbiYosys (`sby`) | the proof behind the surviving start-offset mutant |
| OpenROAD | floorplan, power grid, scan, placement, clock tree, routing |
| Verilator, Icarus Verilog | testbench (through `signoff`), four-state and scan shift simulations |
| Python 3 | reference model, case generator, check runners |
| KLayout | GDS stream of the final layout, the GDS antenna check (flow/scripts/antenna_gds.drc) |
| OpenSTA (`sta`) | flat timing across both levels, the hand-off timing check |
| ImageMagick `convert` | reduces the layout pictures in runs/images |
| sky130A PDK in `$PDK_ROOT` | sky130_fd_sc_hd cells, sky130_sram_macros |

## Test

The test command is

    make check

It runs the lock, design, bench, mutant and coverage checks of `signoff`,
the bench's bad case (a sweep with a wrong commit edge must fail), the
hand mutants of RANGE_LOW, the clock-gate activity check, the edge
outputs at each partition reset and the TBASE landings of the tbasewr
bench run (tests/mutants), the four-state reset simulation with the new
gates' enables probed, the proof behind the surviving start-offset
mutant, the partition flow through placement (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the scan shift simulation of the partition's four
chains, `signoff run --early` on both levels, the floorplan check with its
bad cases (a misplaced pin, spare groups moved out of reach, a group
without its drivers), the scan check's bad case (a plain flop beside the
spares), the test of the slew and load miss lists on a case with two
pins less than 1 fF over their limits, and the test of the antenna
report reader that the ECO stage uses (a gate pin over the rules, a
report with only a diode over them, two nets, and net counts that do
not match the report), and the GDS antenna check on its two generated
cases (a met3 run whose diode joins on met4 alone must fail, one whose
diode joins on met1 must pass).
`.ci/run` installs what it needs and calls it.

## Build

| Target | Result |
|---|---|
| `make tg_channel.place` | partition synthesized, floorplanned, given its grid and scan chains, and placed, with its spare groups (flow/scripts/spares.tcl) |
| `make tg_channel.cts` | partition clock tree with setup and hold repair |
| `make tg_channel.route` | partition global and detailed routing with antenna repair |
| `make tg_channel.eco` | partition repair on the extracted routed layout (passes a clean layout through unchanged) |
| `make tg_channel.final` | partition fill, netlist, parasitics and GDS |
| `make tg_channel.abstract` | the partition's LEF, its ss, tt and ff timing views for the top and its mean clock insertion delay at each corner |
| `make sika_tg.place` | top level placed with the partition views, with its spare groups |
| `make sika_tg.cts` | buffers on the routes round the SRAMs (flow/scripts/macro_routes.tcl), slew repair, and the top clock tree with the trunk to the partitions, far registers moved, long tree levels split, far clock gates repeated, each SRAM clock buffer and port 1 gate beside the leaf nearest its pin and clocked from the net ahead of that leaf, spare cells held in place, clock gates levelled and port registers moved off late leaves on global routes (flow/scripts/clock_sika_tg.tcl, flow/scripts/clock_levels.tcl) |
| `make sika_tg.final` | top routing, repair of slew and timing on the extracted layout in up to five passes (the nets that miss slew or load on the layout extracted at ss, ff and tt resized, buffered beside their driver, or split with a repeater among their missed loads; the first pass also repairs setup and hold on the global routes' estimate, the later ones size on the extracted parasitics alone; a pass that leaves setup worse and no fewer misses, or breaks hold, is discarded; antennas repaired by two rounds of diodes, a buffer beside each gate pin still over the rules and a last round of diodes), fill, netlist, parasitics and GDS |
| `make fourstate` | four-state reset simulation of the RTL (`FOURSTATE_DESIGN` for another design description, `FOURSTATE_NETLIST` for a final netlist of the top) |
| `make mutant-proofs` | proof that the surviving start-offset mutant cannot change a port |
| `make scan-tg_channel`, `make scan-sika_tg` | scan shift simulation through every chain (`SCAN_SOURCE=7_final` for the final netlists) |
| `make flat-timing` | flat timing across both levels, func and shift at ss and ff (`FLAT_TOP` for another build folder of the top, `FLAT_ADDED_SDC` for SDC read after each mode's own) |
| `make view-clock` | the transition at the four partition clock pins of the top's final extracted timing at ss, tt and ff against the partition views' VIEW_CLOCK_TRANSITION |
| `make LEVEL=sika_tg session SCRIPT=flow/scripts/path_classes.tcl PATH_CLASS_STAGE=STAGE PATH_CLASS_OUT=FILE` | worst setup slack of the top's path classes on the placed (4_place) or final (7_final) database |
| `make ir-sum` | IR drop summed over both levels from their `signoff` reports |
| `make antenna-gds-tg_channel`, `make antenna-gds-sika_tg` | partial antenna ratios of the level's final GDS, flat with the cells' and macros' own gates and wires, each layer with the layers below it alone, against the technology LEF (`ANTENNA_GDS` for another layout), in build/own/antenna_gds |
| `make power` | power of each level's final database on the workload's activity by group, unit and register group, against `signoff`'s power_mw within 2%, in build/own/power |
| `make signoff` | both levels to GDS, `signoff run` on each, and every check above, one verdict line each |
| `make eco-source ECO=NAME` | a copy of rtl/, tb/, model/ and tests/cases/ with eco/NAME.patch applied, in build/NAME/src (a hunk that needs fuzz or an offset fails) |
| `make eco ECO=NAME` | the change NAME on the released top, read from build/sika_tg/7_final and never rebuilt: the patched copy (eco/NAME.json) synthesized, its changed cones mapped onto the spare cells, buffers and diodes in free sites where the spares miss slew or antenna rules (`ECO_REPEATERS=0 ECO_DIODES=0` for a metal-only change, which then fails on any miss), incremental routing, extraction, netlist, GDS and a picture of the changed region, in build/NAME (Sika-TG integration notes, section 10) |
| `make handoff` | GDS (the top merged with the partitions' own layout, checked for it), LEF, Liberty at ss, tt and ff, netlist, SPEF at each extraction corner and plain SDC of each mode and corner, of both levels, in build/handoff/, each SDC timed in a plain `sta` session against the final database (5 ps), with the flat timing reports of the build, the partition budgets and the edge pin orders (Sika-TG integration notes, section 8) |
| `make pin-orders` | the top's pin order on each edge for its neighbours, checked against each edge's rule, in doc/pins/ |

eco/released/v1.1 and eco/released/v1.3 keep the changes of releases
1.1 and 1.3 (ECO 1 and ECO 2: patch, design description, added
constraints or make settings, and sign-off configuration) as they ran at
commits b97dca1 (tag v1.1) and c4beb4d (tag v1.3), where they stand under
eco/ and signoff/ and `make signoff` applies them. Release 1.4 carries
both changes in its RTL, and neither the build nor CI reads these copies.

The cell area of a level's final database by class of cell (logic,
registers, repair buffers, clock tree, hold buffers, diodes, spares) is
listed by `AREA_ODB=build/LEVEL/7_final.odb openroad -no_init -no_splash
-exit flow/scripts/area_classes.tcl`.

The clock latency by partition, bank and block of a level's database is
tabled by `make LEVEL=sika_tg session SCRIPT=flow/scripts/clock_report.tcl`
with CLOCK_REPORT_STAGE (5_cts, 6_route or 7_final) and CLOCK_REPORT_WIRES
(placement, global_routing or extracted).

A stage is rebuilt when the content of its inputs changes. Results go to
build/, which is never committed. `make handoff` writes the hand-off views
of both levels into build/handoff/.
