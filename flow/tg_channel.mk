# ----------------------------------------------------------------------------
# tg_channel.mk  Flow settings of the channel partition
# ----------------------------------------------------------------------------
DESIGN_JSON := designs/tg_channel.json
SDC_FUNC    := flow/tg_channel.func.sdc
SDC_SHIFT   := flow/tg_channel.shift.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Yosys's own mapping script, which recovers area under a delay target. The
# target is the register-to-register budget at ss (12.0 ns less the 5% late
# derate, 0.36 ns uncertainty, 0.9 ns of clock-to-output and setup, and
# 1.0 ns for wires), 9.1 ns, divided by the 1.2 by which ABC's own delays
# read short of OpenSTA's on this netlist.
SYNTH_ARGS   :=
ABC_SCRIPT   :=
ABC_DELAY_PS := 7500
ADDER_TREE   := sklansky

SYNTH_SETTINGS := SYNTH_ARGS ABC_SCRIPT ABC_DELAY_PS ADDER_TREE

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core is frozen at 50% of the routed cell area of the first full pass
# (258,728 um2 without taps and fill), 770.04 x 674.56 um.
CORE_COLUMNS := 1674
CORE_ROWS    := 248
CORE_MARGIN  := 5.0
PIN_LAYER    := met3
TAP_DISTANCE := 14

