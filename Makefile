# Modillion-VBW build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

# No target is intermediate, so none is deleted. Under .SECONDARY every target was intermediate, and make
# then counted a stamp's phony prerequisite as a change: the cluster's goals redid the slice's stages.
.NOTINTERMEDIATE:
.DEFAULT_GOAL := slice

include tools/tools.mk
include tools/equiv.mk
include tools/views.mk

BUILD := build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT := $(BUILD)/kit
STAMPS := $(BUILD)/stamps

# Content stamps
# A stamp is rewritten only when its file's content changes, so a stage is redone for new
# content and never for a new date alone.
stamp = $(patsubst %,$(STAMPS)/%.md5,$(1))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@sum=$$(md5sum < $<); [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] || echo "$$sum" > $@

# Settings stamp: a file that holds make's settings for a stage, written when they change.
define settings
$(shell mkdir -p $(dir $(1)) && { printf '%s\n' $(2) | cmp -s - $(1) || printf '%s\n' $(2) > $(1); })
endef

FORCE:
.PHONY: FORCE

# Kit views
# Run-time copies of the Liberty at each corner, unpacked, outside the repository. The SRAM
# has a typical view only, which every corner reads.
VTS := L SL
LIBERTY_GROUPS := AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SIMPLE_%_nldm_211120 SEQ_%_nldm_220123
vt_name = $(if $(filter L,$(1)),LVT,SLVT)
kit_liberty = $(foreach vt,$(VTS),$(foreach group,$(LIBERTY_GROUPS),$(KIT)/asap7sc7p5t_$(subst %,$(call vt_name,$(vt))_$(1),$(group)).lib))
SLOW_LIBERTY := $(call kit_liberty,SS) $(KIT)/fakeram_256x128.lib
TYPICAL_LIBERTY := $(call kit_liberty,TT) $(KIT)/fakeram_256x128.lib
FAST_LIBERTY := $(call kit_liberty,FF) $(KIT)/fakeram_256x128.lib
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef

$(KIT)/%.lib:
	@mkdir -p $(@D)
	if [ -f $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz ]; then gunzip -c $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz > $@; else cp $(PLATFORM_DIR)/lib/NLDM/$*.lib $@; fi

kit: $(SLOW_LIBERTY) $(TYPICAL_LIBERTY) $(FAST_LIBERTY)
.PHONY: kit

# Settings that every layout stage reads
LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LEFS="$(LEFS)" LIBERTY="$(SLOW_LIBERTY)" FAST_LIBERTY="$(FAST_LIBERTY)" \
	FLOW_HOOKS=$(ROUTER_HOOKS) THREADS=$(THREADS)
FLOW_LIB := flow/lib/setup.tcl flow/lib/report.tcl

# Slice
SLICE ?= $(BUILD)/vbw_slice
SLICE_FLOW := flow/vbw_slice
SLICE_SDC := constraints/vbw_slice.sdc
SLICE_JSON := designs/vbw_slice.json
SLICE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SLICE_JSON)"))["files"]))')
LANES ?= 16
SLICE_PLACED_STAGE ?= 6_placed
SLICE_VIEW_STAGE ?= 9_final
SLICE_VIEWS := $(SLICE)/views
SLICE_ENV = $(LAYOUT_ENV) BLOCK=vbw_slice BUILD_DIR=$(SLICE) SDC=$(SLICE_SDC)
SLICE_COMMON := $(FLOW_LIB) $(SLICE_FLOW)/setup.tcl $(SLICE_SDC) $(TOOL_FILES)

$(call settings,$(SLICE)/synth.settings,LANES=$(LANES) $(SLICE_RTL))

