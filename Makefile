DESIGN = zamora_slm
BUILD = build
SYNTH_DIR = $(BUILD)/synth
FLOW = $(BUILD)/flow
SUMS = $(FLOW)/sums
VIEWS = $(BUILD)/views

RTL ?= $(sort $(wildcard rtl/*.sv))
SDC ?= constraints/func.sdc
N_LANES ?=
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
OPENROAD ?= openroad

include tools/tools.mk

NETLIST = $(SYNTH_DIR)/$(DESIGN).v
export FLOW_HOME PYTHON_EXE N_LANES SYNTH_DIR SYNTH_LEAK_PRICE
export FLOW_BUILD = $(FLOW)
export SDC_FILE = $(SDC)
export RTL_FILES = $(RTL)
export NETLIST

.PHONY: flow synth floorplan place cts route final extract ir-estimate feed-points views handoff check-lef-bad check-floorplan check-floorplan-bad picture clean FORCE
.SECONDARY:

flow: final views check-floorplan

# CONTENT SUMS
# A stage is redone when the sum of one of its inputs changes, not its date.
sum = $(SUMS)$(abspath $(1)).sum
sums = $(foreach file,$(1),$(call sum,$(file)))

$(SUMS)/%.sum: FORCE
	@mkdir -p $(dir $@)
	@md5sum /$* > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Settings are summed by section of flow/config.tcl, so that a stage follows only its own.
sections_synth = COMMON,SYNTHESIS
sections_floorplan = COMMON,FLOORPLAN,POWER GRID,SCAN
sections_place = COMMON,PLACEMENT,SCAN,REPAIR
sections_cts = COMMON,CLOCK TREE,REPAIR
sections_route = COMMON,ROUTING,REPAIR
sections_final = COMMON,FINISH
sections_ir = COMMON,POWER GRID
sections_views = COMMON

$(SUMS)/settings.%.sum: FORCE
	@mkdir -p $(SUMS)
	@awk -v want="$(sections_$*)" 'BEGIN { split(want, names, ",") } /^# [A-Z][A-Z ]*$$/ { section = substr($$0, 3) } { for (i in names) if (section == names[i]) print }' flow/config.tcl | md5sum > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# RUN A LAYOUT STAGE
define layout_stage
	@mkdir -p $(FLOW)/logs
	@echo "$(1): started"
	@start=$$(date +%s); \
	$(LAYOUT) flow/$(1).tcl > $(FLOW)/logs/$(1).log 2>&1 || { tail -30 $(FLOW)/logs/$(1).log; echo "$(1): failed, see $(FLOW)/logs/$(1).log"; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(FLOW)/logs/$(1).time
endef

# SYNTHESIS
synth: $(NETLIST)
$(NETLIST): $(call sums,$(RTL) $(wildcard rtl/*.svh) $(SDC) tools/synth.tcl tools/tools.mk) $(SUMS)/settings.synth.sum
	@test -n "$(RTL)" || { echo "synth: no RTL in rtl/"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: started"
	@start=$$(date +%s); \
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "synth: $$(( $$(date +%s) - start )) s" | tee $(SYNTH_DIR)/synth.time

# LAYOUT
common = flow/common.tcl tools/tools.mk tools/layout_options.tcl $(SDC)

floorplan: $(FLOW)/floorplan.odb
$(call sum,$(NETLIST)): $(NETLIST)
$(FLOW)/floorplan.odb: $(call sums,$(NETLIST) $(common) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl) $(SUMS)/settings.floorplan.sum
	$(call layout_stage,floorplan)

place: $(FLOW)/place.odb
$(call sum,$(FLOW)/floorplan.odb): $(FLOW)/floorplan.odb
$(FLOW)/place.odb: $(call sums,$(FLOW)/floorplan.odb $(common) flow/place.tcl flow/scan.tcl) $(SUMS)/settings.place.sum
	$(call layout_stage,place)

cts: $(FLOW)/cts.odb
$(call sum,$(FLOW)/place.odb): $(FLOW)/place.odb
$(FLOW)/cts.odb: $(call sums,$(FLOW)/place.odb $(common) flow/cts.tcl) $(SUMS)/settings.cts.sum
	$(call layout_stage,cts)

route: $(FLOW)/route.odb
$(call sum,$(FLOW)/cts.odb): $(FLOW)/cts.odb
$(FLOW)/route.odb: $(call sums,$(FLOW)/cts.odb $(common) flow/route.tcl) $(SUMS)/settings.route.sum
	$(call layout_stage,route)

final: $(FLOW)/final.odb
$(call sum,$(FLOW)/route.odb): $(FLOW)/route.odb
$(FLOW)/final.odb: $(call sums,$(FLOW)/route.odb $(common) flow/finish.tcl flow/gds_merge.py) $(SUMS)/settings.final.sum
	$(call layout_stage,finish)

# PARASITICS
# Every timing session after the flow reads this SPEF: the hand-off, its views,
# the clock report and the read-back. It is extracted from the final DEF as
# sign-off extracts, by OpenROAD, which cannot read the router's database.
extract: $(FLOW)/final.spef
$(call sum,$(FLOW)/final.odb): $(FLOW)/final.odb
$(FLOW)/final.spef: $(call sums,$(FLOW)/final.odb flow/extract.tcl) $(SUMS)/settings.final.sum
	@mkdir -p $(FLOW)/logs
	@echo "extract: started"
	@start=$$(date +%s); \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/extract.tcl > $(FLOW)/logs/extract.log 2>&1 || { tail -20 $(FLOW)/logs/extract.log; echo "extract: failed, see $(FLOW)/logs/extract.log"; exit 1; }; \
	echo "extract: $$(( $$(date +%s) - start )) s" | tee $(FLOW)/logs/extract.time

# IR ESTIMATE AND FEED POINTS
# The flow's own drop estimate at each feed pitch; it also places the feed
# points that sign-off takes, which feed-points writes into signoff/.
ir-estimate: $(FLOW)/reports/ir_drop.txt
$(call sum,$(FLOW)/final.spef): $(FLOW)/final.spef
$(FLOW)/reports/ir_drop.txt: $(call sums,$(FLOW)/final.odb $(FLOW)/final.spef $(common) flow/ir_estimate.tcl) $(SUMS)/settings.ir.sum
	$(call layout_stage,ir_estimate)
	@cat $@

feed-points: $(FLOW)/reports/ir_drop.txt
	$(CHECK_PYTHON) scripts/feed_points.py $(FLOW)/reports signoff

# HAND-OFF VIEWS
# Each corner's timing view is written in a session of its own, so that no
# other corner's delays leak into it.
views: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib
$(VIEWS)/$(DESIGN)_%.lib: $(call sums,$(FLOW)/final.odb $(FLOW)/final.spef $(common) flow/views.tcl) $(SUMS)/settings.views.sum
	@mkdir -p $(VIEWS) $(FLOW)/logs
	@VIEW_CORNER=$* VIEW_DIR=$(VIEWS) $(LAYOUT) flow/views.tcl > $(FLOW)/logs/views_$*.log 2>&1 || { tail -20 $(FLOW)/logs/views_$*.log; exit 1; }
	@echo "views: $@"
$(VIEWS)/$(DESIGN).lef: $(VIEWS)/$(DESIGN)_slow.lib

# HAND-OFF
# The views that chip integration takes, gathered in one folder from one routed
# database. Its sums are taken first and checked last, so that a flow run in
# between fails the hand-off, and final.odb and final.spef are never remade from
# here: with final.odb marked old, make would extract the SPEF again.
HANDOFF = $(BUILD)/handoff
HANDOFF_DATABASE = $(addprefix $(FLOW)/final.,odb def v spef gds)
handoff:
	@for file in $(HANDOFF_DATABASE); do test -f $$file || { echo "handoff: no $$file"; exit 1; }; done
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@md5sum $(HANDOFF_DATABASE) > $(HANDOFF)/database.md5
	@$(MAKE) --no-print-directory -o $(FLOW)/final.odb -o $(FLOW)/final.spef views
	cp $(FLOW)/final.gds $(HANDOFF)/$(DESIGN).gds
	cp $(FLOW)/final.v $(HANDOFF)/$(DESIGN).v
	cp $(FLOW)/final.spef $(HANDOFF)/$(DESIGN).spef
	cp $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib $(HANDOFF)/
	@$(MAKE) --no-print-directory -o $(FLOW)/final.odb -o $(FLOW)/final.spef handoff-sdc clock-report
	cp $(REPORTS)/clock_slow.txt $(HANDOFF)/$(DESIGN)_clock_slow.txt
	cp $(REPORTS)/clock_fast.txt $(HANDOFF)/$(DESIGN)_clock_fast.txt
	tclsh scripts/check_lef.tcl $(HANDOFF)/$(DESIGN).lef
	@md5sum --check --quiet $(HANDOFF)/database.md5 || { echo "handoff: the routed database changed during the hand-off"; exit 1; }
	@ls $(HANDOFF)

# The LEF check must refuse an abstract whose outline grew by a site and whose
# clk pin left the west edge: this copy has both, and the target fails if the
# check passes it or fails it on anything else.
check-lef-bad:
	@test -f $(HANDOFF)/$(DESIGN).lef || { echo "check-lef-bad: no $(HANDOFF)/$(DESIGN).lef; run make handoff first"; exit 1; }
	@mkdir -p $(BUILD)/handoff_check/bad
	@awk '/^ *SIZE / { $$2 += 0.054 } /PIN clk$$/ { pin = 1 } pin && /^ *RECT / { $$2 += 20; $$4 += 20; pin = 0 } { print }' \
	  $(HANDOFF)/$(DESIGN).lef > $(BUILD)/handoff_check/bad/moved.lef
	@if tclsh scripts/check_lef.tcl $(BUILD)/handoff_check/bad/moved.lef > $(BUILD)/handoff_check/bad/lef.log; then \
	  echo "check-lef-bad: the check passed a LEF with a moved outline and pin"; exit 1; fi
	@grep -q '^FAIL: outline' $(BUILD)/handoff_check/bad/lef.log && grep -q '^FAIL: pin clk' $(BUILD)/handoff_check/bad/lef.log || \
	  { cat $(BUILD)/handoff_check/bad/lef.log; echo "check-lef-bad: the check failed, but not on the outline and the clk pin"; exit 1; }
	@grep '^FAIL' $(BUILD)/handoff_check/bad/lef.log; echo "check-lef-bad: the moved outline and pin were refused"

# FLOORPLAN CHECK
check-floorplan: $(FLOW)/place.odb
	FLOORPLAN_DEF=$(FLOW)/place.def $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

# The check must refuse a placement with a macro turned upside down and no
# placement blockage over the keep-out: this copy has both, and the target
# fails if the check passes it.
check-floorplan-bad: $(FLOW)/place.odb
	@mkdir -p $(FLOW)/check
	@awk '/^ *- PLACEMENT RECT/ { next } !done && /fakeram_256x128 \+ (FIXED|FIRM|PLACED)/ { sub(/\) [A-Z]+ ;/, ") S ;"); done = 1 } { print }' \
	  $(FLOW)/place.def > $(FLOW)/check/broken.def
	@if FLOORPLAN_DEF=$(FLOW)/check/broken.def $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl > $(FLOW)/check/broken.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a broken DEF"; exit 1; \
	else grep FAIL $(FLOW)/check/broken.log; echo "check-floorplan-bad: the broken DEF was refused"; fi

# PICTURE
picture: runs/$(DESIGN).png
runs/$(DESIGN).png: $(FLOW)/final.odb flow/picture.tcl
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE=$@ $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > $(FLOW)/logs/picture.log 2>&1

clean:
	rm -rf $(SYNTH_DIR) $(FLOW) $(VIEWS)

# TEST CASES
cases:
	python3 model/test_model.py
	python3 model/gen_cases.py

# SIGN-OFF
SIGNOFF_CONFIG = signoff/zamora_slm.toml
SIGNOFF_CORES = 8
# A release run adds the release bars (make signoff SIGNOFF_FLAGS=--release).
# The command refuses --record beside them, so the figures of runs/signoff.csv
# are renewed by a whole run of their own on the same build.
SIGNOFF_FLAGS =

# The early run judges the constraints and taps on the placed design, the
# late one the routed design's placement, macros, grid, wires and slack.
ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/place.def --out $(BUILD)/signoff/ci_early -j $(SIGNOFF_CORES)

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_function -j $(SIGNOFF_CORES)

ci-layout: final
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,slack --out $(BUILD)/signoff/ci_layout -j $(SIGNOFF_CORES)

# The parts run side by side: the function checks beside the flow, the early
# run and the floorplan checks beside the tree and the router. Each signoff run
# and layout stage keeps its own thread count.
CI_JOBS = 4
ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target ci-parts; status=$$?; \
	echo "ci: $$( [ $$status -eq 0 ] && echo passed || echo FAILED ) in $$(( $$(date +%s) - start )) s"; exit $$status

ci-parts: ci-function ci-early check-floorplan check-floorplan-bad xcheck xcheck-bad latency latency-bad ci-layout equivalence

signoff: flow picture clock-report clock-report-bad cell-shares cell-shares-bad scan-sim scan-sim-bad xcheck xcheck-bad latency latency-bad equivalence equivalence-bad handoff handoff-sdc-bad check-lef-bad
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

.PHONY: cases ci ci-parts ci-early ci-function ci-layout signoff handoff

include tools/checks.mk
include scripts/reports.mk
