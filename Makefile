# ----------------------------------------------------------------------------
# Makefile  Implementation flow of Sika-TG by level and stage
# ----------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

THREADS ?= 4
LEVELS  := tg_channel sika_tg
STAGES  := synth floorplan pdn place cts route eco final abstract

export THREADS
export PDK_ROOT ?= /opt/pdk

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:

ifndef LEVEL

# ----------------------------------------------------------------------------
# Targets LEVEL.STAGE
# ----------------------------------------------------------------------------
TARGETS := $(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(level).$(stage)))

.PHONY: all clean $(TARGETS) $(addprefix clean-,$(LEVELS))

all: tg_channel.abstract

$(TARGETS):
	@$(MAKE) --no-print-directory LEVEL=$(basename $@) $(subst .,,$(suffix $@))

$(addprefix clean-,$(LEVELS)):
	rm -rf build/$(subst clean-,,$@)

clean: $(addprefix clean-,$(LEVELS))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: check
check:
	flow/scripts/check.sh

# ----------------------------------------------------------------------------
# Checks beside sign-off
# ----------------------------------------------------------------------------
.PHONY: fourstate mutant-proofs scan-tg_channel scan-sika_tg flat-timing view-clock ir-sum signoff \
        antenna-gds-tg_channel antenna-gds-sika_tg

# A change's RTL with FOURSTATE_DESIGN=eco/NAME.json, a final netlist of
# the top with FOURSTATE_NETLIST=build/NAME/7_final.v
fourstate:
	tests/fourstate/fourstate_run.py $(if $(FOURSTATE_DESIGN),--design $(FOURSTATE_DESIGN)) \
	    $(if $(FOURSTATE_NETLIST),--netlist $(FOURSTATE_NETLIST))

mutant-proofs:
	tb/formal/mutant_proofs.py

# Scan shift on the placed databases, or on the final netlists with
# SCAN_SOURCE=7_final. The top takes the partition's final netlist.
SCAN_SOURCE ?= 4_place
scan_input   = $(if $(filter 7_final,$(SCAN_SOURCE)),--netlist build/$(1)/7_final.v,--odb build/$(1)/$(SCAN_SOURCE).odb)

scan-tg_channel:
	tests/scan/scan_run.py tg_channel 4 $(call scan_input,tg_channel)

scan-sika_tg:
	tests/scan/scan_run.py sika_tg 20 $(call scan_input,sika_tg) --block build/tg_channel/7_final.v

# A change's top with FLAT_TOP=build/NAME and
# FLAT_ADDED_SDC='eco/NAME.{mode}.sdc'
flat-timing:
	tests/flat/flat_run.py $(if $(FLAT_TOP),--top $(FLAT_TOP)) $(foreach file,$(FLAT_ADDED_SDC),--sdc '$(file)')

# The top's extracted trunk against the clock transition of the partition
# views. A VIEW_CLOCK_TRANSITION given here stands in for the partition's.
view-clock:
	tests/clock/view_clock_run.py $(if $(filter command line,$(origin VIEW_CLOCK_TRANSITION)),--transition '$(VIEW_CLOCK_TRANSITION)')

ir-sum:
	flow/scripts/ir_sum.py build/signoff/tg_channel/report.json build/signoff/sika_tg/report.json

# Partial antenna ratios of a level's final GDS, flat with the cells' and
# macros' own gates and wires, layer by layer against the technology LEF.
# ANTENNA_GDS names another layout, such as a case from tests/cases.
ANTENNA_TECH_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
ANTENNA_OUT      ?= build/own/antenna_gds

antenna-gds-tg_channel antenna-gds-sika_tg: antenna-gds-%:
	@mkdir -p $(ANTENNA_OUT)
	klayout -b -r flow/scripts/antenna_gds.drc -rd input=$(or $(ANTENNA_GDS),build/$*/7_final.gds) \
	    -rd topcell=$* -rd tlef=$(ANTENNA_TECH_LEF) -rd threads=$(THREADS) \
	    -rd report=$(ANTENNA_OUT)/$*.txt

# Both levels to GDS, a full sign-off run of each and every check above
signoff:
	flow/scripts/signoff.sh

