# ----------------------------------------------------------------------------
# sika_tg.mk  Flow settings of the top level
# ----------------------------------------------------------------------------
DESIGN_JSON := design.json
SDC_FUNC    := flow/sika_tg.func.sdc
SDC_SHIFT   := flow/sika_tg.shift.sdc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The SRAM has a typical view only, used at both corners through the
# run-time copy without its pin transition limit, and its layout as a copy
# with gate area on its inputs. The partition comes as the views of its
# routed layout, its LEF with the same gate area.
SRAM     := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB := build/kit/$(SRAM)_TT_1p8V_25C.lib
CHANNEL  := build/tg_channel/views/tg_channel

BLOCKS             := tg_channel
SYNTH_MACRO_MODELS := $(SRAM_KIT)/verilog/$(SRAM).v
SYNTH_MACRO_LIBS   := $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
MACRO_LEFS         := build/kit/$(SRAM).lef $(CHANNEL).lef
MACRO_LIBS_SLOW    := $(SRAM_LIB) $(CHANNEL)_ss_100C_1v60.lib
MACRO_LIBS_FAST    := $(SRAM_LIB) $(CHANNEL)_ff_n40C_1v95.lib
MACRO_LIBS_TYP     := $(SRAM_LIB) $(CHANNEL)_tt_025C_1v80.lib
MACRO_GDS          := $(SRAM_KIT)/gds/$(SRAM).gds build/tg_channel/7_final.gds

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# ABC maps the top with its classic delay mapper after one choice pass.
# Yosys's own script (fraig, scorr, dc2, &dch -f, &nf) turned the
# Sklansky carry trees back into maj3 ripples: ABC's own estimate of the
# worst path stayed at 9.25 ns under targets of 5.0 and 2.5 ns alike, and
# the 21-bit add of the period's second stage came out as six maj3 in a
# row (4.2 ns at ss). This script gives 4.2 ns in ABC's estimate for 3,300
# more cells, and the worst placed path of the top went from +0.08 to
# +2.9 ns (Sika-TG specification, section 13.3).
SYNTH_ARGS   :=
ABC_SCRIPT   := +strash;dch;map,{D};buffer;upsize,{D};dnsize,{D};stime,-p
ABC_DELAY_PS := 3000
ADDER_TREE   := sklansky

SYNTH_SETTINGS := SYNTH_ARGS ABC_SCRIPT ABC_DELAY_PS ADDER_TREE

# a222oi_1, the only size of its kind, rose in 0.53 ns at ss into a
# 5 fF load in the host read multiplexer (runs 26 to 32), over the 0.5 ns
# slew limit, and no repair can size it up. The top maps without it.
SYNTH_DONT_USE += sky130_fd_sc_hd__a222oi_1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The die is frozen on the partition's frozen outline (780.16 x 685.44 um):
# four of them with three 20 um channels make a 2801.8 um stack, and the
# width is the 920 um west strip, the partition and the 40 um east margin.
# The read bands between each pair of SRAMs are 120 um tall: at 80 um,
# global routing overflowed at the east end of the northern one, where the
# wires to the far SRAM's port 0 leave the band for the column. READ_MOUTH
# is the stretch at that end kept free of logic.
DIE_WIDTH     := 1741
DIE_HEIGHT    := 2826
CORE_MARGIN   := 5.0
CHANNEL_GAP   := 20
EAST_MARGIN   := 40
SRAM_WEST_GAP := 30
READ_BAND     := 120
READ_MOUTH    := 60
CENTRAL_BAND  := 680
MACRO_HALO    := 10
TAP_DISTANCE  := 14

FLOORPLAN_SETTINGS := DIE_WIDTH DIE_HEIGHT CORE_MARGIN CHANNEL_GAP EAST_MARGIN SRAM_WEST_GAP \
                      READ_BAND READ_MOUTH CENTRAL_BAND MACRO_HALO TAP_DISTANCE

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
PDN_M4_WIDTH   := 1.6
PDN_M4_SPACING := 1.7
PDN_M4_PITCH   := 55.2
# The top is fed only where met5 meets the die edge, so the met5 straps
# carry each partition's current across half the die. At 1.6 um and a
# 100 um pitch the placed estimate read 5.6% (55 mW a partition), at
# 4.8 um and 50 um 1.5%, inside the top's 2.0% share.
PDN_M5_WIDTH   := 4.8
PDN_M5_SPACING := 1.7
PDN_M5_PITCH   := 50

