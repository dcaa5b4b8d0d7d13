# Cluster: the spine's own logic with the slices as hardened blocks

CLUSTER ?= $(BUILD)/vbw_cluster
CLUSTER_FLOW := flow/vbw_cluster
CLUSTER_SDC := constraints/vbw_cluster.sdc
CLUSTER_JSON := designs/vbw_cluster.json
CLUSTER_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CLUSTER_JSON)"))["files"]))')
CLUSTER_PLACED_STAGE ?= 6_placed
CLUSTER_VIEW_STAGE ?= 9_final

# Slice views
# Synthesis and layout see each slice as its abstract and its slow timing view. rtl/vbw_slice.sv stays out of
# synthesis, so the instances bind to that view.
SLICE_LEF ?= $(SLICE)/views/vbw_slice.lef
SLICE_LIB ?= $(SLICE)/views/vbw_slice_slow.lib
SLICE_FAST_LIB ?= $(SLICE)/views/vbw_slice_fast.lib
CLUSTER_SYNTH_RTL := $(filter-out rtl/vbw_slice.sv,$(CLUSTER_RTL))
CLUSTER_LEFS := $(LEFS) $(SLICE_LEF)
CLUSTER_LIBERTY := $(SLOW_LIBERTY) $(SLICE_LIB)
CLUSTER_FAST_LIBERTY := $(FAST_LIBERTY) $(SLICE_FAST_LIB)
CLUSTER_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LEFS="$(CLUSTER_LEFS)" LIBERTY="$(CLUSTER_LIBERTY)" \
	FAST_LIBERTY="$(CLUSTER_FAST_LIBERTY)" \
	FLOW_HOOKS=$(ROUTER_HOOKS) THREADS=$(THREADS) BLOCK=vbw_cluster BUILD_DIR=$(CLUSTER) SDC=$(CLUSTER_SDC)
CLUSTER_COMMON := $(FLOW_LIB) $(CLUSTER_FLOW)/setup.tcl $(CLUSTER_SDC) $(TOOL_FILES) $(SLICE_LEF) $(SLICE_LIB)
CLUSTER_BACKEND := flow/lib/backend.tcl $(CLUSTER_COMMON) $(SLICE_FAST_LIB)

$(call settings,$(CLUSTER)/synth.settings,$(CLUSTER_SYNTH_RTL) $(SLICE_LIB))

$(CLUSTER)/1_synth.v: $(call stamp,$(CLUSTER_SYNTH_RTL) $(CLUSTER_SDC) $(TOOL_FILES) $(SLICE_LEF) $(SLICE_LIB) \
		$(CLUSTER)/synth.settings) | $(SLOW_LIBERTY)
	@mkdir -p $(CLUSTER)/logs $(CLUSTER)/reports
	THREADS=$(THREADS) SYNTH_TOP=vbw_cluster SYNTH_FILES="$(CLUSTER_SYNTH_RTL)" SYNTH_PARAMETERS="" \
	SYNTH_LIBS="$(CLUSTER_LIBERTY)" SYNTH_LEFS="$(CLUSTER_LEFS)" SYNTH_CLOCK_GATE=$(SYNTHESIS_CLOCK_GATE) \
	SYNTH_SDC=$(CLUSTER_SDC) SDC_MODE=flow SYNTH_NETLIST=$@ SYNTH_COUNTS=$(CLUSTER)/reports/1_synth.txt \
	$(SYNTHESIS) > $(CLUSTER)/logs/1_synth.log 2>&1
	cat $(CLUSTER)/reports/1_synth.txt

# Layout stages
# Global placement is the cluster's own script, since the spine's chains follow its two clocks.
CLUSTER_NETLIST ?= $(CLUSTER)/1_synth.v
$(CLUSTER)/2_floorplan.odb: $(call stamp,$(CLUSTER_NETLIST) flow/lib/floorplan.tcl $(CLUSTER_FLOW)/floorplan.tcl \
	$(CLUSTER_COMMON))
