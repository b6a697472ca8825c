# ----------------------------------------------------------------------------
# handoff.mk  Hand-off views, reports and the top's pin orders
# ----------------------------------------------------------------------------
HANDOFF         := build/handoff
HANDOFF_TOP     := sika_tg
HANDOFF_BLOCK   := tg_channel
HANDOFF_LEVELS  := $(HANDOFF_BLOCK) $(HANDOFF_TOP)
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES   := func shift
HANDOFF_KIT     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# ----------------------------------------------------------------------------
# Builds and constraints by level
# ----------------------------------------------------------------------------
HANDOFF_BUILD_$(HANDOFF_BLOCK) := build/$(HANDOFF_BLOCK)
HANDOFF_BUILD_$(HANDOFF_TOP)   := build/$(HANDOFF_TOP)

handoff_sdc = flow/$(1).$(2).sdc

.PHONY: handoff pin-orders

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# An OpenROAD session on a level's final database, with the level's own
# settings, build and SDC files, into a log: level, script, corner, log
# name, mode
define handoff_session
@mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs
@echo "handoff: $(1) $(4)"
@start=$$(date +%s); \
  CORNERS=$(3) HANDOFF_MODE=$(5) HANDOFF_DIR=$(HANDOFF)/$(1) $(MAKE) --no-print-directory LEVEL=$(1) session \
      BUILD=$(HANDOFF_BUILD_$(1)) SDC_FUNC='$(call handoff_sdc,$(1),func)' SDC_SHIFT='$(call handoff_sdc,$(1),shift)' \
      SCRIPT=flow/scripts/$(2) > $(HANDOFF)/logs/$(1)_$(4).log 2>&1 || \
  { tail -n 20 $(HANDOFF)/logs/$(1)_$(4).log; echo "handoff: $(1) $(4) failed, see $(HANDOFF)/logs/$(1)_$(4).log"; exit 1; }; \
  echo "handoff: $(1) $(4) done in $$(( $$(date +%s) - start )) s"
endef