FLOORPLAN_SETTINGS := CORE_COLUMNS CORE_ROWS CORE_MARGIN PIN_LAYER TAP_DISTANCE

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The drop grows with the square of the strap pitch. At 55.2 um (60 met4
# tracks) the placed partition reads 0.12% on each net (64 mW at ss with 20%
# input activity, fed along its straps), so the 1.0% share would allow about
# 150 um. The rest is left to the top, which joins these straps only where
# its met5 straps cross them.
STRAP_WIDTH  := 1.6
STRAP_PITCH  := 55.2

PDN_SETTINGS := STRAP_WIDTH STRAP_PITCH

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Scan chains as clock:port indices. The reset register may not end one.
# Setup is repaired with 0.3 ns in hand for the skew that the clock tree and
# its gated branches will bring. IR_ACTIVITY is the input activity of the
# drop estimate after placement.
PLACE_DENSITY := 0.60
SCAN_CHAINS   := clk:0,1,2,3
SCAN_NOT_LAST := *.stage?0?_reg
SCAN_ORDER    := lanes
SETUP_MARGIN  := 0.3
TOP_LAYER     := met4
IR_ACTIVITY   := 0.2

# Spare groups for metal-only changes stand on a grid over the core. A
# 150 um pitch puts 30 groups on the core, 2.1% of the synthesized cells,
# and every register within 93 um of a group's centre. The buf_8 and inv_4
# of each group carry a spare net 400 um within the slew limit at ss, to
# the next group and on to its farthest register, and its diodes serve the
# antenna repair of a change.
SPARE_PREFIX  := spare_
SPARE_PITCH   := 150
SPARE_REACH   := 150
SPARE_CLOCKS  := clk
SPARE_GATES   := sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nor2_1 sky130_fd_sc_hd__and2_1 sky130_fd_sc_hd__or2_1 \
                 sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__mux2_1 sky130_fd_sc_hd__a21o_1 \
                 sky130_fd_sc_hd__buf_2
SPARE_DRIVERS := sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__inv_4
SPARE_FLOPS   := sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__dfrtp_1
SPARE_TIE     := sky130_fd_sc_hd__conb_1
SPARE_DIODE   := sky130_fd_sc_hd__diode_2
SPARE_DIODES  := 4

PLACE_SETTINGS := PLACE_DENSITY SCAN_CHAINS SCAN_NOT_LAST SCAN_ORDER SETUP_MARGIN TOP_LAYER IR_ACTIVITY \
                  SPARE_PREFIX SPARE_PITCH SPARE_REACH SPARE_CLOCKS SPARE_GATES SPARE_DRIVERS SPARE_FLOPS SPARE_TIE \
                  SPARE_DIODE SPARE_DIODES

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own ahead of the tree. Hold is
# repaired here and again after global routing with 0.1 ns in hand at the
# fast corner, for the change from estimated to extracted wires.
PORT_BUFFER      := sky130_fd_sc_hd__buf_2
CTS_BUFFERS      := sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
CTS_ROOT_BUFFER  := sky130_fd_sc_hd__clkbuf_16
CTS_SETUP_MARGIN := 0.1
HOLD_MARGIN      := 0.1

# Leaf buffers drive one cluster of registers each. The tree builder
# otherwise takes the largest buffer of the list there, and in release 1.3
# the 125 leaf clkbuf_16 of the free tree drew 3.1 mW of the partition's
# 11.89 mW on the workload.
CTS_SINK_BUFFER  := sky130_fd_sc_hd__clkbuf_8

# Registers that the tree builder hangs on a branch net among the leaf
# buffers move to the nearest leaf of the same root within 80 um. With
# clkbuf_8 leaves, 44 registers on three such nets read 165 ps of clock
# slew at tt against 150 (run 102).
CTS_BRANCH_SINKS := 1
CTS_BRANCH_REACH := 80

# Clock nets whose registers see more than 0.20 ns at ss on the placement
# estimate give their farther half a leaf buffer of its own. The three
# nets of run 103 that read 169 ps at tt read about 0.27 ns at ss.
CTS_SPLIT_SLEW   := 0.20

CTS_SETTINGS := PORT_BUFFER CTS_BUFFERS CTS_ROOT_BUFFER CTS_SETUP_MARGIN HOLD_MARGIN CTS_SINK_BUFFER \
                CTS_BRANCH_SINKS CTS_BRANCH_REACH CTS_SPLIT_SLEW

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Share of each layer's tracks that global routing leaves to the detailed
# router for pin access, as layer:adjustment. Setup is repaired again on
# the global routes, whose wires load the drivers well beyond the
# placement estimate (1.6 ns of setup at ss before this repair). Slew and
# capacitance are repaired there with 50% in hand, for the extracted wires
# and the antenna diodes that come later. With 20%, a 270 um net that took
# four diodes after detailed routing read 1.55 ns of slew against 1.5.
ROUTE_ADJUSTMENTS  := met1:0.6 met2:0.45 met3:0.2 met4:0.15
ROUTE_SETUP_MARGIN := 0.05
ROUTE_DRV_MARGIN   := 50
ANTENNA_DIODE      := sky130_fd_sc_hd__diode_2
FILL_CELLS         := sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

ROUTE_SETTINGS := ROUTE_ADJUSTMENTS ROUTE_SETUP_MARGIN ROUTE_DRV_MARGIN HOLD_MARGIN ANTENNA_DIODE FILL_CELLS TOP_LAYER

# ----------------------------------------------------------------------------
# Repair on the routed layout
# ----------------------------------------------------------------------------
# Margins over sign-off's figures on the extracted layout, and the most
# rounds of repair and incremental routing. A second round in the same
# session stopped at the top, on global routes left stale by the first
# (RSZ-0074).
ECO_SETUP_MARGIN := 0.05
ECO_HOLD_MARGIN  := 0.05
ECO_DRV_MARGIN   := 10
ECO_ROUNDS       := 1

# A net that still misses slew or load on the extracted layout and whose
# driver is no buffer gets this one beside its driver's pin.
ECO_DRV_BUFFER   := sky130_fd_sc_hd__buf_8

ECO_SETTINGS := ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_DRV_MARGIN ECO_DRV_BUFFER ECO_ROUNDS

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# Transition at the clock pin while the views are written. The top's trunk
# ends in a clkbuf_16 beside each partition's clock pin, which gave 0.216,
# 0.132 and 0.094 ns there at ss, tt and ff (flat run 38). With an ideal
# edge the view put the partition's registers 0.10 ns early at ss (mean
# insertion 2.158 against 2.256 ns), and the top levelled its own to that.
VIEW_CLOCK_TRANSITION := ss_100C_1v60=0.22 tt_025C_1v80=0.13 ff_n40C_1v95=0.09

# How far the top's extracted trunk may leave that transition at the
# partition's clock pins (make view-clock). The bound is 10 ps of the
# partition's mean insertion delay, which grows by 0.449, 0.346 and
# 0.270 ps a ps of transition at ss, tt and ff on the steeper side of the
# set value (run 40's final layout, tests/clock/view_clock_run.py --slopes
# at the set value and 0.05 ns either side). 10 ps over each slope, in
# whole ps, gives the values below.
VIEW_CLOCK_TOLERANCE := ss_100C_1v60=0.022 tt_025C_1v80=0.028 ff_n40C_1v95=0.037
