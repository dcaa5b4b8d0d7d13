# Flat timing of the cluster with each slice's own cells and wires

FLAT := $(BUILD)/flat
FLAT_SCRIPT := flow/check/flat_timing.tcl
FLAT_SDC := $(CLUSTER_SDC)

# Inputs
# A % in a SPEF path stands for the corner (SS, TT or FF), so sign-off's own extraction can be named as
# FLAT_SLICE_SPEF=build/signoff/vbw_slice/parasitics/%.spef with FLAT_SLICE_NETLIST=build/signoff/vbw_slice/layout/final.v.
# An empty FLAT_CLUSTER_SPEF is accepted only with FLAT_ESTIMATE=1.
FLAT_CLUSTER_NETLIST ?= $(CLUSTER)/9_final.v
FLAT_CLUSTER_SPEF ?= $(CLUSTER)/9_final.spef
FLAT_SLICE_NETLIST ?= $(SLICE)/9_final.v
FLAT_SLICE_SPEF ?= $(SLICE)/9_final.spef
FLAT_ESTIMATE ?=
FLAT_SLICES := $(foreach index,0 1 2 3 4 5 6 7,u_slice$(index))

FLAT_CORNERS := SS TT FF
FLAT_MODES := func shift
FLAT_RUNS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))
flat_liberty = $(if $(filter SS,$(1)),$(SLOW_LIBERTY),$(if $(filter FF,$(1)),$(FAST_LIBERTY),$(TYPICAL_LIBERTY)))
flat_spefs = $(foreach slice,$(FLAT_SLICES),$(slice)=$(subst %,$(1),$(FLAT_SLICE_SPEF)))

# flat_env corner mode slice-spefs row-file
flat_env = FLAT_CORNER=$(1) SIGNOFF_MODE=$(2) FLAT_LIBERTY="$(call flat_liberty,$(1))" FLAT_SDC=$(FLAT_SDC) \
	FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_CLUSTER_NETLIST=$(FLAT_CLUSTER_NETLIST) \
	FLAT_CLUSTER_SPEF="$(subst %,$(1),$(FLAT_CLUSTER_SPEF))" FLAT_SLICE_SPEFS="$(3)" FLAT_ESTIMATE=$(FLAT_ESTIMATE) \
	FLAT_ROW=$(4)

# One session a corner and mode
# The sessions queue on one lock and never overlap, make -j or not, so that each keeps its memory and its
# threads. A run that stops or crashes leaves no row, which the summary counts as a failure.
FLAT_LOCK := flock $(BUILD)/flat/.memory
flat_words = $(subst _, ,$(1))

$(FLAT)/%.log: $(FLAT_SCRIPT) FORCE | $(SLOW_LIBERTY) $(TYPICAL_LIBERTY) $(FAST_LIBERTY)
	@mkdir -p $(FLAT)
	rm -f $(FLAT)/$*.row
	status=0; $(FLAT_LOCK) env $(call flat_env,$(word 1,$(call flat_words,$*)),$(word 2,$(call flat_words,$*)),$(call \
		flat_spefs,$(word 1,$(call flat_words,$*))),$(FLAT)/$*.row) /usr/bin/time -v -o $(FLAT)/$*.time \
		$(FLAT_TIMING) $(FLAT_SCRIPT) > $@ 2>&1 || status=$$?; echo $$status > $(FLAT)/$*.status
	grep -E '^(FAIL|WARN|PASS|ESTIMATE) flat timing' $@ || tail -3 $@