# The top's timing views are written over the partition's views and the
# SRAM's run-time copy
HANDOFF_LIB_INPUTS_$(HANDOFF_BLOCK) :=
HANDOFF_LIB_INPUTS_$(HANDOFF_TOP)   := build/$(HANDOFF_BLOCK)/views/$(HANDOFF_BLOCK)_%.lib $(wildcard build/kit/*.lib)

# The hand-off timing check reads the kit's cells and the views that the
# level instantiates: for the top, the partition's hand-off view and the
# SRAM's run-time copy
HANDOFF_CHECK_LIBS_$(HANDOFF_BLOCK) :=
HANDOFF_CHECK_LIBS_$(HANDOFF_TOP)   := $(HANDOFF)/$(HANDOFF_BLOCK)/$(HANDOFF_BLOCK)_%.lib $(wildcard build/kit/*.lib)

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------
define handoff_level
$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_BUILD_$(1))/7_final.odb flow/scripts/common.tcl flow/scripts/handoff_lef.tcl
	$$(call handoff_session,$(1),handoff_lef.tcl,ss_100C_1v60,lef)

$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF_BUILD_$(1))/7_final.odb $(HANDOFF_BUILD_$(1))/7_final_%.spef \
        $(call handoff_sdc,$(1),func) flow/scripts/common.tcl flow/scripts/handoff_liberty.tcl $(HANDOFF_LIB_INPUTS_$(1))
	$$(call handoff_session,$(1),handoff_liberty.tcl,$$*,liberty_$$*)

# The views against the level's pins and outline, and the corners against
# each other
$(HANDOFF)/logs/$(1)_views.log: $(HANDOFF_BUILD_$(1))/7_final.def $(HANDOFF)/$(1)/$(1).lef \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) flow/scripts/handoff_views.py
	flow/scripts/handoff_views.py $$(filter-out %.py,$$^) | tee $$@

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_BUILD_$(1))/7_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF_BUILD_$(1))/7_final_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

HANDOFF_FILES += $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/logs/$(1)_views.log $(HANDOFF)/$(1)/$(1).v \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef)
endef

# ----------------------------------------------------------------------------
# Constraints of one level and mode
# ----------------------------------------------------------------------------
# Plain SDC at each corner, since the register nearest the mean clock
# arrival differs by corner, and the timing of the hand-off netlist, SPEF,
# views and SDC in a plain sta session against the final database's: level,
# mode. Both sides load one corner a session, because with several corners
# loaded the mean arrival mixes them.
define handoff_mode
$(HANDOFF)/$(1)/$(1)_%.$(2).sdc: $(HANDOFF_BUILD_$(1))/7_final.odb $(call handoff_sdc,$(1),$(2)) flow/scripts/common.tcl \
        flow/scripts/handoff_sdc.tcl $(HANDOFF_LIB_INPUTS_$(1))
	$$(call handoff_session,$(1),handoff_sdc.tcl,$$*,sdc_$(2)_$$*,$(2))

$(HANDOFF_BUILD_$(1))/reports/final_ports_$(2)_%.txt: $(HANDOFF_BUILD_$(1))/7_final.odb $(HANDOFF_BUILD_$(1))/7_final_%.spef \
        $(call handoff_sdc,$(1),$(2)) flow/scripts/common.tcl flow/scripts/handoff_timing.tcl $(HANDOFF_LIB_INPUTS_$(1))
	$$(call handoff_session,$(1),handoff_timing.tcl,$$*,ports_$(2)_$$*,$(2))

$(HANDOFF)/logs/$(1)_timing_$(2)_%.log: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_%.spef $(HANDOFF)/$(1)/$(1)_%.$(2).sdc \
        $(HANDOFF_BUILD_$(1))/reports/final_ports_$(2)_%.txt flow/scripts/handoff_timing.tcl $(HANDOFF_CHECK_LIBS_$(1))
	@LEVEL=$(1) CORNERS=$$* HANDOFF_MODE=$(2) HANDOFF_NETLIST=$$(word 1,$$^) HANDOFF_SPEF=$$(word 2,$$^) \
	    HANDOFF_SDC=$$(word 3,$$^) HANDOFF_FLOW_REPORT=$$(word 4,$$^) HANDOFF_RESULT=$$@ \
	    HANDOFF_LIBS="$(HANDOFF_KIT)/sky130_fd_sc_hd__$$*.lib $$(filter %.lib,$$^)" \
	    timeout 1800 sta -no_init -no_splash -threads $(THREADS) -exit flow/scripts/handoff_timing.tcl > $$(basename $$@).sta.log 2>&1 || \
	    { tail -n 20 $$(basename $$@).sta.log; exit 1; }
	@tail -n 1 $$@

HANDOFF_FILES   += $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).$(2).sdc $(HANDOFF)/logs/$(1)_timing_$(2)_$(corner).log)
HANDOFF_REPORTS += $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD_$(1))/reports/final_ports_$(2)_$(corner).txt)
endef

HANDOFF_FILES   :=
HANDOFF_REPORTS :=
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(mode)))))

.SECONDARY: $(HANDOFF_REPORTS)

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
$(HANDOFF)/$(HANDOFF_BLOCK)/$(HANDOFF_BLOCK).gds: $(HANDOFF_BUILD_$(HANDOFF_BLOCK))/7_final.gds
	@mkdir -p $(@D)
	cp $< $@

# The top is handed off only when its GDS holds the partition's own layout
# under every partition instance
$(HANDOFF)/$(HANDOFF_TOP)/$(HANDOFF_TOP).gds: $(HANDOFF_BUILD_$(HANDOFF_TOP))/7_final.gds $(HANDOFF_BUILD_$(HANDOFF_TOP))/7_final.def \
        $(HANDOFF_BUILD_$(HANDOFF_BLOCK))/7_final.gds $(HANDOFF_BUILD_$(HANDOFF_BLOCK))/7_final.def flow/scripts/handoff_gds.py
	@mkdir -p $(@D) $(HANDOFF)/logs
	@echo "handoff: $(HANDOFF_TOP) gds check"
	@klayout -b -r flow/scripts/handoff_gds.py -rd top_gds=$(word 1,$^) -rd top_def=$(word 2,$^) \
	    -rd block_gds=$(word 3,$^) -rd block_def=$(word 4,$^) > $(HANDOFF)/logs/$(HANDOFF_TOP)_gds.log 2>&1 || \
	    { cat $(HANDOFF)/logs/$(HANDOFF_TOP)_gds.log; exit 1; }
	@tail -n 1 $(HANDOFF)/logs/$(HANDOFF_TOP)_gds.log
	cp $< $@

# ----------------------------------------------------------------------------
# Flat timing reports
# ----------------------------------------------------------------------------
# The reports of the flat timing run that make signoff made on this build.
# A run that is missing or failed, that timed another top or added SDC, or
# that predates either level's netlist or parasitics stops the hand-off. The
# run must have timed the shipped top's build, which its title names. The
# check runs on every hand-off, since the copies' dates tell nothing of the
# run they came from.
HANDOFF_FLAT            ?= build/own/signoff/flat
HANDOFF_FLAT_CORNERS    := ss_100C_1v60 ff_n40C_1v95
HANDOFF_FLAT_SESSIONS   := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_FLAT_CORNERS),$(mode)_$(corner)))
HANDOFF_FLAT_PARTITIONS := u_channel_0 u_channel_1 u_channel_2 u_channel_3
HANDOFF_FLAT_REPORTS    := handoff.txt summary.txt setup.txt hold.txt budgets.txt boundary.txt \
                           $(foreach side,in out,$(foreach check,setup hold,boundary_$(side)_$(check).txt)) \
                           $(foreach instance,$(HANDOFF_FLAT_PARTITIONS),boundary_$(instance).txt)
HANDOFF_FLAT_NAMES      := handoff.txt $(foreach session,$(HANDOFF_FLAT_SESSIONS),$(addprefix $(session)/,$(HANDOFF_FLAT_REPORTS)))
HANDOFF_FLAT_INPUTS     := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_BUILD_$(level))/7_final.v \
                               $(foreach corner,$(HANDOFF_FLAT_CORNERS),$(HANDOFF_BUILD_$(level))/7_final_$(corner).spef))

$(addprefix $(HANDOFF)/flat/,$(HANDOFF_FLAT_NAMES)) &: $(addprefix $(HANDOFF_FLAT)/,$(HANDOFF_FLAT_NAMES)) \
        $(HANDOFF_FLAT_INPUTS) flow/scripts/handoff_flat.py FORCE
	@echo "handoff: flat timing from $(HANDOFF_FLAT)"
	@flow/scripts/handoff_flat.py $(HANDOFF_FLAT) $(HANDOFF)/flat --top $(HANDOFF_BUILD_$(HANDOFF_TOP)) --build $(HANDOFF_FLAT_INPUTS) --files $(HANDOFF_FLAT_NAMES)

$(HANDOFF_FLAT)/%:
	@rm -rf $(HANDOFF)/flat
	@echo "handoff: no $@, which the flat timing run of make signoff writes"
	@exit 1

HANDOFF_FILES += $(addprefix $(HANDOFF)/flat/,$(HANDOFF_FLAT_NAMES))

# ----------------------------------------------------------------------------
# Partition budgets
# ----------------------------------------------------------------------------
# The budgets go out as a table of each partition port's delays by mode,
# read from the plain SDCs, which already give a timer the same delays at
# each corner. The table is what an integrator who changes the top checks
# each port against, as the flat timing reports do for the four placements.
HANDOFF_BUDGETS := $(HANDOFF)/$(HANDOFF_BLOCK)/$(HANDOFF_BLOCK)_budgets.txt

$(HANDOFF_BUDGETS): $(HANDOFF)/$(HANDOFF_BLOCK)/$(HANDOFF_BLOCK).lef flow/scripts/handoff_budgets.py \
        $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_BLOCK)/$(HANDOFF_BLOCK)_$(corner).$(mode).sdc))
	@flow/scripts/handoff_budgets.py $< $@ $(filter %.sdc,$^)

HANDOFF_FILES += $(HANDOFF_BUDGETS)

# ----------------------------------------------------------------------------
# Pin orders
# ----------------------------------------------------------------------------
# The committed pin orders go out only when the top's final layout gives
# them again, as make pin-orders writes them. Seen to fail on the build of
# run 52 with edge_fire[0] moved from y 22.780 to 22.960 in
# doc/pins/sika_tg_east.txt. The files' first lines name the DEF they were
# written from, release 1.2's top, and are left out of the comparison, since
# the shipped top of a metal-only change keeps its pins (its [frozen] pins
# and pin_order); seen to fail on the build of run 97 with one pin of
# doc/pins/sika_tg_east.txt moved by 0.46 um and that line alone differing.
HANDOFF_PIN_DIR    := $(HANDOFF)/$(HANDOFF_TOP)/pins
HANDOFF_PIN_CHECK  := $(HANDOFF)/logs/pin_orders
HANDOFF_PIN_ORDERS := $(foreach edge,east south north west,$(HANDOFF_PIN_DIR)/$(HANDOFF_TOP)_$(edge).txt)

$(HANDOFF_PIN_ORDERS) &: $(HANDOFF_BUILD_$(HANDOFF_TOP))/7_final.def $(wildcard doc/pins/*.txt) flow/scripts/pin_order.py
	@echo "handoff: pin orders against $<"
	@rm -rf $(HANDOFF_PIN_DIR) $(HANDOFF_PIN_CHECK)
	@mkdir -p $(HANDOFF)/logs
	@flow/scripts/pin_order.py $< $(HANDOFF_PIN_CHECK) > $(HANDOFF_PIN_CHECK).log 2>&1 || \
	    { cat $(HANDOFF_PIN_CHECK).log; exit 1; }
	@diff -r -I '^# Generated by flow/scripts/pin_order.py from build/' doc/pins $(HANDOFF_PIN_CHECK) >> $(HANDOFF_PIN_CHECK).log 2>&1 || \
	    { tail -n 20 $(HANDOFF_PIN_CHECK).log; echo "handoff: doc/pins differs from the pin orders of $<"; exit 1; }
	@mkdir -p $(HANDOFF_PIN_DIR)
	cp $(addprefix doc/pins/,$(notdir $(HANDOFF_PIN_ORDERS))) $(HANDOFF_PIN_DIR)

HANDOFF_FILES += $(HANDOFF_PIN_ORDERS)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
handoff: $(HANDOFF_FILES)
	@echo "handoff: $(words $^) files in $(HANDOFF), $$(du -cb $^ | tail -n 1 | awk '{ printf "%.0f", $$1 / 1048576 }') MB"

pin-orders: build/$(HANDOFF_TOP)/7_final.def
	flow/scripts/pin_order.py $< doc/pins