include flow/handoff.mk
include flow/eco.mk
include flow/power.mk
else

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
KIT       := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_KIT  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TECH_LEF  := $(KIT)/techlef/sky130_fd_sc_hd__nom.tlef
KIT_LEF   := $(KIT)/lef/sky130_fd_sc_hd.lef
CELL_LEF  := build/kit/sky130_fd_sc_hd.lef
LIB_SLOW  := $(KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST  := $(KIT)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
LIB_TYP   := $(KIT)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
TRACKS    := $(PDK_ROOT)/sky130A/libs.tech/openlane/sky130_fd_sc_hd/tracks.info
CELL_GDS  := $(KIT)/gds/sky130_fd_sc_hd.gds
RCX_SLOW  := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RCX_FAST  := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
RCX_TYP   := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

# Cells the kit excludes for layout rules, then those that break this flow:
# probes, multi-supply cells, enable flops (whose scan twin is slow), flops
# with both set and reset, tristates and latches.
DONT_USE  := $(shell cat $(PDK_ROOT)/sky130A/libs.tech/openlane/sky130_fd_sc_hd/drc_exclude.cells) \
             sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe* \
             sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1 sky130_fd_sc_hd__sedf* \
             sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__sdfbb* \
             sky130_fd_sc_hd__einv* sky130_fd_sc_hd__ebufn* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlx*

# Clock, delay and tie cells stay out of synthesized logic
SYNTH_DONT_USE := sky130_fd_sc_hd__clk* sky130_fd_sc_hd__dly* sky130_fd_sc_hd__dlclkp* \
                  sky130_fd_sc_hd__sdlclkp* sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__sdf* \
                  sky130_fd_sc_hd__buf_16

TIE_HI      := sky130_fd_sc_hd__conb_1 HI
TIE_LO      := sky130_fd_sc_hd__conb_1 LO
PASS_BUFFER := sky130_fd_sc_hd__buf_2 A X
ABC_DRIVER  := sky130_fd_sc_hd__buf_1
ABC_LOAD    := 0.005

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------
BLOCKS             :=
SYNTH_MACRO_MODELS :=
SYNTH_MACRO_LIBS   :=
MACRO_LEFS         :=
MACRO_LIBS_SLOW    :=
MACRO_LIBS_FAST    :=
MACRO_LIBS_TYP     :=
MACRO_GDS          :=

# Transition at the clock pins while a level's timing views are written,
# as CORNER=ns pairs; empty for an ideal edge
VIEW_CLOCK_TRANSITION :=

include flow/$(LEVEL).mk

BUILD   := build/$(LEVEL)
LOGS    := $(BUILD)/logs
REPORTS := $(BUILD)/reports
VIEWS   := $(BUILD)/views
STAMPS  := $(BUILD)/stamps

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

export LEVEL BUILD LOGS REPORTS VIEWS
export TECH_LEF CELL_LEF LIB_SLOW LIB_FAST LIB_TYP TRACKS DONT_USE SYNTH_DONT_USE CELL_GDS RCX_SLOW RCX_FAST RCX_TYP
export TIE_HI TIE_LO PASS_BUFFER ABC_DRIVER ABC_LOAD VIEW_CLOCK_TRANSITION
export RTL_FILES BLOCKS SYNTH_MACRO_MODELS SYNTH_MACRO_LIBS MACRO_LEFS MACRO_LIBS_SLOW MACRO_LIBS_FAST MACRO_LIBS_TYP MACRO_GDS SDC_FUNC SDC_SHIFT
export $(SYNTH_SETTINGS) $(FLOORPLAN_SETTINGS) $(PDN_SETTINGS) $(PLACE_SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS) \
       $(ECO_SETTINGS)

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
COMMON   := flow/scripts/common.tcl
settings  = $(foreach name,$(1),'$(name)=$($(name))')

# Run a tool into a log, and show the log's end when it fails. The stack
# limit is large and finite because threads take it as their own stack
# size, and under an unlimited limit they get only 2 MB, on which the
# timer's levelization overflowed inside repair_design at the top.
STACK_KB := 1048576

define run
@mkdir -p $(LOGS) $(REPORTS)
@echo "$(LEVEL): $(2)"
@start=$$(date +%s); ulimit -s $(STACK_KB); $(1) > $(LOGS)/$(2).log 2>&1 || { tail -n 40 $(LOGS)/$(2).log; echo "$(LEVEL): $(2) failed, see $(LOGS)/$(2).log"; exit 1; }; \
  echo "$(LEVEL): $(2) done in $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/$(2).log
endef

.PHONY: synth floorplan pdn place cts route eco final abstract blocks session

# An OpenROAD session on a script of one's own, with the level's settings
session:
	ulimit -s $(STACK_KB); $(OPENROAD) $(SCRIPT)

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
place:     $(BUILD)/4_place.odb $(REPORTS)/place.png
cts:       $(BUILD)/5_cts.odb
route:     $(BUILD)/6_route.odb
eco:       $(BUILD)/6_eco.odb
final:     $(BUILD)/7_final.odb $(BUILD)/7_final.gds $(REPORTS)/final.png
abstract:  $(VIEWS)/$(LEVEL).lef

# ----------------------------------------------------------------------------
# Inputs made elsewhere
# ----------------------------------------------------------------------------
# Hardened partitions are built to their views first, without this level's
# settings in their environment
LEVEL_SETTINGS := $(SYNTH_SETTINGS) $(FLOORPLAN_SETTINGS) $(PDN_SETTINGS) $(PLACE_SETTINGS) \
                  $(CTS_SETTINGS) $(ROUTE_SETTINGS) $(ECO_SETTINGS) VIEW_CLOCK_TRANSITION

blocks:
	@for block in $(BLOCKS); do \
	    env $(addprefix -u ,$(sort $(LEVEL_SETTINGS))) $(MAKE) --no-print-directory LEVEL=$$block abstract; \
	done

# A run-time copy of the SRAM timing view without its 0.04 ns pin transition
# limit, which repair_design can't meet at the slow corner. The SDC sets a
# max transition on those pins instead.
build/kit/%.lib: $(SRAM_KIT)/lib/%.lib
	@mkdir -p $(@D)
	sed -E '/max_transition *: *0\.04 *;/d' $< > $@

# A run-time copy of the SRAM's LEF with gate area on its inputs, which the
# kit's LEF lacks, so that antenna repair sees the nets into it
ANTENNA_GATE_AREA := 0.06

build/kit/%.lef: $(SRAM_KIT)/lef/%.lef flow/scripts/lef_antenna.py
	@mkdir -p $(@D)
	flow/scripts/lef_antenna.py $(ANTENNA_GATE_AREA) $< $@

# A run-time copy of the cell LEF whose antenna diode has its diffusion area
# alone: the kit's gives it a gate area too, which its layout lacks
$(CELL_LEF): $(KIT_LEF) flow/scripts/lef_diodes.py
	@mkdir -p $(@D)
	flow/scripts/lef_diodes.py $< $@

# ----------------------------------------------------------------------------
# 1 Synthesis
# ----------------------------------------------------------------------------
$(STAMPS)/synth.sha: FORCE
	@flow/scripts/stamp.sh $@ $(DESIGN_JSON) $(RTL_FILES) flow/scripts/synth.tcl $(LIB_SLOW) \
	    $(SYNTH_MACRO_MODELS) $(SYNTH_MACRO_LIBS) -- \
	    $(call settings,BLOCKS DONT_USE SYNTH_DONT_USE TIE_HI TIE_LO PASS_BUFFER ABC_DRIVER ABC_LOAD $(SYNTH_SETTINGS))

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	$(call run,yosys -c flow/scripts/synth.tcl,1_synth)
	@grep -E "Chip area|cells$$" $(REPORTS)/synth_stat.txt | tail -n 2

# ----------------------------------------------------------------------------
# 2 Floorplan
# ----------------------------------------------------------------------------
FLOORPLAN_INPUTS = $(BUILD)/1_synth.v $(COMMON) flow/scripts/floorplan_$(LEVEL).tcl \
                   flow/scripts/scan.tcl $(CELL_LEF) $(MACRO_LEFS) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST)

