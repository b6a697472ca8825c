# ----------------------------------------------------------------------------
# eco.mk  Change on the released top, by its name
# ----------------------------------------------------------------------------
ECO_DIR   := build/$(ECO)
ECO_SRC   := $(ECO_DIR)/src
ECO_LOGS  := $(ECO_DIR)/logs
ECO_START ?= build/sika_tg/7_final

# New cells and nets take the last part of the change's name (eco2 for
# sika_tg-eco2), so that they never meet the names of an earlier change
# that the released top already carries.
ECO_TAG := $(lastword $(subst -, ,$(ECO)))

# Inputs of the change beside its patch and design description
ECO_MODE_SDC := eco/$(ECO).func.sdc eco/$(ECO).shift.sdc
ECO_SDC      := $(wildcard eco/$(ECO).func.sdc)
ECO_NAMED    := $(wildcard eco/$(ECO).spares)

export ECO_DIR ECO_START ECO_SDC ECO_TAG

ifndef LEVEL

.PHONY: eco-inputs eco-source eco

eco-inputs:
	@test -n "$(ECO)" || { echo "eco: no change given, name it as in make eco ECO=sika_tg-eco2"; exit 1; }
	@echo "$(ECO)" | grep -Eqx '[A-Za-z0-9][A-Za-z0-9_.-]*' \
	  || { echo "eco: $(ECO) is no name for a change (letters, digits, _ . and -)"; exit 1; }
	@echo "$(ECO_TAG)" | grep -Eqx '[A-Za-z][A-Za-z0-9_]*' \
	  || { echo "eco: $(ECO) must end in a word that can start cell names, as eco2 in sika_tg-eco2"; exit 1; }
	@test -f eco/$(ECO).patch || { echo "eco: no patch eco/$(ECO).patch"; exit 1; }
	@test -f eco/$(ECO).json || { echo "eco: no design description eco/$(ECO).json"; exit 1; }
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    files = design["files"] + design.get("bench", {}).get("files", []); \
	    stray = [file for file in files if not file.startswith(sys.argv[2] + "/")]; \
	    stray and sys.exit(f"eco: {sys.argv[1]} reads {stray[0]}, outside the patched copy in {sys.argv[2]}")' \
	    eco/$(ECO).json $(ECO_SRC)