$(CLUSTER)/3_grid.odb: $(call stamp,$(CLUSTER)/2_floorplan.odb flow/lib/grid.tcl $(CLUSTER_FLOW)/grid.tcl \
	$(CLUSTER_COMMON))
$(CLUSTER)/4_scan.odb: $(call stamp,$(CLUSTER)/3_grid.odb flow/lib/scan.tcl flow/lib/scan_chains.tcl $(CLUSTER_COMMON))
$(CLUSTER)/5_global.odb: $(call stamp,$(CLUSTER)/4_scan.odb $(CLUSTER_FLOW)/global.tcl flow/lib/scan_chains.tcl \
	$(CLUSTER_COMMON))
$(CLUSTER)/6_placed.odb: $(call stamp,$(CLUSTER)/5_global.odb flow/lib/placed.tcl $(CLUSTER_COMMON))


# Stages behind the clock tree time the slow and fast corners together.
$(CLUSTER)/7_clock.odb: $(call stamp,$(CLUSTER)/6_placed.odb flow/lib/clock.tcl flow/lib/scan_chains.tcl $(CLUSTER_FLOW)/clock.tcl \
	$(CLUSTER_BACKEND))
$(CLUSTER)/8_groute.odb: $(call stamp,$(CLUSTER)/7_clock.odb flow/lib/groute.tcl $(CLUSTER_BACKEND))
$(CLUSTER)/8_route.odb: $(call stamp,$(CLUSTER)/8_groute.odb flow/lib/route.tcl $(CLUSTER_BACKEND))
$(CLUSTER)/8_eco.odb: $(call stamp,$(CLUSTER)/8_route.odb flow/lib/eco.tcl $(CLUSTER_FLOW)/eco.tcl $(CLUSTER_BACKEND))
$(CLUSTER)/9_final.odb: $(call stamp,$(CLUSTER)/8_eco.odb flow/lib/final.tcl $(CLUSTER_BACKEND))

cluster_stage_script = $(if $(filter global,$(1)),$(CLUSTER_FLOW)/global.tcl,flow/lib/$(1).tcl)

$(CLUSTER)/%.odb: | $(SLOW_LIBERTY) $(FAST_LIBERTY)
	@mkdir -p $(CLUSTER)/logs $(CLUSTER)/reports
	$(CLUSTER_ENV) NETLIST=$(CLUSTER_NETLIST) STAGE=$* $(ROUTER) -log $(CLUSTER)/logs/$*.log \
		$(call cluster_stage_script,$(word 2,$(subst _, ,$*))) > /dev/null
	[ ! -f $(CLUSTER)/reports/$*.txt ] || cat $(CLUSTER)/reports/$*.txt

$(CLUSTER)/%.def: $(CLUSTER)/%.odb ;

# The final stage also writes the routed netlist and its parasitics.
$(CLUSTER)/9_final.v $(CLUSTER)/9_final.spef: $(CLUSTER)/9_final.odb ;

# GDS: the final DEF's wires, with the cells' and the slices' own layouts merged in KLayout
$(CLUSTER)/9_final.gds: $(call stamp,$(CLUSTER)/9_final.def flow/lib/gds.py $(SLICE)/9_final.gds)
	LEFS="$(CLUSTER_LEFS)" CELL_GDS="$(CELL_GDS) $(SLICE)/9_final.gds" LAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(GDS_MERGE) flow/lib/gds.py $(CLUSTER)/9_final.def $@ > $(CLUSTER)/logs/gds.log 2>&1 \
		|| { tail $(CLUSTER)/logs/gds.log; exit 1; }
	tail -3 $(CLUSTER)/logs/gds.log