$(STAMPS)/floorplan.sha: FORCE $(BUILD)/1_synth.v $(CELL_LEF) $(filter build/kit/%,$(MACRO_LIBS_SLOW) $(MACRO_LEFS)) | blocks
	@flow/scripts/stamp.sh $@ $(FLOORPLAN_INPUTS) -- $(call settings,DONT_USE $(FLOORPLAN_SETTINGS))

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run,$(OPENROAD) flow/scripts/floorplan_$(LEVEL).tcl,2_floorplan)

# ----------------------------------------------------------------------------
# 3 Power grid
# ----------------------------------------------------------------------------
$(STAMPS)/pdn.sha: FORCE $(BUILD)/2_floorplan.odb
	@flow/scripts/stamp.sh $@ $(BUILD)/2_floorplan.odb $(COMMON) flow/scripts/pdn_$(LEVEL).tcl \
	    -- $(call settings,$(PDN_SETTINGS))

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sha
	$(call run,$(OPENROAD) flow/scripts/pdn_$(LEVEL).tcl,3_pdn)

# The stages from placement on time the design with the macros' timing
# views, which a floorplan that is unchanged in layout does not show: a
# partition's views from its placed layout and from its routed one give the
# same outline and pins, and very different clock insertion delays.
MACRO_TIMING := $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST) $(MACRO_LIBS_TYP)

