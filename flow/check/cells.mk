# Cell counts by kind, from synthesis to the final database, at each level

CELLS := $(BUILD)/cells
CELL_SCRIPT := flow/check/cell_kinds.tcl
CELL_STAGES := 1_synth 4_scan 6_placed 7_clock 8_route 9_final
cell_source = $(1)/$(if $(filter 1_synth,$(2)),1_synth.v,$(2).odb)

# The databases are read as they stand and are no prerequisites, so a count never starts a layout stage, and a
# missing one stops the count.
$(CELLS)/vbw_slice/%.txt: $(CELL_SCRIPT) FORCE | $(SLOW_LIBERTY)
	@mkdir -p $(@D)
	$(SLICE_ENV) CELL_SOURCE=$(call cell_source,$(SLICE),$*) CELL_REPORT=$@ \
		$(ROUTER) -log $(CELLS)/vbw_slice/$*.log $(CELL_SCRIPT) > /dev/null

$(CELLS)/vbw_cluster/%.txt: $(CELL_SCRIPT) FORCE | $(SLOW_LIBERTY)
	@mkdir -p $(@D)
	$(CLUSTER_ENV) CELL_SOURCE=$(call cell_source,$(CLUSTER),$*) CELL_REPORT=$@ \
		$(ROUTER) -log $(CELLS)/vbw_cluster/$*.log $(CELL_SCRIPT) > /dev/null

# Table of one level: a row a kind, a column a stage
cell_table = awk -v level=$(1) 'FNR == 1 { stage = FILENAME; sub(/.*\//, "", stage); sub(/\.txt$$/, "", stage); \
	  stages[++columns] = stage } \
	/^kind / { title = $$0; sub(/^kind +/, "", title); sub(/ +[0-9]+ +[0-9.]+$$/, "", title); \
	  if (!(title in known)) { known[title] = 1; titles[++rows] = title } cells[title, stage] = $$(NF - 1) } \
	END { printf "%-36s", level; for (i = 1; i <= columns; i++) printf " %9s", stages[i]; print ""; \
	  for (r = 1; r <= rows; r++) { printf "%-36s", titles[r]; \
	    for (i = 1; i <= columns; i++) printf " %9s", cells[titles[r], stages[i]]; print "" } }' $(2)

SLICE_CELL_REPORTS := $(foreach stage,$(CELL_STAGES),$(CELLS)/vbw_slice/$(stage).txt)
CLUSTER_CELL_REPORTS := $(foreach stage,$(CELL_STAGES),$(CELLS)/vbw_cluster/$(stage).txt)

# The placed cluster holds eight slices, so its whole count at each stage is eight slices and the spine.
cell_total = awk -v kind="$(1)" '$$0 ~ "^kind " kind " +[0-9]+ +[0-9.]+$$" { print $$(NF - 1) }'
cell-count: $(SLICE_CELL_REPORTS) $(CLUSTER_CELL_REPORTS)
	{ $(call cell_table,vbw_slice,$(SLICE_CELL_REPORTS)); echo; \
	  $(call cell_table,vbw_cluster,$(CLUSTER_CELL_REPORTS)); \
	  for kind in "standard cells" "standard cells without taps"; do \
	    printf "%-36s" "$${kind/standard cells/eight slices and spine}"; \
	    for stage in $(CELL_STAGES); do \
	      slice=$$($(call cell_total,$$kind) $(CELLS)/vbw_slice/$$stage.txt); \
	      spine=$$($(call cell_total,$$kind) $(CELLS)/vbw_cluster/$$stage.txt); \
	      printf " %9d" $$((8 * slice + spine)); \
	    done; echo; \
	  done; } > $(CELLS)/summary.txt
	cat $(CELLS)/summary.txt

# A count of a database that does not exist must fail and name it.
cell-count-test: $(CELL_SCRIPT) | $(SLOW_LIBERTY)
	@mkdir -p $(CELLS)/test
	if $(SLICE_ENV) CELL_SOURCE=$(CELLS)/test/missing.odb CELL_REPORT=$(CELLS)/test/missing.txt \
		$(ROUTER) -log $(CELLS)/test/missing.log $(CELL_SCRIPT) > /dev/null 2>&1; then exit 1; fi
	grep 'cannot read $(CELLS)/test/missing.odb' $(CELLS)/test/missing.log
	[ ! -f $(CELLS)/test/missing.txt ]

.PHONY: cell-count cell-count-test