$(SLICE)/1_synth.v: $(call stamp,$(SLICE_RTL) $(SLICE_SDC) $(TOOL_FILES) $(SLICE)/synth.settings) | $(SLOW_LIBERTY)
	@mkdir -p $(SLICE)/logs $(SLICE)/reports
	THREADS=$(THREADS) SYNTH_TOP=vbw_slice SYNTH_FILES="$(SLICE_RTL)" SYNTH_PARAMETERS="LANES=$(LANES)" \
	SYNTH_LIBS="$(SLOW_LIBERTY)" SYNTH_LEFS="$(LEFS)" SYNTH_CLOCK_GATE=$(SYNTHESIS_CLOCK_GATE) \
	SYNTH_SDC=$(SLICE_SDC) SDC_MODE=flow SYNTH_NETLIST=$@ SYNTH_COUNTS=$(SLICE)/reports/1_synth.txt \
	$(SYNTHESIS) > $(SLICE)/logs/1_synth.log 2>&1
	echo "rtl $$(cat $(SLICE_RTL) | md5sum | cut -c1-12)" >> $(SLICE)/reports/1_synth.txt
	cat $(SLICE)/reports/1_synth.txt

# Layout stages: each reads the one before it and writes a database and a DEF.
$(SLICE)/2_floorplan.odb: $(call stamp,$(SLICE)/1_synth.v flow/lib/floorplan.tcl $(SLICE_FLOW)/floorplan.tcl \
	$(SLICE_FLOW)/corridor.tcl $(SLICE_COMMON))
$(SLICE)/3_grid.odb: $(call stamp,$(SLICE)/2_floorplan.odb flow/lib/grid.tcl $(SLICE_FLOW)/grid.tcl \
	$(SLICE_FLOW)/corridor.tcl $(SLICE_COMMON))
$(SLICE)/4_scan.odb: $(call stamp,$(SLICE)/3_grid.odb flow/lib/scan.tcl flow/lib/scan_chains.tcl $(SLICE_COMMON))
$(SLICE)/5_global.odb: $(call stamp,$(SLICE)/4_scan.odb flow/lib/global.tcl flow/lib/scan_chains.tcl \
	$(SLICE_FLOW)/regions.tcl $(SLICE_COMMON))
$(SLICE)/6_placed.odb: $(call stamp,$(SLICE)/5_global.odb flow/lib/placed.tcl $(SLICE_COMMON))

# Stages behind the clock tree time the slow and fast corners together.
SLICE_BACKEND := flow/lib/backend.tcl $(SLICE_COMMON)
$(SLICE)/7_clock.odb: $(call stamp,$(SLICE)/6_placed.odb flow/lib/clock.tcl flow/lib/scan_chains.tcl $(SLICE_FLOW)/clock.tcl $(SLICE_BACKEND))
$(SLICE)/8_groute.odb: $(call stamp,$(SLICE)/7_clock.odb flow/lib/groute.tcl $(SLICE_BACKEND))
$(SLICE)/8_route.odb: $(call stamp,$(SLICE)/8_groute.odb flow/lib/route.tcl $(SLICE_BACKEND))
$(SLICE)/8_eco.odb: $(call stamp,$(SLICE)/8_route.odb flow/lib/eco.tcl $(SLICE_FLOW)/eco.tcl $(SLICE_BACKEND))
$(SLICE)/9_final.odb: $(call stamp,$(SLICE)/8_eco.odb flow/lib/final.tcl $(SLICE_BACKEND))

slice_stage_script = flow/lib/$(1).tcl

$(SLICE)/%.odb: | $(SLOW_LIBERTY) $(FAST_LIBERTY)
	@mkdir -p $(SLICE)/logs $(SLICE)/reports
	$(SLICE_ENV) NETLIST=$(SLICE)/1_synth.v STAGE=$* $(ROUTER) -log $(SLICE)/logs/$*.log \
		$(call slice_stage_script,$(word 2,$(subst _, ,$*))) > /dev/null
	[ ! -f $(SLICE)/reports/$*.txt ] || cat $(SLICE)/reports/$*.txt

# The final stage also writes the routed netlist and its parasitics.
$(SLICE)/9_final.v $(SLICE)/9_final.spef: $(SLICE)/9_final.odb ;