PDN_SETTINGS := PDN_M4_WIDTH PDN_M4_SPACING PDN_M4_PITCH PDN_M5_WIDTH PDN_M5_SPACING PDN_M5_PITCH

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Chains as clock:port indices, on the top's own registers. The ports of the
# partitions' chains pass straight through to them. The top's flops stand
# in clusters (central band, distribution banks, fail bus), so each chain
# takes the nearest flop next rather than walking lanes across the gaps.
PLACE_DENSITY := 0.60
SCAN_CHAINS   := clk:16,17,18 pclk:19
SCAN_NOT_LAST := *.meta_reg *.stage?0?_reg
SCAN_ORDER    := nearest
SETUP_MARGIN  := 0.5
TOP_LAYER     := met5
IR_ACTIVITY   :=

# Delay cells serve hold repair, not wires: repair_design with a wire
# length limit strung 22 clkdlybuf4s25_1 on one net of the top, and
# placement's own repair had left them on long wires of run 18.
REPAIR_DONT_USE := sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*

# Spare groups as in the partition, on a grid over each row region. The
# top's registers stand in clusters, so the reach and not the share sets
# the pitch, and a node with no register within reach takes no group.
# Groups near the APB and its crossings take flops on pclk as well.
SPARE_PREFIX  := spare_
SPARE_PITCH   := 200
SPARE_REACH   := 150
SPARE_CLOCKS  := clk pclk
SPARE_GATES   := sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nor2_1 sky130_fd_sc_hd__and2_1 sky130_fd_sc_hd__or2_1 \
                 sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__mux2_1 sky130_fd_sc_hd__a21o_1 \
                 sky130_fd_sc_hd__buf_2
SPARE_DRIVERS := sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__inv_4
SPARE_FLOPS   := sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__dfrtp_1
SPARE_TIE     := sky130_fd_sc_hd__conb_1
SPARE_DIODE   := sky130_fd_sc_hd__diode_2
SPARE_DIODES  := 4

# Release 1.1's change over the APB and its crossings needed 67 drivers
# and 11 mux2_1 in 14 groups of the 200 um grid. The box around the pclk
# registers and those of u_apb, u_cdc and u_regs takes a grid of its own
# instead, with 23 groups of three drivers each (buf_8, inv_4, buf_2).
SPARE_DENSE_CELLS  := u_apb.* u_cdc.* u_regs.*
SPARE_DENSE_CLOCKS := pclk
SPARE_DENSE_GROUPS := 23

PLACE_SETTINGS := PLACE_DENSITY SCAN_CHAINS SCAN_NOT_LAST SCAN_ORDER SETUP_MARGIN TOP_LAYER IR_ACTIVITY \
                  REPAIR_DONT_USE SPARE_PREFIX SPARE_PITCH SPARE_REACH SPARE_CLOCKS SPARE_GATES SPARE_DRIVERS SPARE_FLOPS \
                  SPARE_TIE SPARE_DIODE SPARE_DIODES SPARE_DENSE_CELLS SPARE_DENSE_CLOCKS SPARE_DENSE_GROUPS

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# As in the partition, for the top's own registers. Each SRAM's clk0 pin
# and the clock pin of its port 1 gate are hung on the register tree after
# it is built, each through a buffer of its own, next to the registers that
# drive and capture the SRAM. The
# partitions' clock pins are fed by the clock plan's trunk, an H with
# equal arms just west of the partitions, with a repeater every 360 um at
# most. The tree's root then moves behind a line of up to 24 delay cells,
# as many as bring the top's registers level with the partitions' own,
# whose insertion delay (2.0 to 2.4 ns at ss) comes from their timing view.
PORT_BUFFER       := sky130_fd_sc_hd__buf_2
CTS_BUFFERS       := sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
CTS_ROOT_BUFFER   := sky130_fd_sc_hd__clkbuf_16
CTS_SETUP_MARGIN  := 0.35
HOLD_MARGIN       := 0.1
CTS_DETACH_PINS   := *u_sram/clk0 *.u_cg_port1.u_cell/CLK
CTS_DETACH_BUFFER := sky130_fd_sc_hd__clkbuf_8
CTS_DRV_MARGIN    :=
CTS_PLAN          := flow/scripts/clock_sika_tg.tcl
CTS_TRUNK_PINS    := u_channel_*/clk
CTS_TRUNK_BUFFER  := sky130_fd_sc_hd__clkbuf_16
CTS_TRUNK_OFFSET  := 15
CTS_TRUNK_SPAN    := 360
CTS_DELAY_CELL    := sky130_fd_sc_hd__clkbuf_2
CTS_DELAY_MAX     := 24

