# Scan shift simulation through every chain of the slice and the cluster

SCAN := $(BUILD)/scan
SCAN_CELLS := $(SCAN)/cells.v
SCAN_CHECK := python3 tests/scan/scan_shift.py --simulator tools/scan/run.sh --cells $(SCAN_CELLS) \
	--model tb/fakeram_256x128.sv
SLICE_SCAN_NETLIST ?= $(SLICE)/9_final.v
CLUSTER_SCAN_NETLIST ?= $(CLUSTER)/9_final.v
SLICE_SCAN_ARGS = --top vbw_slice --netlist $(1) --chains 4 --clock core_clk --reset core_rst_n --time-limit 120

$(SCAN_CELLS): tools/fourstate/cell_models.py
	@mkdir -p $(@D)
	python3 tools/fourstate/cell_models.py $@ $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v

scan-slice: $(SLICE_SCAN_NETLIST) $(SCAN_CELLS)
	$(SCAN_CHECK) $(call SLICE_SCAN_ARGS,$(SLICE_SCAN_NETLIST)) --work $(SCAN)/vbw_slice

# The cluster's netlist instantiates the slice, which binds to the slice's own netlist. Until the cluster
# has a rule for its netlist, the check reports a missing file.
scan-cluster: $(SLICE_SCAN_NETLIST) $(SCAN_CELLS) $(wildcard $(CLUSTER_SCAN_NETLIST))
	$(SCAN_CHECK) --top vbw_cluster --netlist $(CLUSTER_SCAN_NETLIST) --netlist $(SLICE_SCAN_NETLIST) --chains 37 \
		--clock core_clk --clock fabric_clk --reset core_rst_n --reset fabric_rst_n --time-limit 600 \
		--work $(SCAN)/vbw_cluster

# Bad input: a slice netlist whose chain 2 takes its middle flop's scan input from chain 1
# The check must fail and name chain 2, both in the trace and in the simulation.
SCAN_CROSSED := $(SCAN)/crossed_chain

$(SCAN_CROSSED)/vbw_slice.v: $(SLICE_SCAN_NETLIST) $(SCAN_CELLS) tests/cases/scan/generate.py tests/scan/chains.py
	@mkdir -p $(@D)
	python3 tests/cases/scan/generate.py --netlist $< --models $(SCAN_CELLS) --models tb/fakeram_256x128.sv \
		--chain 2 --onto 1 --out $@ > $(SCAN_CROSSED)/generate.log
	cat $(SCAN_CROSSED)/generate.log

scan-test: $(SCAN_CROSSED)/vbw_slice.v
	if $(SCAN_CHECK) $(call SLICE_SCAN_ARGS,$<) --work $(SCAN_CROSSED)/check > $(SCAN_CROSSED)/check.txt; then \
		cat $(SCAN_CROSSED)/check.txt; exit 1; fi
	grep -v '^trace' $(SCAN_CROSSED)/check.txt
	grep -q '^chain  2 .* FAIL; begins at scan_in\[1\];.* [1-9][0-9]* mismatches' $(SCAN_CROSSED)/check.txt
	grep -q '^chain  0 .* PASS$$' $(SCAN_CROSSED)/check.txt
	grep -q '^chain  3 .* PASS$$' $(SCAN_CROSSED)/check.txt
	tail -n 1 $(SCAN_CROSSED)/check.txt | grep -q '^scan vbw_slice: FAIL .*(chains [0-9 ]*\b2\b'

scan: scan-slice scan-cluster

.PHONY: scan scan-slice scan-cluster scan-test