# GDS: the final DEF's wires, with the cells' own layouts merged in KLayout
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(SLICE)/9_final.gds: $(call stamp,$(SLICE)/9_final.def flow/lib/gds.py)
	LEFS="$(LEFS)" CELL_GDS="$(CELL_GDS)" LAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(GDS_MERGE) flow/lib/gds.py $(SLICE)/9_final.def $@ > $(SLICE)/logs/gds.log 2>&1 || { tail $(SLICE)/logs/gds.log; exit 1; }
	tail -3 $(SLICE)/logs/gds.log

# Hand-off views
# One session writes the abstract, both netlists and each corner's parasitics, and one session for each
# mode writes its constraints. Each corner's timing view comes from a session with that corner alone.
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
SLICE_VIEW_INPUTS := $(SLICE)/$(SLICE_VIEW_STAGE).odb $(SLICE)/$(SLICE_VIEW_STAGE).spef flow/lib/views.tcl $(SLICE_COMMON)
corner_liberty = $(if $(filter slow,$(1)),$(SLOW_LIBERTY),$(if $(filter fast,$(1)),$(FAST_LIBERTY),$(TYPICAL_LIBERTY)))

# Each session's wall time and peak memory are kept beside its log.
timed = /usr/bin/time -f '%e s wall, %M KB peak' -o $(1)

$(SLICE_VIEWS)/vbw_slice.lef: $(call stamp,$(SLICE_VIEW_INPUTS))
	@mkdir -p $(SLICE_VIEWS)
	$(SLICE_ENV) STAGE=views SOURCE_STAGE=$(SLICE_VIEW_STAGE) $(call timed,$(SLICE)/logs/views.time) \
		$(ROUTER) -log $(SLICE)/logs/views.log flow/lib/views.tcl > /dev/null

# The same session writes the netlists and parasitics after the abstract.
$(SLICE_VIEWS)/vbw_slice.v $(SLICE_VIEWS)/vbw_slice_lvs.v $(VIEW_CORNERS:%=$(SLICE_VIEWS)/vbw_slice_%.spef): \
	$(SLICE_VIEWS)/vbw_slice.lef ;

$(SLICE_VIEWS)/vbw_slice_%.sdc: $(call stamp,$(SLICE_VIEW_INPUTS))
	@mkdir -p $(SLICE_VIEWS)
	$(SLICE_ENV) MODE=$* STAGE=views_$* SOURCE_STAGE=$(SLICE_VIEW_STAGE) $(call timed,$(SLICE)/logs/views_$*.time) \
		$(ROUTER) -log $(SLICE)/logs/views_$*.log flow/lib/views.tcl > /dev/null

$(SLICE_VIEWS)/vbw_slice_%.lib: $(SLICE_VIEWS)/vbw_slice_%.spef $(call stamp,$(SLICE_VIEW_INPUTS)) | $(TYPICAL_LIBERTY)
	$(SLICE_ENV) LIBERTY="$(call corner_liberty,$*)" CORNER=$* STAGE=views_$* SOURCE_STAGE=$(SLICE_VIEW_STAGE) \
		$(call timed,$(SLICE)/logs/views_$*.time) $(ROUTER) -log $(SLICE)/logs/views_$*.log flow/lib/views.tcl > /dev/null

SLICE_VIEW_FILES := $(addprefix $(SLICE_VIEWS)/vbw_slice,.lef .v _lvs.v $(VIEW_CORNERS:%=_%.spef) \
	$(VIEW_CORNERS:%=_%.lib) $(VIEW_MODES:%=_%.sdc))

# Read-back of the views
# The abstract, the timing views and the netlist for LVS go into the place-and-route tool. The netlist, each
# corner's parasitics and each mode's constraints go into the timer, and each corner's timing view is timed
# in a wrapper against the routed netlist under the same port constraints.
# A timing view may differ from its layout by MODEL_TOLERANCE (ps) in the worst slack at the ports.
VIEW_CHECK := flow/check/views_check.tcl
MODEL_TOLERANCE := 5
view_check_env = CHECK_LEVEL=$(1) VIEWS=$(2) SDC=$(3) VIEW_TOOL_NOTES=$(VIEW_TOOL_NOTES) \
	MODEL_TOLERANCE=$(MODEL_TOLERANCE)