# The line is set on the placement estimate, which reads the trunk to the
# partitions 0.36 ns early at ss and the top's tree 0.14 ns early against
# the routed layout. With one cell the partitions' registers were clocked
# 0.22 ns after the top's reference in flat timing (run 107), and their
# edge outputs missed the budget of 5.5 ns by up to 0.29 ns, so the line
# keeps two cells at least (0.345 ns a cell at ss on the routes).
CTS_DELAY_MIN     := 2

# Registers on port paths whose leaf lies more than this after the mean of
# the top's registers on the global routes move to an earlier leaf nearby:
# sign-off allows 0.5 ns, and in run 107 the fail bus's output registers
# read 0.73 ns after it.
CTS_PORT_LATE     := 0.3

# The clock gates whose registers lie within 250 um stay where placement
# put them, next to the logic of their enables: moved to the middle of
# their registers by the tree builder, they left enable wires of up to
# 730 um that no repair after the tree reaches. The others move, and their
# enables get buffers on the way round the SRAMs.
CTS_FIXED_GATES := sky130_fd_sc_hd__sdlclkp_*
CTS_GATE_MASTER := sky130_fd_sc_hd__sdlclkp_4
CTS_GATE_REACH  := 250

# The tree's buffers whose loads see more than 0.45 ns at the worst corner
# become clkbuf_16, against the top's 0.5 ns slew limit. Registers that the
# tree builder hangs on a branch net among its leaf buffers move to the
# nearest leaf of the same root within 80 um: in run 22, factor[4]_reg on
# such a net saw 431 ps at tt.
CTS_CLOCK_SLEW   := 0.45
CTS_CLOCK_DRIVER := sky130_fd_sc_hd__clkbuf_16
CTS_BRANCH_SINKS := 1
CTS_BRANCH_REACH := 80

# The clock plan brings each clock gate of clk whose registers are clocked
# more than 0.1 ns before the median of its free tree towards it,
# with up to six delay cells ahead of the gate's clock pin: in run 23 the
# far distribution banks' gated registers were 0.5 ns early, and set the
# boundary skew against the partitions' registers (0.656 ns). The levels
# are set on the placement estimate, then stepped on global routes. At
# 0.15 ns (runs 26 to 35) u_dist_0's cycle gate stayed 0.128 ns early on
# the global routes of run 35, and its registers set a boundary skew of
# 0.526 ns against u_channel_0 in flat timing.
CTS_GATE_LEVEL := 0.1
CTS_GATE_CELLS := 6

# A register more than 200 um from its leaf's buffer moves to a nearer
# leaf or a buffer of its own: in run 26 the leaf of u_dist_3/cfg_valid_reg,
# the worst clock pin of run 24, reached 430 um from its buffer. At 150 um,
# 46 registers took a buffer of their own, 42 of them period table
# registers at 150 to 195 um in their gates' trees (run 27).
CTS_LEAF_REACH := 200

# A level of the tree builder's tree whose nets reach more than 600 um in
# height gets a buffer more on each part: in run 26 two nets spread 13
# and 16 leaf buffers over 1.1 and 1.5 mm (0.65 ns of slew at ss).
CTS_SPLIT_SPAN := 600