# Hand-off views, in sessions as at the slice
# Each corner's sessions read the slices' timing views of that corner.
CLUSTER_VIEWS := $(CLUSTER)/views
CLUSTER_VIEW_INPUTS := $(CLUSTER)/$(CLUSTER_VIEW_STAGE).odb $(CLUSTER)/$(CLUSTER_VIEW_STAGE).spef flow/lib/views.tcl \
	$(CLUSTER_COMMON)
cluster_liberty = $(call corner_liberty,$(1)) $(SLICE_VIEWS)/vbw_slice_$(1).lib

$(CLUSTER_VIEWS)/vbw_cluster.lef: $(call stamp,$(CLUSTER_VIEW_INPUTS))
	@mkdir -p $(CLUSTER_VIEWS)
	$(CLUSTER_ENV) STAGE=views SOURCE_STAGE=$(CLUSTER_VIEW_STAGE) $(call timed,$(CLUSTER)/logs/views.time) \
		$(ROUTER) -log $(CLUSTER)/logs/views.log flow/lib/views.tcl > /dev/null

# The same session writes the netlists and parasitics after the abstract.
$(CLUSTER_VIEWS)/vbw_cluster.v $(CLUSTER_VIEWS)/vbw_cluster_lvs.v $(VIEW_CORNERS:%=$(CLUSTER_VIEWS)/vbw_cluster_%.spef): \
	$(CLUSTER_VIEWS)/vbw_cluster.lef ;

$(CLUSTER_VIEWS)/vbw_cluster_%.sdc: $(call stamp,$(CLUSTER_VIEW_INPUTS))
	@mkdir -p $(CLUSTER_VIEWS)
	$(CLUSTER_ENV) MODE=$* STAGE=views_$* SOURCE_STAGE=$(CLUSTER_VIEW_STAGE) $(call timed,$(CLUSTER)/logs/views_$*.time) \
		$(ROUTER) -log $(CLUSTER)/logs/views_$*.log flow/lib/views.tcl > /dev/null

$(CLUSTER_VIEWS)/vbw_cluster_%.lib: $(CLUSTER_VIEWS)/vbw_cluster_%.spef $(SLICE_VIEWS)/vbw_slice_%.lib \
		$(call stamp,$(CLUSTER_VIEW_INPUTS)) | $(TYPICAL_LIBERTY)
	$(CLUSTER_ENV) LIBERTY="$(call cluster_liberty,$*)" CORNER=$* STAGE=views_$* SOURCE_STAGE=$(CLUSTER_VIEW_STAGE) \
		$(call timed,$(CLUSTER)/logs/views_$*.time) $(ROUTER) -log $(CLUSTER)/logs/views_$*.log flow/lib/views.tcl \
		> /dev/null

CLUSTER_VIEW_FILES := $(addprefix $(CLUSTER_VIEWS)/vbw_cluster,.lef .v _lvs.v $(VIEW_CORNERS:%=_%.spef) \
	$(VIEW_CORNERS:%=_%.lib) $(VIEW_MODES:%=_%.sdc))

# Read-back of the views, as at the slice
# The supply pins are the M9 straps, where the bumps land.
CLUSTER_CHECK_ENV = $(call view_check_env,vbw_cluster,$(CLUSTER_VIEWS),$(CLUSTER_SDC))

$(CLUSTER_VIEWS)/check/abstract.txt: $(CLUSTER_VIEW_FILES) $(VIEW_CHECK)
	@mkdir -p $(@D)
	$(CLUSTER_CHECK_ENV) VIEW_CHECK=abstract LEFS="$(CLUSTER_LEFS)" SUPPLY_LAYER=M9 $(call timed,$(@:.txt=.time)) \
		$(VIEW_TIMER) $(VIEW_CHECK) > $@ || { cat $@; exit 1; }