# The copy is made afresh each time, so the patch never meets its own
# output. Offsets and fuzz count as a failed patch, because a hunk placed
# by guess could land in a line that the change was not designed for.
eco-source: eco-inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model doc $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	patch -d $(ECO_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch \
	    < eco/$(ECO).patch > $(ECO_DIR)/patch.log 2>&1 \
	  || { cat $(ECO_DIR)/patch.log; echo "eco-source: eco/$(ECO).patch does not apply"; exit 1; }
	if grep -q '^Hunk' $(ECO_DIR)/patch.log; then \
	  cat $(ECO_DIR)/patch.log; echo "eco-source: eco/$(ECO).patch applies only with offsets"; exit 1; fi
	@echo "eco-source: eco/$(ECO).patch applied in $(ECO_SRC)"

# The released top is read as it stands and never built here: its stamps
# follow rtl/, which moves on after a release. The patched copy is
# synthesized with the top's own settings, and the stage runs with them.
eco: eco-source
	@test -f $(ECO_START).odb || { echo "eco: no released top $(ECO_START).odb"; exit 1; }
	@$(MAKE) --no-print-directory LEVEL=sika_tg DESIGN_JSON=eco/$(ECO).json BUILD=$(ECO_DIR) synth
	@$(MAKE) --no-print-directory -f Makefile -f flow/eco.mk LEVEL=sika_tg eco-stage

else

# ----------------------------------------------------------------------------
# Stage, with the top's settings
# ----------------------------------------------------------------------------
.PHONY: eco-stage

ECO_CONES := flow/scripts/eco_cones.py
ECO_GATES := $(SPARE_GATES)

# A step into its own log, whose end is shown when it fails
define eco_run
@mkdir -p $(ECO_LOGS) $(ECO_DIR)/reports
@echo "eco: $(2)"
@start=$$(date +%s); ulimit -s $(STACK_KB); $(1) > $(ECO_LOGS)/$(2).log 2>&1 || { tail -n 40 $(ECO_LOGS)/$(2).log; echo "eco: $(2) failed, see $(ECO_LOGS)/$(2).log"; exit 1; }; \
  echo "eco: $(2) done in $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/$(2).log
endef

eco-stage: $(ECO_DIR)/7_final.gds $(ECO_DIR)/reports/eco_region.png
	@cat $(ECO_DIR)/reports/mapping_summary.txt

# The released top is read through a stamp of its content, so that this
# stage never sets off the base flow's own rule for it
$(ECO_DIR)/stamps/start.sha: FORCE
	@mkdir -p $(@D)
	@flow/scripts/stamp.sh $@ $(ECO_START).odb $(foreach corner,ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80,$(ECO_START)_$(corner).spef)

# Cells, pins and places of the released top
$(ECO_DIR)/start.dump: $(ECO_DIR)/stamps/start.sha flow/scripts/eco_dump.tcl
	$(call eco_run,ECO_DUMP=$@ $(OPENROAD) flow/scripts/eco_dump.tcl,1_dump)

# The patched netlist, flat, with the macros as cells of known pins
ECO_FLATTEN = $(foreach lib,$(LIB_SLOW) $(MACRO_LIBS_SLOW),read_liberty -lib $(lib);) read_verilog $<; \
              hierarchy -top sika_tg; setattr -mod -unset keep_hierarchy *; \
              flatten -noscopeinfo -separator /; write_json $@

$(ECO_DIR)/patched.json: $(ECO_DIR)/1_synth.v $(MACRO_LIBS_SLOW)
	$(call eco_run,yosys -q -p '$(ECO_FLATTEN)',2_patched)

# Changed and new registers, and the residual logic of their cones
$(ECO_DIR)/cone.v: $(ECO_DIR)/patched.json $(ECO_DIR)/start.dump $(ECO_CONES)
	$(call eco_run,python3 $(ECO_CONES) find --liberty $(LIB_SLOW) --patched $(ECO_DIR)/patched.json \
	    --dump $(ECO_DIR)/start.dump --spare-prefix $(SPARE_PREFIX) --cone $@ --state $(ECO_DIR)/cone.json,3_cones)
	@sed -n '/^eco_cones/,$$p' $(ECO_LOGS)/3_cones.log | head -n 40

# The residual logic onto the level's spare gates and their tied forms
$(ECO_DIR)/stamps/map.sha: FORCE $(ECO_DIR)/cone.v
	@flow/scripts/stamp.sh $@ $(ECO_DIR)/cone.v $(ECO_CONES) $(LIB_SLOW) -- $(call settings,ECO_GATES)

$(ECO_DIR)/mapped.json: $(ECO_DIR)/stamps/map.sha
	$(call eco_run,python3 $(ECO_CONES) map --liberty $(LIB_SLOW) --cone $(ECO_DIR)/cone.v \
	    --genlib $(ECO_DIR)/spare_gates.genlib --mapped $@ $(ECO_GATES),4_map)

# Each mapped gate and new register onto a spare, and the pin edits. The
# spares that the change's SDC and crossings name are checked here.
$(ECO_DIR)/edits.txt: $(ECO_DIR)/mapped.json $(ECO_DIR)/start.dump $(ECO_CONES) $(wildcard $(ECO_MODE_SDC)) $(ECO_NAMED)
	$(call eco_run,python3 $(ECO_CONES) assign --liberty $(LIB_SLOW) --dump $(ECO_DIR)/start.dump \
	    --state $(ECO_DIR)/cone.json --mapped $< --genlib $(ECO_DIR)/spare_gates.genlib \
	    --spare-prefix $(SPARE_PREFIX) --tag $(ECO_TAG) $(addprefix --sdc ,$(ECO_MODE_SDC)) \
	    $(addprefix --named ,$(ECO_NAMED)) --edits $@ --report $(ECO_DIR)/reports/mapping.txt,5_assign)
	@sed -n '/^Spares used/,/^New nets/p' $(ECO_DIR)/reports/mapping.txt > $(ECO_DIR)/reports/mapping_summary.txt

# Rewiring, repeaters, incremental routing, antennas, extraction and the
# final views. Release 1.1's spares alone missed the slew limit (Sika-TG
# integration notes, section 10), so repeaters and diodes may be added in
# free sites with no released cell moved. A metal-only change sets
# ECO_REPEATERS and ECO_DIODES to 0, and the stage then fails wherever
# slew, load or antenna rules are missed.
ECO_REPEATERS    := 1
ECO_DIODES       := 1
ECO_BUFFERS      := sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8
ECO_SLEW_TARGET  := 0.4

# A metal-only change takes its repeaters from the groups' spare drivers
# and its diodes from their spare diodes, and leaves cells and fill alone
ECO_METAL_ONLY     := 0
ECO_SPARE_DRIVERS  := sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_2
ECO_SPARE_ROUNDS   := 2

# Settings of the change itself
-include eco/$(ECO).mk

ECO_ROUTE_SETTINGS := ECO_TAG ECO_REPEATERS ECO_DIODES ECO_BUFFERS ECO_SLEW_TARGET ECO_METAL_ONLY ECO_SPARE_DRIVERS \
                      ECO_SPARE_ROUNDS TOP_LAYER ANTENNA_DIODE FILL_CELLS DONT_USE SPARE_DIODE
export ECO_REPEATERS ECO_DIODES ECO_BUFFERS ECO_SLEW_TARGET ECO_METAL_ONLY ECO_SPARE_DRIVERS ECO_SPARE_ROUNDS

$(ECO_DIR)/stamps/route.sha: FORCE $(ECO_DIR)/edits.txt $(ECO_DIR)/stamps/start.sha
	@flow/scripts/stamp.sh $@ $(ECO_DIR)/edits.txt $(ECO_DIR)/stamps/start.sha flow/scripts/eco_route.tcl $(COMMON) \
	    $(SDC_FUNC) $(ECO_SDC) $(MACRO_TIMING) $(RCX_SLOW) $(RCX_FAST) $(RCX_TYP) -- $(call settings,$(ECO_ROUTE_SETTINGS))

$(ECO_DIR)/7_final.odb: $(ECO_DIR)/stamps/route.sha
	$(call eco_run,$(OPENROAD) flow/scripts/eco_route.tcl,6_route)
	@cat $(ECO_DIR)/reports/eco_summary.txt

$(ECO_DIR)/reports/eco_region.png: $(ECO_DIR)/7_final.odb flow/scripts/eco_image.tcl
	$(call eco_run,QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/scripts/eco_image.tcl,8_image)

$(ECO_DIR)/7_final.gds: $(ECO_DIR)/7_final.odb flow/scripts/stream.py
	$(call eco_run,BUILD=$(ECO_DIR) klayout -b -r flow/scripts/stream.py,7_stream)

endif