# A part of a split level whose sinks' centre lies more than 500 um from
# the level's driver gets repeaters on the way, every part of the level
# the same count. In run 63 a level-3 net drove a split buffer 1,586 um
# away (0.830 ns at ss on its input); placed halfway in run 65, the buffer
# passed on about 800 um of that wire, and the leaf buffers behind it read
# 0.71 to 0.76 ns.
CTS_SPLIT_REACH := 500

# Useful skew by gate and by register, empty. Release 1.1 set the
# interpolation subtract's capture gate 0.25 ns late and clocked the SRAMs'
# read_n registers two delay cells late. With the delay mapping of
# synthesis the subtract's worst path kept +4.0 ns at placement (run 59),
# and the read controls no longer see the vec_valid pin (Sika-TG
# specification, section 13.3), so neither takes skew.
CTS_GATE_SKEW      :=
CTS_REG_SKEW       :=
CTS_REG_SKEW_CELLS := 0

# Ahead of the tree, nets of the SRAM pins that must go round an SRAM get
# buffers on the free route (flow/scripts/macro_routes.tcl), and slew and
# capacitance are repaired with a 20% margin and no wire longer than
# 250 um. On the run 18 top, extracted wires of up to 300 um kept 0.17 to
# 0.20 fF/um as estimated, and those of 400 um and more 0.34 to 0.46 fF/um,
# because the router took them round SRAMs or along the partitions' edges.
CTS_REBUFFER_CHAINS := 1
CTS_MACRO_ROUTES   := flow/scripts/macro_routes.tcl
MACRO_ROUTE_MASTER := sky130_sram_*
MACRO_ROUTE_BUFFER := sky130_fd_sc_hd__buf_8
MACRO_ROUTE_WEST   := 24
CTS_PRE_DRV_MARGIN := 20
CTS_MAX_WIRE       := 250

CTS_SETTINGS := PORT_BUFFER CTS_BUFFERS CTS_ROOT_BUFFER CTS_SETUP_MARGIN HOLD_MARGIN CTS_DETACH_PINS \
                CTS_DETACH_BUFFER CTS_DRV_MARGIN CTS_PLAN CTS_TRUNK_PINS CTS_TRUNK_BUFFER CTS_TRUNK_OFFSET CTS_TRUNK_SPAN \
                CTS_DELAY_CELL CTS_DELAY_MIN CTS_DELAY_MAX CTS_PORT_LATE REPAIR_DONT_USE CTS_FIXED_GATES CTS_GATE_MASTER CTS_GATE_REACH CTS_CLOCK_SLEW CTS_CLOCK_DRIVER CTS_BRANCH_SINKS CTS_BRANCH_REACH CTS_GATE_LEVEL CTS_GATE_CELLS CTS_LEAF_REACH CTS_SPLIT_SPAN CTS_SPLIT_REACH CTS_GATE_SKEW CTS_REG_SKEW CTS_REG_SKEW_CELLS CTS_REBUFFER_CHAINS CTS_MACRO_ROUTES MACRO_ROUTE_MASTER MACRO_ROUTE_BUFFER MACRO_ROUTE_WEST \
                CTS_PRE_DRV_MARGIN CTS_MAX_WIRE MACRO_HALO

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Less capacity held back than in the partition on met2 and met4, the
# upright layers that carry the column between the SRAMs and the
# partitions: with the partition's 0.45 and 0.15 there, the global routes
# of the run 19 tree went round the column's crowded stretches (setup
# -2.79 ns, 17 overflows); with 0.3 and 0.05, setup read -0.53 ns with no
# overflow. Slew and capacitance are repaired ahead of the clock tree, and again by the ECO
# stage on the extracted layout. After the tree, repair_design on the
# placement estimate sets off an incremental relevelization of the timing
# graph over 11,000 vertices deep with each repeater: in the route stage it
# had not passed its first 1000 nets after ten minutes, and in a session of
# its own it made no progress past 3000 nets for five minutes. On the
# extracted parasitics of the run 18 top it repaired 523 nets in 4 s.
# CTS_DRV_MARGIN and ROUTE_DRV_MARGIN are therefore left empty. Timing
# repair works on the placement estimate.
ROUTE_ADJUSTMENTS       := met1:0.6 met2:0.3 met3:0.2 met4:0.05 met5:0.05
ROUTE_SETUP_MARGIN      := 0.3
ROUTE_DRV_MARGIN        :=
ROUTE_REPAIR_PARASITICS := placement
ANTENNA_DIODE           := sky130_fd_sc_hd__diode_2
FILL_CELLS              := sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