# ----------------------------------------------------------------------------
# 4 Placement
# ----------------------------------------------------------------------------
$(STAMPS)/place.sha: FORCE $(BUILD)/3_pdn.odb
	@flow/scripts/stamp.sh $@ $(BUILD)/3_pdn.odb $(COMMON) flow/scripts/place.tcl flow/scripts/scan.tcl flow/scripts/spares.tcl $(MACRO_TIMING) \
	    $(SDC_FUNC) -- $(call settings,DONT_USE $(PLACE_SETTINGS))

$(BUILD)/4_place.odb: $(STAMPS)/place.sha
	$(call run,$(OPENROAD) flow/scripts/place.tcl,4_place)

$(REPORTS)/place.png: $(BUILD)/4_place.odb flow/scripts/image.tcl
	$(call run,IMAGE_STAGE=4_place IMAGE_NAME=place.png QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/scripts/image.tcl,4_place_image)

# ----------------------------------------------------------------------------
# 5 Clock tree
# ----------------------------------------------------------------------------
# A clock plan also reads the partitions' mean insertion delays, written
# beside their timing views
BLOCK_INSERTIONS := $(patsubst %.lib,%.insertion,$(filter %/views/%.lib,$(MACRO_TIMING)))

$(STAMPS)/cts.sha: FORCE $(BUILD)/4_place.odb
	@flow/scripts/stamp.sh $@ $(BUILD)/4_place.odb $(COMMON) flow/scripts/cts.tcl $(MACRO_TIMING) $(CTS_PLAN) $(CTS_MACRO_ROUTES) $(if $(CTS_PLAN),flow/scripts/clock_views.tcl flow/scripts/clock_levels.tcl $(BLOCK_INSERTIONS)) $(SDC_FUNC) \
	    -- $(call settings,DONT_USE TOP_LAYER $(CTS_SETTINGS) $(if $(CTS_PLAN),ROUTE_ADJUSTMENTS))

$(BUILD)/5_cts.odb: $(STAMPS)/cts.sha
	$(call run,$(OPENROAD) flow/scripts/cts.tcl,5_cts)

# ----------------------------------------------------------------------------
# 6 Routing
# ----------------------------------------------------------------------------
$(STAMPS)/route.sha: FORCE $(BUILD)/5_cts.odb
	@flow/scripts/stamp.sh $@ $(BUILD)/5_cts.odb $(COMMON) flow/scripts/route.tcl $(MACRO_TIMING) $(SDC_FUNC) $(SDC_SHIFT) \
	    -- $(call settings,DONT_USE $(ROUTE_SETTINGS))

$(BUILD)/6_route.odb: $(STAMPS)/route.sha
	$(call run,$(OPENROAD) flow/scripts/route.tcl,6_route)

# ----------------------------------------------------------------------------
# 6e Repair on the routed layout
# ----------------------------------------------------------------------------
# Extracts the routed layout, and repairs what still misses in rounds of
# incremental routing. A clean layout passes through unchanged.
$(STAMPS)/eco.sha: FORCE $(BUILD)/6_route.odb
	@flow/scripts/stamp.sh $@ $(BUILD)/6_route.odb $(COMMON) flow/scripts/eco.tcl flow/scripts/antenna_report.tcl flow/scripts/extract.tcl $(MACRO_TIMING) \
	    $(SDC_FUNC) $(SDC_SHIFT) \
	    $(RCX_SLOW) $(RCX_FAST) $(RCX_TYP) -- $(call settings,DONT_USE TOP_LAYER ANTENNA_DIODE FILL_CELLS $(ECO_SETTINGS))

