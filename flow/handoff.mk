# ----------------------------------------------------------------------------
# handoff.mk  Hand-off views and the top's pin orders
# ----------------------------------------------------------------------------
HANDOFF         := build/handoff
HANDOFF_TOP     := sika_tg
HANDOFF_BLOCK   := tg_channel
HANDOFF_LEVELS  := $(HANDOFF_BLOCK) $(HANDOFF_TOP)
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES   := func shift

.PHONY: handoff pin-orders

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# An OpenROAD session on a level's final database, with the level's own
# settings, into a log: level, script, corner, log name
define handoff_session
@mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs
@echo "handoff: $(1) $(4)"
@start=$$(date +%s); \
  CORNERS=$(3) HANDOFF_DIR=$(HANDOFF)/$(1) $(MAKE) --no-print-directory LEVEL=$(1) session \
      SCRIPT=flow/scripts/$(2) > $(HANDOFF)/logs/$(1)_$(4).log 2>&1 || \
  { tail -n 20 $(HANDOFF)/logs/$(1)_$(4).log; echo "handoff: $(1) $(4) failed, see $(HANDOFF)/logs/$(1)_$(4).log"; exit 1; }; \
  echo "handoff: $(1) $(4) done in $$(( $$(date +%s) - start )) s"
endef

# The top's timing views are written over the partition's views and the
# SRAM's run-time copy
HANDOFF_LIB_INPUTS_$(HANDOFF_BLOCK) :=
HANDOFF_LIB_INPUTS_$(HANDOFF_TOP)   := build/$(HANDOFF_BLOCK)/views/$(HANDOFF_BLOCK)_%.lib $(wildcard build/kit/*.lib)

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------
define handoff_level
$(HANDOFF)/$(1)/$(1).lef: build/$(1)/7_final.odb flow/scripts/common.tcl flow/scripts/handoff_lef.tcl
	$$(call handoff_session,$(1),handoff_lef.tcl,ss_100C_1v60,lef)

$(HANDOFF)/$(1)/$(1)_%.lib: build/$(1)/7_final.odb build/$(1)/7_final_%.spef flow/$(1).func.sdc \
        flow/scripts/common.tcl flow/scripts/handoff_liberty.tcl $(HANDOFF_LIB_INPUTS_$(1))
	$$(call handoff_session,$(1),handoff_liberty.tcl,$$*,liberty_$$*)

# The views against the level's pins and outline, and the corners against
# each other
$(HANDOFF)/logs/$(1)_views.log: build/$(1)/7_final.def $(HANDOFF)/$(1)/$(1).lef \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) flow/scripts/handoff_views.py
	flow/scripts/handoff_views.py $$(filter-out %.py,$$^) | tee $$@

$(HANDOFF)/$(1)/$(1).v: build/$(1)/7_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.spef: build/$(1)/7_final_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).%.sdc: flow/$(1).%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

HANDOFF_FILES += $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/logs/$(1)_views.log $(HANDOFF)/$(1)/$(1).v \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(mode).sdc)
endef

HANDOFF_FILES :=
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
$(HANDOFF)/$(HANDOFF_BLOCK)/$(HANDOFF_BLOCK).gds: build/$(HANDOFF_BLOCK)/7_final.gds
	@mkdir -p $(@D)
	cp $< $@

# The top is handed off only when its GDS holds the partition's own layout
# under every partition instance
$(HANDOFF)/$(HANDOFF_TOP)/$(HANDOFF_TOP).gds: build/$(HANDOFF_TOP)/7_final.gds build/$(HANDOFF_TOP)/7_final.def \
        build/$(HANDOFF_BLOCK)/7_final.gds build/$(HANDOFF_BLOCK)/7_final.def flow/scripts/handoff_gds.py
	@mkdir -p $(@D) $(HANDOFF)/logs
	@echo "handoff: $(HANDOFF_TOP) gds check"
	@klayout -b -r flow/scripts/handoff_gds.py -rd top_gds=$(word 1,$^) -rd top_def=$(word 2,$^) \
	    -rd block_gds=$(word 3,$^) -rd block_def=$(word 4,$^) > $(HANDOFF)/logs/$(HANDOFF_TOP)_gds.log 2>&1 || \
	    { cat $(HANDOFF)/logs/$(HANDOFF_TOP)_gds.log; exit 1; }
	@tail -n 1 $(HANDOFF)/logs/$(HANDOFF_TOP)_gds.log
	cp $< $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
handoff: $(HANDOFF_FILES)
	@echo "handoff: $(words $^) files in $(HANDOFF), $$(du -cb $^ | tail -n 1 | awk '{ printf "%.0f", $$1 / 1048576 }') MB"

pin-orders: build/$(HANDOFF_TOP)/7_final.def
	flow/scripts/pin_order.py $< doc/pins