view_words = $(subst _, ,$(1))
SLICE_CHECK_ENV = $(call view_check_env,vbw_slice,$(SLICE_VIEWS),$(SLICE_SDC))

$(SLICE_VIEWS)/check/abstract.txt: $(SLICE_VIEW_FILES) $(VIEW_CHECK)
	@mkdir -p $(@D)
	$(SLICE_CHECK_ENV) VIEW_CHECK=abstract LEFS="$(LEFS)" SUPPLY_LAYER=M6 $(call timed,$(@:.txt=.time)) \
		$(VIEW_TIMER) $(VIEW_CHECK) > $@ || { cat $@; exit 1; }

$(SLICE_VIEWS)/check/timing_%.txt: $(SLICE_VIEW_FILES) $(VIEW_CHECK)
	@mkdir -p $(@D)
	$(SLICE_CHECK_ENV) VIEW_CHECK=timing CORNER=$(word 1,$(call view_words,$*)) MODE=$(word 2,$(call view_words,$*)) \
		LIBERTY="$(call corner_liberty,$(word 1,$(call view_words,$*)))" $(call timed,$(@:.txt=.time)) \
		$(VIEW_TIMER) $(VIEW_CHECK) > $@ || { cat $@; exit 1; }

$(SLICE_VIEWS)/check/ports_%.txt: $(SLICE_VIEW_FILES) $(VIEW_CHECK)
	@mkdir -p $(@D)
	$(SLICE_CHECK_ENV) VIEW_CHECK=ports CORNER=$* PORT_ROW=$(@D)/layout_$*.row LIBERTY="$(call corner_liberty,$*)" \
		$(call timed,$(@:.txt=.time)) $(VIEW_TIMER) $(VIEW_CHECK) > $@ || { cat $@; exit 1; }

$(SLICE_VIEWS)/check/model_%.txt: $(SLICE_VIEWS)/check/ports_%.txt $(SLICE_VIEW_FILES) $(VIEW_CHECK)
	$(SLICE_CHECK_ENV) VIEW_CHECK=model CORNER=$* PORT_ROW=$(@D)/layout_$*.row MODEL_WRAPPER=$(@D)/model_$*.v \
		LIBERTY="$(call corner_liberty,$*)" $(call timed,$(@:.txt=.time)) $(VIEW_TIMER) $(VIEW_CHECK) > $@ \
		|| { cat $@; exit 1; }

$(SLICE_VIEWS)/check/gds.txt: $(SLICE)/9_final.gds $(SLICE_VIEWS)/vbw_slice.lef flow/check/gds_check.py
	@mkdir -p $(@D)
	$(call timed,$(@:.txt=.time)) $(GDS_READ) flow/check/gds_check.py $(SLICE)/9_final.gds $(SLICE_VIEWS)/vbw_slice.lef \
		--empty fakeram_256x128 > $@ || { cat $@; exit 1; }

# Summary: each check's verdict, the failed items, and the tables of timing and of model against layout
view_checks = $(1)/check/abstract.txt $(1)/check/gds.txt $(foreach corner,$(VIEW_CORNERS),$(foreach \
	mode,$(VIEW_MODES),$(1)/check/timing_$(corner)_$(mode).txt) $(1)/check/model_$(corner).txt)
define view_summary
	{ echo "$(2) views from $(3), read back $$(date -u '+%Y-%m-%d %H:%M UTC')"; echo; \
	  cat $(call view_checks,$(1)) | grep -E '^(PASS|FAIL) (views|gds) '; \
	  cat $(call view_checks,$(1)) | grep -E '^FAIL ' | grep -vE '^FAIL (views|gds) ' || true; echo; \
	  echo "        corner  mode  setup WNS        TNS  hold WNS        TNS (ps)"; \
	  cat $(call view_checks,$(1)) | grep '^timing '; echo; \
	  echo "        corner  setup layout    model     gap  hold layout    model     gap (ps)"; \
	  cat $(call view_checks,$(1)) | grep '^model '; } > $(1)/check.txt
	cat $(1)/check.txt