# Summary of every run, with run time and peak memory; fails if any run failed or left no row.
flat-timing: $(addprefix $(FLAT)/,$(addsuffix .log,$(FLAT_RUNS)))
	{ echo "Flat timing of vbw_cluster, $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo "cluster $(FLAT_CLUSTER_NETLIST), SPEF $(if $(FLAT_CLUSTER_SPEF),$(FLAT_CLUSTER_SPEF),none (estimate))"; \
	  echo "slices $(FLAT_SLICE_NETLIST), SPEF $(FLAT_SLICE_SPEF)"; echo; \
	  echo "         corner mode check  WNS (ps)       TNS (ps)  failing"; \
	  cat $(addprefix $(FLAT)/,$(addsuffix .row,$(FLAT_RUNS))) 2>/dev/null | grep '^timing' || true; echo; \
	  echo "         corner mode class       check  worst (ps)  path"; \
	  cat $(addprefix $(FLAT)/,$(addsuffix .row,$(FLAT_RUNS))) 2>/dev/null | grep '^boundary' || true; echo; \
	  echo "         corner mode clock       sinks     region      pins      min     mean      max     skew"; \
	  cat $(addprefix $(FLAT)/,$(addsuffix .row,$(FLAT_RUNS))) 2>/dev/null | grep '^clock' || true; echo; \
	  echo "         corner mode largest clock slew (ps)"; \
	  cat $(addprefix $(FLAT)/,$(addsuffix .row,$(FLAT_RUNS))) 2>/dev/null | grep '^slew' || true; echo; \
	  echo "run       exit  verdict   wall time  peak memory (GB)"; \
	  for run in $(FLAT_RUNS); do \
	    verdict=$$(sed -n 's/^verdict *[A-Z]* *[a-z]* *//p' $(FLAT)/$$run.row 2>/dev/null); \
	    printf "%-9s %4s  %-8s  %9s  %s\n" $$run "$$(cat $(FLAT)/$$run.status)" "$${verdict:-none}" \
	      "$$(sed -n 's/.*Elapsed (wall clock) time (h:mm:ss or m:ss): //p' $(FLAT)/$$run.time 2>/dev/null)" \
	      "$$(awk '/Maximum resident set size/ {printf "%.1f", $$NF / 1048576}' $(FLAT)/$$run.time 2>/dev/null)"; \
	  done; } > $(FLAT)/summary.txt
	cat $(FLAT)/summary.txt
	for run in $(FLAT_RUNS); do \
	  [ "$$(cat $(FLAT)/$$run.status)" = 0 ] && grep -qE '^verdict .* (PASS|ESTIMATE)$$' $(FLAT)/$$run.row || exit 1; \
	done

# Bad input
# u_slice0's SPEF is read onto u_slice1, so u_slice0 keeps no parasitics. The test passes only if the run fails
# and names u_slice0 as a slice with drivers and no parasitics, while every other slice has all of its own.
FLAT_WRONG_SPEFS = $(subst u_slice0=,u_slice1=,$(call flat_spefs,TT))

flat-timing-test: $(FLAT_SCRIPT) | $(TYPICAL_LIBERTY)
	@mkdir -p $(FLAT)
	status=0; $(FLAT_LOCK) env $(call flat_env,TT,func,$(FLAT_WRONG_SPEFS),) $(FLAT_TIMING) $(FLAT_SCRIPT) \
		> $(FLAT)/wrong_instance.log 2>&1 || status=$$?; \
	grep -E '^(FAIL|PASS|WARN) parasitics|^[A-Z]+ flat timing' $(FLAT)/wrong_instance.log || true; \
	[ $$status -ne 0 ] && \
	grep -qE '^FAIL parasitics +u_slice0: [1-9][0-9]* drivers without parasitics' $(FLAT)/wrong_instance.log && \
	[ "$$(grep -cE '^(PASS|WARN) parasitics +u_slice[1-7]: 0 drivers without parasitics' $(FLAT)/wrong_instance.log)" -eq 7 ] && \
	grep -q '^FAIL flat timing TT func' $(FLAT)/wrong_instance.log

# Netlist of the placed cluster, for flat timing before the cluster routes
# The DEF is read as it stands and is no prerequisite, so this never starts the cluster's layout stages.
flat-placed-netlist:
	@mkdir -p $(FLAT)
	LEFS="$(CLUSTER_LEFS)" PLACED_DEF=$(CLUSTER)/$(CLUSTER_VIEW_STAGE).def PLACED_NETLIST=$(FLAT)/cluster_placed.v \
		$(CHECK) flow/check/placed_netlist.tcl > $(FLAT)/cluster_placed.log 2>&1

.PHONY: flat-timing flat-timing-test flat-placed-netlist