$(CLUSTER_VIEWS)/check/timing_%.txt: $(CLUSTER_VIEW_FILES) $(VIEW_CHECK)
	@mkdir -p $(@D)
	$(CLUSTER_CHECK_ENV) VIEW_CHECK=timing CORNER=$(word 1,$(call view_words,$*)) MODE=$(word 2,$(call view_words,$*)) \
		LIBERTY="$(call cluster_liberty,$(word 1,$(call view_words,$*)))" $(call timed,$(@:.txt=.time)) \
		$(VIEW_TIMER) $(VIEW_CHECK) > $@ || { cat $@; exit 1; }

$(CLUSTER_VIEWS)/check/ports_%.txt: $(CLUSTER_VIEW_FILES) $(VIEW_CHECK)
	@mkdir -p $(@D)
	$(CLUSTER_CHECK_ENV) VIEW_CHECK=ports CORNER=$* PORT_ROW=$(@D)/layout_$*.row LIBERTY="$(call cluster_liberty,$*)" \
		$(call timed,$(@:.txt=.time)) $(VIEW_TIMER) $(VIEW_CHECK) > $@ || { cat $@; exit 1; }

$(CLUSTER_VIEWS)/check/model_%.txt: $(CLUSTER_VIEWS)/check/ports_%.txt $(CLUSTER_VIEW_FILES) $(VIEW_CHECK)
	$(CLUSTER_CHECK_ENV) VIEW_CHECK=model CORNER=$* PORT_ROW=$(@D)/layout_$*.row MODEL_WRAPPER=$(@D)/model_$*.v \
		LIBERTY="$(call corner_liberty,$*)" $(call timed,$(@:.txt=.time)) $(VIEW_TIMER) $(VIEW_CHECK) > $@ \
		|| { cat $@; exit 1; }

# The cluster's GDS holds the eight slices' own layouts.
$(CLUSTER_VIEWS)/check/gds.txt: $(CLUSTER)/9_final.gds $(CLUSTER_VIEWS)/vbw_cluster.lef flow/check/gds_check.py
	@mkdir -p $(@D)
	$(call timed,$(@:.txt=.time)) $(GDS_READ) flow/check/gds_check.py $(CLUSTER)/9_final.gds \
		$(CLUSTER_VIEWS)/vbw_cluster.lef --empty fakeram_256x128 --block vbw_slice=8 > $@ || { cat $@; exit 1; }

$(CLUSTER_VIEWS)/check.txt: $(call view_checks,$(CLUSTER_VIEWS))
	$(call view_summary,$(CLUSTER_VIEWS),vbw_cluster,$(CLUSTER)/$(CLUSTER_VIEW_STAGE).odb)

# Layout picture
$(CLUSTER)/%.png: $(CLUSTER)/%.def flow/lib/picture.tcl
	LEFS="$(CLUSTER_LEFS)" DEF=$< IMAGE=$@ $(PICTURE) flow/lib/picture.tcl > $(CLUSTER)/logs/picture_$*.log 2>&1

# Bump feed points for sign-off, from the grid's M9 straps
cluster-sources: $(CLUSTER)/3_grid.def flow/vbw_cluster/power_sources.py
	python3 flow/vbw_cluster/power_sources.py $< signoff/vbw_cluster.toml

# Floorplan and scan targets
CHECK ?= openroad -exit -no_init -no_splash -threads 1
$(CLUSTER)/reports/check.txt: $(CLUSTER)/$(CLUSTER_PLACED_STAGE).def flow/check/floorplan_check.tcl
	LEFS="$(CLUSTER_LEFS)" CHECK_LEVEL=vbw_cluster CHECK_DEF=$< $(CHECK) flow/check/floorplan_check.tcl > $@ \
		|| { cat $@; exit 1; }
	cat $@

# The check must fail on a placed cluster with one slice turned.
$(CLUSTER)/tests/turned_slice.def: $(CLUSTER)/$(CLUSTER_PLACED_STAGE).def tests/cases/turned_slice/generate.tcl
	@mkdir -p $(@D)
	LEFS="$(CLUSTER_LEFS)" PLACED_DEF=$< BAD_DEF=$@ $(CHECK) tests/cases/turned_slice/generate.tcl \
		> $(CLUSTER)/logs/turned_slice.log 2>&1