endef

$(SLICE_VIEWS)/check.txt: $(call view_checks,$(SLICE_VIEWS))
	$(call view_summary,$(SLICE_VIEWS),vbw_slice,$(SLICE)/$(SLICE_VIEW_STAGE).odb)

# Layout picture
$(SLICE)/%.png: $(call stamp,$(SLICE)/%.def flow/lib/picture.tcl)
	LEFS="$(LEFS)" DEF=$(SLICE)/$*.def IMAGE=$@ $(PICTURE) flow/lib/picture.tcl > $(SLICE)/logs/picture_$*.log 2>&1

$(SLICE)/%_small.png: $(SLICE)/%.png
	$(SHRINK) $< $@

$(SLICE)/%.def: $(SLICE)/%.odb ;

# Floorplan and scan targets
$(SLICE)/reports/check.txt: $(call stamp,$(SLICE)/$(SLICE_PLACED_STAGE).def flow/check/floorplan_check.tcl)
	LEFS="$(LEFS)" CHECK_LEVEL=vbw_slice CHECK_DEF=$(SLICE)/$(SLICE_PLACED_STAGE).def $(CHECK) flow/check/floorplan_check.tcl > $@ \
		|| { cat $@; exit 1; }
	cat $@

# The check must fail on the placed slice with every logic cell turned SLVT, on that item alone.
$(BUILD)/check/all_slvt.def: $(SLICE)/$(SLICE_PLACED_STAGE).def tests/cases/all_slvt/generate.sh
	@mkdir -p $(@D)
	tests/cases/all_slvt/generate.sh $< $@
	cp $(SLICE)/2_floorplan.def $(@D)/2_floorplan.def

slvt-check-test: $(BUILD)/check/all_slvt.def flow/check/floorplan_check.tcl
	if LEFS="$(LEFS)" CHECK_LEVEL=vbw_slice CHECK_DEF=$< $(CHECK) flow/check/floorplan_check.tcl \
		> $(BUILD)/check/all_slvt.txt; then cat $(BUILD)/check/all_slvt.txt; exit 1; fi
	cat $(BUILD)/check/all_slvt.txt
	grep -q '^FAIL slvt ' $(BUILD)/check/all_slvt.txt && [ "$$(grep -c '^FAIL' $(BUILD)/check/all_slvt.txt)" -eq 1 ]

# Flow gate
# The last database of the flow against the rules that CI holds every landing to. The gate reads the DEF
# that the stage writes beside its database.
GATE := $(BUILD)/gate
GATE_SCRIPT := flow/check/flow_gate.tcl
SLICE_GATE_ENV = LEFS="$(LEFS)" LIBERTY="$(SLOW_LIBERTY)" PLATFORM_DIR=$(PLATFORM_DIR) GATE_LEVEL=vbw_slice \
	GATE_SDC=$(SLICE_SDC) GATE_ROUTED=yes GATE_REPORT=$(SLICE)/reports/9_final.txt \
	GATE_ROUTE_REPORTS="$(SLICE)/reports/8_route.txt $(SLICE)/reports/8_eco.txt" GATE_PENDING=signoff/pending

slice-gate: $(SLICE)/9_final.odb $(GATE_SCRIPT) | $(SLOW_LIBERTY)
	@mkdir -p $(GATE)
	$(SLICE_GATE_ENV) GATE_DEF=$(SLICE)/9_final.def $(CHECK) $(GATE_SCRIPT) > $(GATE)/vbw_slice.txt \
		|| { cat $(GATE)/vbw_slice.txt; exit 1; }
	cat $(GATE)/vbw_slice.txt

# The gate must fail on the final slice with one net's wires taken out, on that item alone.
$(GATE)/unrouted_net.def: $(SLICE)/9_final.odb tests/cases/flow_gate/generate.tcl
	@mkdir -p $(@D)
	LEFS="$(LEFS)" FINAL_DEF=$(SLICE)/9_final.def BAD_DEF=$@ $(CHECK) tests/cases/flow_gate/generate.tcl \
		> $(GATE)/unrouted_net.log 2>&1