ROUTE_SETTINGS := ROUTE_ADJUSTMENTS ROUTE_SETUP_MARGIN ROUTE_DRV_MARGIN ROUTE_REPAIR_PARASITICS HOLD_MARGIN \
                  ANTENNA_DIODE FILL_CELLS TOP_LAYER

# ----------------------------------------------------------------------------
# Repair on the routed layout
# ----------------------------------------------------------------------------
# Margins over sign-off's figures on the extracted layout, and the most
# rounds of repair and incremental routing. A second round in the same
# session stopped at the top, on global routes left stale by the first
# (RSZ-0074), so the stage runs in passes, each a session of its own: in
# run 22 one round left 122 slew and load misses, most on wires of buffers
# that the round itself had added.
# In run 24 the second pass's own repeaters were the worst misses, so the
# stage runs a third pass, which routes nothing when the second leaves the
# layout clean. The weakest buffers stay out of the repairs: on a long
# stretch they set the slew that the next pass has to repair again (run
# 26: a clkbuf_2 on 500 um, 1.08 ns at ss). A bound of 250 um on the
# stretch that a repeater drives (run 29) strung repeaters into the SRAM
# read paths, and setup fell from -0.240 to -0.741 ns over the passes.
# Slew and load are repaired on the extracted misses alone, at Liberty's
# and the SDC's limits, wherever ECO_DRV_MARGIN is set; its value is no
# longer a margin, since repair_design on the estimate is left out.
ECO_SETUP_MARGIN := 0.25
ECO_HOLD_MARGIN  := 0.05
ECO_DRV_MARGIN   := 10
ECO_ROUNDS       := 1
# In run 59 the routed top had 197 slew and load misses, most on the scan
# enable's repeaters, each driving 25 loads over about 1.5 mm, which no
# buffer on the whole net repairs. A net whose driver is already the
# strongest now splits off its farther loads onto a repeater of their own
# (flow/scripts/eco.tcl), and five passes took run 59's misses from 66 to
# 8 in two passes.
ECO_PASSES       := 5
ECO_DONT_USE     := sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2

# A net that still misses slew or load on the extracted layout and whose
# driver is no buffer gets this one beside its driver's pin.
ECO_DRV_BUFFER   := sky130_fd_sc_hd__buf_8

# The second and third passes time on the extracted parasitics alone and
# repair setup by sizing: on the estimate the third lost setup and was
# discarded in runs 31 and 33, and in run 42 the second took setup from
# -0.008 to -0.208 ns to repair two load pins.
ECO_EXTRACTED_PASSES := 2 3

# A split of a net whose far pins lie more than 700 um of route from its
# driver takes its repeater halfway along that route, round the SRAMs.
ECO_SPLIT_REACH := 700

# The stage reads its misses at the typical corner too. The SRAMs have one
# typical view at every corner, so their outputs' load limit is the same at
# each, and the typical extraction can give the longer wire: in run 118,
# u_ram_a_even.u_sram/dout1[1] drove 27.65 fF at tt against its 27.56 fF,
# where ss read 27.33 fF, and no pass saw it.
ECO_CORNERS := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80

ECO_SETTINGS := ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_DRV_MARGIN ECO_DRV_BUFFER ECO_ROUNDS ECO_PASSES ECO_DONT_USE \
                ECO_EXTRACTED_PASSES ECO_SPLIT_REACH ECO_CORNERS
