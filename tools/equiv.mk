# Equivalence check and four-state reset simulation
# The Makefile includes this before it sets up the levels, so the rules here depend on its phony
# targets and read its variables in recipes only.

EQUIV := build/equiv
EQUIV_THREADS := 4
EQUIV_CPUS := 0-3
EQUIV_BUDGET_S := 1800
PINNED := taskset -c $(EQUIV_CPUS)

equiv_settings = EQUIV_TOP=$(1) EQUIV_DIR=$(EQUIV)/$(1) EQUIV_THREADS=$(EQUIV_THREADS) \
	EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_LIBERTY="$(SLOW_LIBERTY)"

# Slice: the routed netlist, the last of its flow, against the RTL
equiv-slice-inputs: slice-final
	$(call equiv_settings,vbw_slice) EQUIV_DATABASE=$(SLICE)/9_final.odb EQUIV_STAGES=$(SLICE)/1_synth_stages \
	EQUIV_RTL="$(SLICE_RTL)" EQUIV_PARAMETERS="LANES=$(LANES)" EQUIV_BLACKBOXES="" EQUIV_CLOCKS="core_clk" \
	$(PINNED) tools/equiv/prepare.sh

equiv-slice: equiv-slice-inputs
	$(PINNED) tools/equiv/run.sh $(EQUIV)/vbw_slice

# Cluster: the routed spine, the last netlist of its flow, with the slices as black boxes compared at
# their pins
equiv-cluster-inputs: slice-views cluster-final
	$(call equiv_settings,vbw_cluster) EQUIV_DATABASE=$(CLUSTER)/9_final.odb \
	EQUIV_STAGES=$(CLUSTER)/1_synth_stages EQUIV_RTL="$(CLUSTER_RTL)" EQUIV_PARAMETERS="" \
	EQUIV_BLACKBOXES="vbw_slice" EQUIV_CLOCKS="core_clk fabric_clk" $(PINNED) tools/equiv/prepare.sh

equiv-cluster: equiv-cluster-inputs
	$(PINNED) tools/equiv/run.sh $(EQUIV)/vbw_cluster

equiv: equiv-slice equiv-cluster

# The check must find a slice netlist with one gate changed not equivalent (exit 1).
equiv-test: equiv-slice-inputs
	rm -rf $(EQUIV)/changed_gate
	mkdir -p $(EQUIV)/changed_gate
	cp -r $(EQUIV)/vbw_slice/in $(EQUIV)/vbw_slice/job.yaml $(EQUIV)/changed_gate/
	python3 tests/cases/changed_gate/generate.py $(EQUIV)/vbw_slice/in/netlist.v $(EQUIV)/changed_gate/in/netlist.v
	status=0; $(PINNED) tools/equiv/run.sh $(EQUIV)/changed_gate || status=$$?; [ $$status -eq 1 ]

.PHONY: equiv equiv-slice equiv-slice-inputs equiv-cluster equiv-cluster-inputs equiv-test

# Four-state reset simulation
FOURSTATE := build/fourstate
FOURSTATE_CELLS := $(FOURSTATE)/cells.v
FOURSTATE_MODELS := tb/fakeram_256x128.sv
FOURSTATE_RTL_MODELS := $(FOURSTATE_MODELS) tb/ICGx1_ASAP7_75t_L.sv
SLICE_BENCH := tests/fourstate/vbw_slice_fourstate.sv
CLUSTER_BENCH := tests/fourstate/vbw_cluster_fourstate.sv
fourstate_run = FOURSTATE_THREADS=$(EQUIV_THREADS) $(PINNED) tools/fourstate/run.sh
placed_netlist = DATABASE=$(1) NETLIST=$(2) $(PINNED) laypnr -exit -no_init -no_splash -threads $(EQUIV_THREADS) \
	-log $(2).log tools/equiv/placed_netlist.tcl > /dev/null

# RTL
fourstate-slice:
	$(fourstate_run) vbw_slice_fourstate $(FOURSTATE)/vbw_slice $(SLICE_RTL) $(FOURSTATE_RTL_MODELS) $(SLICE_BENCH)

fourstate-cluster:
	$(fourstate_run) vbw_cluster_fourstate $(FOURSTATE)/vbw_cluster $(CLUSTER_RTL) $(FOURSTATE_RTL_MODELS) \
		$(CLUSTER_BENCH)