flow-gate-test: $(GATE)/unrouted_net.def $(GATE_SCRIPT) | $(SLOW_LIBERTY)
	if $(SLICE_GATE_ENV) GATE_DEF=$< $(CHECK) $(GATE_SCRIPT) > $(GATE)/unrouted_net.txt; then \
		cat $(GATE)/unrouted_net.txt; exit 1; fi
	cat $(GATE)/unrouted_net.txt
	net=$$(sed -n 's/^removed the wires of //p' $(GATE)/unrouted_net.log); [ -n "$$net" ] && \
	grep '^FAIL unrouted  *1 of [0-9]* connected signal nets have no wire, such as ' $(GATE)/unrouted_net.txt \
		| grep -qF -- "$$net" && \
	[ "$$(grep -c '^FAIL' $(GATE)/unrouted_net.txt)" -eq 1 ]

slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-grid: $(SLICE)/3_grid.odb
slice-scan: $(SLICE)/4_scan.odb
slice-global: $(SLICE)/5_global.odb
slice-placed: $(SLICE)/6_placed.odb
slice-clock: $(SLICE)/7_clock.odb
slice-groute: $(SLICE)/8_groute.odb
slice-route: $(SLICE)/8_route.odb
slice-eco: $(SLICE)/8_eco.odb
slice-final: $(SLICE)/9_final.odb
slice-gds: $(SLICE)/9_final.gds
slice-views: $(SLICE_VIEWS)/check.txt
slice-picture: $(SLICE)/$(SLICE_VIEW_STAGE)_small.png
slice-check: $(SLICE)/reports/check.txt
slice: slice-final slice-gds slice-views slice-picture slice-check

# Sign-off of the slice
slice-design:
	$(SIGNOFF) run signoff/vbw_slice.toml --only lock,design
slice-early: $(SLICE)/$(SLICE_PLACED_STAGE).def
	$(SIGNOFF) run signoff/vbw_slice.toml --early $<
slice-timing: $(SLICE)/9_final.def
	$(SIGNOFF) run signoff/vbw_slice.toml --only slack,electrical
slice-signoff: $(SLICE)/9_final.def $(SLICE)/9_final.gds
	$(SIGNOFF) run signoff/vbw_slice.toml

# Static IR maps at 1.25 times the peak workload's power, from a whole sign-off run's pin voltages at
# the typical corner (0.70 V), one picture and one line of figures a supply net
IR_MAP_SCALE := 1.25
IR_NOMINAL_V := 0.70
ir_map = mkdir -p $(BUILD)/$(1)/ir && for net in VDD VSS; do \
	python3 flow/check/ir_map.py $(BUILD)/signoff/$(1)/ir/$$net.voltage.csv $$net $(IR_NOMINAL_V) $(IR_MAP_SCALE) \
	  $(BUILD)/$(1)/ir/$$net.ppm $(BUILD)/$(1)/ir/$$net.txt && \
	convert $(BUILD)/$(1)/ir/$$net.ppm -scale 300% $(BUILD)/$(1)/ir/$$net.png || exit 1; done; \
	cat $(BUILD)/$(1)/ir/VDD.txt $(BUILD)/$(1)/ir/VSS.txt
slice-ir-map:
	$(call ir_map,vbw_slice)
cluster-ir-map:
	$(call ir_map,vbw_cluster)

.PHONY: slice slice-synth slice-floorplan slice-grid slice-scan slice-global slice-placed slice-clock \
	slice-groute slice-route slice-eco slice-final slice-gds slice-views slice-picture slice-check \
	slice-design slice-early slice-timing slice-signoff slice-gate flow-gate-test slvt-check-test \
	slice-ir-map cluster-ir-map

# Other levels and the protocol models
include flow/vbw_cluster/rules.mk
include tests/scan/rules.mk
include flow/check/flat.mk
include flow/check/cells.mk
-include model/murphi/model.mk

# Release: every level from the checkout to GDS, the sign-off command at each level, and the project's own checks
signoff:
	tests/signoff.sh
.PHONY: signoff