cluster-check-test: $(CLUSTER)/tests/turned_slice.def flow/check/floorplan_check.tcl
	if LEFS="$(CLUSTER_LEFS)" CHECK_LEVEL=vbw_cluster CHECK_DEF=$< $(CHECK) flow/check/floorplan_check.tcl \
		> $(CLUSTER)/tests/turned_slice.txt; then cat $(CLUSTER)/tests/turned_slice.txt; exit 1; fi
	cat $(CLUSTER)/tests/turned_slice.txt
	grep -q '^FAIL orientation .*slice 5 is R0' $(CLUSTER)/tests/turned_slice.txt
	grep -q '^FAIL keepouts ' $(CLUSTER)/tests/turned_slice.txt

# Flow gate, on the routed cluster
CLUSTER_GATE_ENV = LEFS="$(CLUSTER_LEFS)" LIBERTY="$(CLUSTER_LIBERTY)" PLATFORM_DIR=$(PLATFORM_DIR) \
	GATE_LEVEL=vbw_cluster GATE_SDC=$(CLUSTER_SDC) GATE_ROUTED=yes \
	GATE_REPORT=$(CLUSTER)/reports/$(CLUSTER_VIEW_STAGE).txt GATE_ROUTE_REPORTS="$(CLUSTER)/reports/8_route.txt $(CLUSTER)/reports/8_eco.txt" \
	GATE_PENDING=signoff/pending

cluster-gate: $(CLUSTER)/$(CLUSTER_VIEW_STAGE).odb $(GATE_SCRIPT) | $(SLOW_LIBERTY)
	@mkdir -p $(GATE)
	$(CLUSTER_GATE_ENV) GATE_DEF=$(CLUSTER)/$(CLUSTER_VIEW_STAGE).def $(CHECK) $(GATE_SCRIPT) > $(GATE)/vbw_cluster.txt \
		|| { cat $(GATE)/vbw_cluster.txt; exit 1; }
	cat $(GATE)/vbw_cluster.txt

cluster-synth: $(CLUSTER)/1_synth.v
cluster-floorplan: $(CLUSTER)/2_floorplan.odb
cluster-grid: $(CLUSTER)/3_grid.odb
cluster-scan: $(CLUSTER)/4_scan.odb
cluster-global: $(CLUSTER)/5_global.odb
cluster-placed: $(CLUSTER)/6_placed.odb
cluster-clock: $(CLUSTER)/7_clock.odb
cluster-groute: $(CLUSTER)/8_groute.odb
cluster-route: $(CLUSTER)/8_route.odb
cluster-eco: $(CLUSTER)/8_eco.odb
cluster-final: $(CLUSTER)/9_final.odb
cluster-gds: $(CLUSTER)/9_final.gds
cluster-views: $(CLUSTER_VIEWS)/check.txt
cluster-picture: $(CLUSTER)/$(CLUSTER_VIEW_STAGE).png
cluster-check: $(CLUSTER)/reports/check.txt
cluster: cluster-final cluster-gds cluster-views cluster-picture cluster-check

# Sign-off of the cluster
cluster-design:
	$(SIGNOFF) run signoff/vbw_cluster.toml --only lock,design
cluster-early: $(CLUSTER)/$(CLUSTER_PLACED_STAGE).def
	$(SIGNOFF) run signoff/vbw_cluster.toml --early $<

.PHONY: cluster cluster-synth cluster-floorplan cluster-grid cluster-scan cluster-global cluster-placed \
	cluster-clock cluster-groute cluster-route cluster-eco cluster-final cluster-gds cluster-views \
	cluster-picture cluster-check cluster-check-test cluster-sources cluster-design cluster-early cluster-gate