fourstate: fourstate-slice fourstate-cluster

# Placed netlists, the cluster's with the placed slice inside
$(FOURSTATE_CELLS): tools/fourstate/cell_models.py
	@mkdir -p $(@D)
	python3 tools/fourstate/cell_models.py $@ $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v

fourstate-slice-netlist: slice-placed $(FOURSTATE_CELLS)
	@mkdir -p $(FOURSTATE)/netlists
	$(call placed_netlist,$(SLICE)/6_placed.odb,$(FOURSTATE)/netlists/vbw_slice.v)
	$(fourstate_run) vbw_slice_fourstate $(FOURSTATE)/vbw_slice_netlist $(FOURSTATE_CELLS) \
		$(FOURSTATE)/netlists/vbw_slice.v $(FOURSTATE_MODELS) $(SLICE_BENCH)

fourstate-cluster-netlist: fourstate-slice-netlist cluster-placed
	$(call placed_netlist,$(CLUSTER)/6_placed.odb,$(FOURSTATE)/netlists/vbw_cluster.v)
	$(fourstate_run) vbw_cluster_fourstate $(FOURSTATE)/vbw_cluster_netlist $(FOURSTATE_CELLS) \
		$(FOURSTATE)/netlists/vbw_cluster.v $(FOURSTATE)/netlists/vbw_slice.v $(FOURSTATE_MODELS) $(CLUSTER_BENCH)

fourstate-netlist: fourstate-slice-netlist fourstate-cluster-netlist

# Bad input: the owed-credit count of the input FIFO left without reset
# Every bench must fail on it. In the cluster's RTL the unknown credit counts meet an if in the spine,
# which the simulator takes as false, so quad_ready stays low instead of unknown and the bench's own
# check that it rises fails.
UNRESET := $(FOURSTATE)/unreset_credit
unreset_rtl = $(subst rtl/vbw_quad_in.sv,$(UNRESET)/vbw_quad_in.sv,$(1))

$(UNRESET)/vbw_quad_in.sv: rtl/vbw_quad_in.sv tests/cases/unreset_credit/generate.py
	@mkdir -p $(@D)
	python3 tests/cases/unreset_credit/generate.py $< $@

fourstate-test: $(UNRESET)/vbw_quad_in.sv
	if $(fourstate_run) vbw_slice_fourstate $(UNRESET)/vbw_slice \
		$(call unreset_rtl,$(SLICE_RTL)) $(FOURSTATE_RTL_MODELS) $(SLICE_BENCH); then exit 1; fi
	grep -q 'quad_credit is x' $(UNRESET)/vbw_slice/simulation.log
	if $(fourstate_run) vbw_cluster_fourstate $(UNRESET)/vbw_cluster \
		$(call unreset_rtl,$(CLUSTER_RTL)) $(FOURSTATE_RTL_MODELS) $(CLUSTER_BENCH); then exit 1; fi
	grep -q 'quad_ready did not rise' $(UNRESET)/vbw_cluster/simulation.log

fourstate-netlist-test: $(UNRESET)/vbw_quad_in.sv fourstate-cluster-netlist
	$(PINNED) $(MAKE) slice-synth SLICE=$(UNRESET)/synthesis SLICE_RTL="$(call unreset_rtl,$(SLICE_RTL))" \
		THREADS=$(EQUIV_THREADS)
	if $(fourstate_run) vbw_slice_fourstate $(UNRESET)/vbw_slice_netlist $(FOURSTATE_CELLS) \
		$(UNRESET)/synthesis/1_synth.v $(FOURSTATE_MODELS) $(SLICE_BENCH); then exit 1; fi
	grep -q 'quad_credit is x' $(UNRESET)/vbw_slice_netlist/simulation.log
	if $(fourstate_run) vbw_cluster_fourstate $(UNRESET)/vbw_cluster_netlist $(FOURSTATE_CELLS) \
		$(FOURSTATE)/netlists/vbw_cluster.v $(UNRESET)/synthesis/1_synth.v $(FOURSTATE_MODELS) $(CLUSTER_BENCH); \
		then exit 1; fi
	grep -q 'quad_ready is x' $(UNRESET)/vbw_cluster_netlist/simulation.log

.PHONY: fourstate fourstate-slice fourstate-cluster fourstate-netlist fourstate-slice-netlist \
	fourstate-cluster-netlist fourstate-test fourstate-netlist-test