$(BUILD)/6_eco.odb: $(STAMPS)/eco.sha
	$(call run,$(OPENROAD) flow/scripts/eco.tcl,6_eco)
	@cat $(REPORTS)/eco.txt
	$(foreach pass,$(if $(ECO_PASSES),$(wordlist 2,$(ECO_PASSES),1 2 3 4 5 6)),$(call eco_pass,$(pass)))

# Each later pass is a session of its own on the previous pass's database
define eco_pass
$(call run,ECO_PASS=$(1) $(OPENROAD) flow/scripts/eco.tcl,6_eco_pass$(1))
	@cat $(REPORTS)/eco_pass$(1).txt
	
endef

# ----------------------------------------------------------------------------
# 7 Final layout, netlist, parasitics and stream
# ----------------------------------------------------------------------------
$(STAMPS)/final.sha: FORCE $(BUILD)/6_eco.odb
	@flow/scripts/stamp.sh $@ $(BUILD)/6_eco.odb $(COMMON) flow/scripts/final.tcl $(MACRO_TIMING) $(SDC_FUNC) \
	    $(RCX_SLOW) $(RCX_FAST) $(RCX_TYP) -- $(call settings,FILL_CELLS)

$(BUILD)/7_final.odb: $(STAMPS)/final.sha
	$(call run,$(OPENROAD) flow/scripts/final.tcl,7_final)

$(STAMPS)/gds.sha: FORCE $(BUILD)/7_final.odb
	@flow/scripts/stamp.sh $@ $(BUILD)/7_final.def flow/scripts/stream.py $(TECH_LEF) $(CELL_LEF) $(CELL_GDS) \
	    $(MACRO_LEFS) $(MACRO_GDS)

$(BUILD)/7_final.gds: $(STAMPS)/gds.sha
	$(call run,klayout -b -r flow/scripts/stream.py,7_stream)

$(REPORTS)/final.png: $(BUILD)/7_final.odb flow/scripts/image.tcl
	$(call run,IMAGE_STAGE=7_final IMAGE_NAME=final.png QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/scripts/image.tcl,7_final_image)

# ----------------------------------------------------------------------------
# Views of a hardened level for the level above
# ----------------------------------------------------------------------------
# From the routed layout and its extracted parasitics once it exists, else
# from the placed layout with estimated wires. Set here and never taken from
# the environment, where the level above exports its own.
ABSTRACT_SOURCE := $(if $(wildcard $(BUILD)/7_final.odb),7_final,4_place)
ABSTRACT_SPEFS  := $(foreach corner,ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80,$(BUILD)/7_final_$(corner).spef)
ABSTRACT_INPUTS := $(BUILD)/$(ABSTRACT_SOURCE).odb $(if $(filter 7_final,$(ABSTRACT_SOURCE)),$(ABSTRACT_SPEFS))
export ABSTRACT_SOURCE

$(STAMPS)/abstract.sha: FORCE $(BUILD)/$(ABSTRACT_SOURCE).odb
	@flow/scripts/stamp.sh $@ $(ABSTRACT_INPUTS) $(COMMON) flow/scripts/abstract.tcl $(SDC_FUNC) \
	    flow/scripts/lef_antenna.py -- $(call settings,ANTENNA_GATE_AREA VIEW_CLOCK_TRANSITION)

$(VIEWS)/$(LEVEL).lef: $(STAMPS)/abstract.sha
	@mkdir -p $(VIEWS)
	$(call run,CORNERS=ss_100C_1v60 $(OPENROAD) flow/scripts/abstract.tcl,abstract_ss)
	$(call run,CORNERS=ff_n40C_1v95 $(OPENROAD) flow/scripts/abstract.tcl,abstract_ff)
	$(call run,CORNERS=tt_025C_1v80 $(OPENROAD) flow/scripts/abstract.tcl,abstract_tt)
	flow/scripts/lef_antenna.py $(ANTENNA_GATE_AREA) $(VIEWS)/$(LEVEL).abstract.lef $@

endif
