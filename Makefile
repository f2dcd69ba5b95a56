DESIGN = zamora_slm
BUILD = build
SYNTH_DIR = $(BUILD)/synth
FLOW = $(BUILD)/flow
SUMS = $(FLOW)/sums
VIEWS = $(BUILD)/views

# The patched copy's folders.
ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src
ECO_SYNTH = $(ECO)/synth
ECO_SUMS = $(ECO)/sums
ECO_CHECKS = $(ECO)/checks
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl model tb tests design.json
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_NETLIST = $(ECO_SYNTH)/$(DESIGN).v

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

.PHONY: flow synth floorplan place cts route final extract ir-estimate feed-points views handoff handoff-1.0.1 check-lef-bad check-floorplan check-floorplan-bad clean FORCE

# Nothing is intermediate. With .SECONDARY and no prerequisites, make 4.4 took a
# sum met behind a missing target for an intermediate file and judged the
# stages that list it by the sum's own prerequisite FORCE, which never exists.
.NOTINTERMEDIATE:

flow: final views check-floorplan

# CONTENT SUMS
# A stage is redone when the sum of one of its inputs changes, not its date.
sum = $(SUMS)$(abspath $(1)).sum
sums = $(foreach file,$(1),$(call sum,$(file)))

# The sum is taken while make expands the recipe line, which is marked as
# recursive (+), so that make -n takes it too without printing it and lists
# only the stages that a run would redo. Under make -n a stage's output that
# is not made yet is left unsummed, and a changed sum keeps the one that the
# stages were built from (.built), so that an edit undone after make -n
# redoes nothing. A run drops .built once it has judged the sum.
# $(1) summed file, $(2) command that prints the sum
dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))
take_sum = $(shell set -e; $(if $(dry_run),test -e $(1) || exit 0;) mkdir -p $(dir $@); $(2) > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; \
  elif [ -f $@.built ] && cmp -s $@.new $@.built; then rm $@.new; mv $@.built $@; \
  else $(if $(dry_run),[ ! -f $@ ] || [ -f $@.built ] || cp -p $@ $@.built;) mv $@.new $@; fi; \
  $(if $(dry_run),,rm -f $@.built))$(if $(filter 0,$(.SHELLSTATUS)),,$(error $@: no sum of $(1)))

$(SUMS)/%.sum: FORCE
	+$(call take_sum,/$*,md5sum /$*)

# The patched copy keeps sums of its own, so that it never asks make to rebuild the frozen stages.
eco_sum = $(ECO_SUMS)$(abspath $(1)).sum
eco_sums = $(foreach file,$(1),$(call eco_sum,$(file)))

$(ECO_SUMS)/%.sum: FORCE
	+$(call take_sum,/$*,md5sum /$*)

# Settings are summed by section of flow/config.tcl, so that a stage follows only
# its own. The last section reads a derivative's own settings, which every stage follows.
sections_synth = COMMON,SYNTHESIS,DERIVATIVE
sections_floorplan = COMMON,FLOORPLAN,POWER GRID,SCAN,DERIVATIVE
sections_place = COMMON,PLACEMENT,SCAN,REPAIR,DERIVATIVE
sections_cts = COMMON,CLOCK TREE,REPAIR,DERIVATIVE
sections_route = COMMON,ROUTING,REPAIR,DERIVATIVE
sections_final = COMMON,FINISH,DERIVATIVE
sections_ir = COMMON,POWER GRID,DERIVATIVE
sections_views = COMMON,DERIVATIVE
sections_eco = COMMON,REPAIR,ROUTING,FINISH,DERIVATIVE

section_sum = awk -v want="$(sections_$*)" 'BEGIN { split(want, names, ",") } /^\# [A-Z][A-Z ]*$$/ { section = substr($$0, 3) } { for (i in names) if (section == names[i]) print }' flow/config.tcl | md5sum

$(SUMS)/settings.%.sum: FORCE
	+$(call take_sum,flow/config.tcl,$(section_sum))

# RUN A LAYOUT STAGE
# $(1) stage, $(2) flow folder, $(3) variables that the stage's command is given, $(4) name of the layout
define layout_stage
	@mkdir -p $(2)/logs
	@echo "$(strip $(4) $(1)): started"
	@start=$$(date +%s); \
	$(3) $(LAYOUT) flow/$(1).tcl > $(2)/logs/$(1).log 2>&1 || { tail -30 $(2)/logs/$(1).log; echo "$(strip $(4) $(1)): failed, see $(2)/logs/$(1).log"; exit 1; }; \
	echo "$(strip $(4) $(1)): $$(( $$(date +%s) - start )) s" | tee $(2)/logs/$(1).time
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

# The stages of one layout, from a netlist to the final database and its
# parasitics, each redone when the sum of one of its inputs changes.
# $(1) flow folder, $(2) sums folder, $(3) netlist, $(4) files that every stage
# also follows, $(5) variables that each stage's command is given, $(6) name
define layout_rules
$(2)$(abspath $(3)).sum: $(3)
$(1)/floorplan.odb: $(foreach file,$(3) $(common) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(4),$(2)$(abspath $(file)).sum) $(2)/settings.floorplan.sum
	$$(call layout_stage,floorplan,$(1),$(5),$(6))

$(2)$(abspath $(1)/floorplan.odb).sum: $(1)/floorplan.odb
$(1)/place.odb: $(foreach file,$(1)/floorplan.odb $(common) flow/place.tcl flow/scan.tcl $(4),$(2)$(abspath $(file)).sum) $(2)/settings.place.sum
	$$(call layout_stage,place,$(1),$(5),$(6))

$(2)$(abspath $(1)/place.odb).sum: $(1)/place.odb
$(1)/cts.odb: $(foreach file,$(1)/place.odb $(common) flow/cts.tcl $(4),$(2)$(abspath $(file)).sum) $(2)/settings.cts.sum
	$$(call layout_stage,cts,$(1),$(5),$(6))

$(2)$(abspath $(1)/cts.odb).sum: $(1)/cts.odb
$(1)/route.odb: $(foreach file,$(1)/cts.odb $(common) flow/route.tcl $(4),$(2)$(abspath $(file)).sum) $(2)/settings.route.sum
	$$(call layout_stage,route,$(1),$(5),$(6))

$(2)$(abspath $(1)/route.odb).sum: $(1)/route.odb
$(1)/final.odb: $(foreach file,$(1)/route.odb $(common) flow/finish.tcl flow/gds_merge.py $(4),$(2)$(abspath $(file)).sum) $(2)/settings.final.sum
	$$(call layout_stage,finish,$(1),$(5),$(6))

# PARASITICS
# Every timing session after the flow reads this SPEF: the hand-off, its views,
# the clock report and the read-back. It is extracted from the final DEF as
# sign-off extracts, by OpenROAD, which cannot read the router's database.
$(2)$(abspath $(1)/final.odb).sum: $(1)/final.odb
$(1)/final.spef: $(foreach file,$(1)/final.odb flow/extract.tcl $(4),$(2)$(abspath $(file)).sum) $(2)/settings.final.sum
	@mkdir -p $(1)/logs
	@echo "$(strip $(6) extract): started"
	@start=$$$$(date +%s); \
	$(5) $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/extract.tcl > $(1)/logs/extract.log 2>&1 || { tail -20 $(1)/logs/extract.log; echo "$(strip $(6) extract): failed, see $(1)/logs/extract.log"; exit 1; }; \
	echo "$(strip $(6) extract): $$$$(( $$$$(date +%s) - start )) s" | tee $(1)/logs/extract.time

# IR ESTIMATE
# The flow's own drop estimate at each feed pitch; it also places the feed
# points that sign-off takes, which feed-points writes into signoff/.
$(2)$(abspath $(1)/final.spef).sum: $(1)/final.spef
$(1)/reports/ir_drop.txt: $(foreach file,$(1)/final.odb $(1)/final.spef $(common) flow/ir_estimate.tcl $(4),$(2)$(abspath $(file)).sum) $(2)/settings.ir.sum
	$$(call layout_stage,ir_estimate,$(1),$(5),$(6))
	@cat $$@
endef

$(eval $(call layout_rules,$(FLOW),$(SUMS),$(NETLIST),,,))

floorplan: $(FLOW)/floorplan.odb
place: $(FLOW)/place.odb
cts: $(FLOW)/cts.odb
route: $(FLOW)/route.odb
final: $(FLOW)/final.odb
extract: $(FLOW)/final.spef
ir-estimate: $(FLOW)/reports/ir_drop.txt

# FEED POINTS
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
# database: make handoff takes the standard grade's, and make handoff-1.0.1
# release 1.0.1's, from the frozen database. The database's sums are taken
# first and checked last, so that a flow run in between fails the hand-off.
# Each hand-off brings its database up to date first; the recipe then writes
# the views and clock reports by their commands and calls no make target that
# has the database among its prerequisites, since a sub-make that judged it
# again remade a database during a release run (its SPEF and GDS then differed
# in their dates, and the closing check refused them). The read-back compares
# with the figures of the same database's sign-off run.
# The database's sums go into the hand-off folder last, as database.md5, once
# they are found unchanged. That file is the target of each hand-off's rule, so
# that a hand-off is redone when its database or a file that it reads changes,
# and a target that reads a hand-off names it and waits for a complete one.
# $(1) database folder, $(2) views folder, $(3) clock report folder,
# $(4) hand-off folder, $(5) read-back folder, $(6) sign-off figures,
# $(7) variables that every session is given, $(8) folder of the sign-off SDCs
# (constraints/ if none is named).
handoff_database = $(addprefix $(1)/final.,odb def v spef gds)
handoff_inputs = $(common) flow/config.tcl flow/views.tcl constraints/shift.sdc scripts/handoff_sdc.sh scripts/handoff_sdc.tcl \
  scripts/port_slacks.tcl scripts/handoff_compare.tcl scripts/clock_report.tcl scripts/check_lef.tcl
define handoff_recipe
	@for file in $(call handoff_database,$(1)); do test -f $$file || { echo "handoff: no $$file"; exit 1; }; done
	@rm -rf $(4) && mkdir -p $(4) $(5) $(2) $(3) $(1)/logs
	@md5sum $(call handoff_database,$(1)) > $(5)/database.md5
	@for corner in slow fast; do \
	  $(7) FLOW_BUILD=$(1) VIEW_CORNER=$$corner VIEW_DIR=$(2) $(LAYOUT) flow/views.tcl > $(1)/logs/views_$$corner.log 2>&1 || \
	    { tail -20 $(1)/logs/views_$$corner.log; echo "handoff: the views at $$corner failed"; exit 1; }; \
	  echo "handoff: views at $$corner in $(2)"; \
	done
	cp $(1)/final.gds $(4)/$(DESIGN).gds
	cp $(1)/final.v $(4)/$(DESIGN).v
	cp $(1)/final.spef $(4)/$(DESIGN).spef
	cp $(2)/$(DESIGN).lef $(2)/$(DESIGN)_slow.lib $(2)/$(DESIGN)_fast.lib $(4)/
	@$(7) $(MAKE) --no-print-directory HANDOFF=$(4) HANDOFF_CHECK=$(5) SIGNOFF_TIMING=$(6) $(if $(8),HANDOFF_CONSTRAINTS=$(8)) handoff-sdc
	@$(call clock_report_run,$(1)/final.def,$(1)/final.spef,$(3),$(7)); \
	[ $$status -eq 0 ] || { echo "handoff: the clock report failed"; exit 1; }
	cp $(3)/clock_slow.txt $(4)/$(DESIGN)_clock_slow.txt
	cp $(3)/clock_fast.txt $(4)/$(DESIGN)_clock_fast.txt
	$(strip $(7) tclsh scripts/check_lef.tcl $(4)/$(DESIGN).lef)
	@md5sum --check --quiet $(5)/database.md5 || { echo "handoff: the routed database changed during the hand-off"; exit 1; }
	@cp $(5)/database.md5 $(4)/database.md5
	@ls $(4)
endef

# Each hand-off's rule names its folders in full, since the sub-make in
# signoff-1.0.1 sets HANDOFF and HANDOFF_CHECK to release 1.0.1's. The
# standard grade's hand-off (make handoff) has its rule with that grade's layout.
HANDOFF_STD = $(BUILD)/handoff
HANDOFF_1_0_1 = $(BUILD)/handoff_1.0.1
READBACK = $(BUILD)/handoff_check
HANDOFF = $(HANDOFF_STD)

handoff-1.0.1: $(HANDOFF_1_0_1)/database.md5
$(HANDOFF_1_0_1)/database.md5: $(call sums,$(FLOW)/final.odb $(FLOW)/final.spef $(handoff_inputs) runs/signoff_timing.csv)
	$(call handoff_recipe,$(FLOW),$(VIEWS),$(REPORTS),$(HANDOFF_1_0_1),$(READBACK)_1.0.1,runs/signoff_timing.csv)

# The LEF check must refuse an abstract whose outline grew by a site and whose
# clk pin left the west edge: this copy has both, and the target fails if the
# check passes it or fails it on anything else.
# $(1) hand-off folder, $(2) folder of the copy, $(3) variables that the check is given
define check_lef_bad_recipe
	@test -f $(1)/database.md5 || { echo "$@: no complete hand-off in $(1)"; exit 1; }
	@mkdir -p $(2)
	@awk '/^ *SIZE / { $$2 += 0.054 } /PIN clk$$/ { pin = 1 } pin && /^ *RECT / { $$2 += 20; $$4 += 20; pin = 0 } { print }' \
	  $(1)/$(DESIGN).lef > $(2)/moved.lef
	@if $(3) tclsh scripts/check_lef.tcl $(2)/moved.lef > $(2)/lef.log; then \
	  echo "$@: the check passed a LEF with a moved outline and pin"; exit 1; fi
	@grep -q '^FAIL: outline' $(2)/lef.log && grep -q '^FAIL: pin clk' $(2)/lef.log || \
	  { cat $(2)/lef.log; echo "$@: the check failed, but not on the outline and the clk pin"; exit 1; }
	@grep '^FAIL' $(2)/lef.log; echo "$@: the moved outline and pin were refused"
endef

check-lef-bad: $(HANDOFF)/database.md5
	$(call check_lef_bad_recipe,$(HANDOFF),$(HANDOFF_CHECK)/lef_bad)

# FLOORPLAN CHECK
# $(1) DEF, $(2) variables that the check is given
floorplan_check = $(strip FLOORPLAN_DEF=$(1) $(2) $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl)

check-floorplan: $(FLOW)/place.odb
	$(call floorplan_check,$(FLOW)/place.def)

# The check must refuse a placement with no placement blockage over the
# keep-out and a macro turned upside down (N and FS, FN and S swapped). This
# copy has both, and the target fails unless the check ends with its verdict
# and fails on these two and nothing else.
floorplan_bad = $(FLOW)/check
check-floorplan-bad: $(FLOW)/place.odb
	@mkdir -p $(floorplan_bad)
	@awk -v flipped=$(floorplan_bad)/flipped.txt ' \
	  /^ *- PLACEMENT RECT/ { removed = 1; next } \
	  !flip && /fakeram_256x128 \+ (FIXED|FIRM|PLACED) \( -?[0-9]+ -?[0-9]+ \) (N|S|FN|FS) ;/ { \
	    split("N FS FS N S FN FN S", mirror, " "); \
	    for (i = 1; i < 8; i += 2) if ($$10 == mirror[i]) { $$10 = mirror[i + 1]; break } \
	    print $$2 > flipped; flip = 1 } \
	  { print } \
	  END { exit !(removed && flip) }' $(FLOW)/place.def > $(floorplan_bad)/broken.def || \
	  { echo "check-floorplan-bad: no blockage to remove or macro to turn in $(FLOW)/place.def"; exit 1; }
	@if $(call floorplan_check,$(floorplan_bad)/broken.def) > $(floorplan_bad)/broken.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a broken DEF"; exit 1; fi
	@macro=$$(tr -d '\\' < $(floorplan_bad)/flipped.txt); tr -d '\\' < $(floorplan_bad)/broken.log > $(floorplan_bad)/failures.log; \
	verdict=$$(sed -n -E 's/^check_floorplan: ([0-9]+) failures in .*/\1/p' $(floorplan_bad)/failures.log); \
	[ -n "$$verdict" ] || { tail -5 $(floorplan_bad)/failures.log; echo "check-floorplan-bad: the check ended without its verdict"; exit 1; }; \
	grep -q '^FAIL: no placement blockage covers the keep-out ' $(floorplan_bad)/failures.log && \
	grep -q -F "FAIL: $$macro in the " $(floorplan_bad)/failures.log && \
	[ $$verdict -eq 2 ] && [ $$(grep -c '^FAIL' $(floorplan_bad)/failures.log) -eq 2 ] || \
	  { grep '^FAIL' $(floorplan_bad)/failures.log; echo "check-floorplan-bad: the check did not fail on exactly the keep-out blockage and $$macro ($$verdict failures)"; exit 1; }; \
	grep '^FAIL' $(floorplan_bad)/failures.log; echo "check-floorplan-bad: the missing blockage and the turned macro were refused, and nothing else"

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

ci-parts: ci-function ci-early check-floorplan check-floorplan-bad xcheck xcheck-bad latency latency-bad ci-layout equivalence \
  ci-std-function race race-bad bench-four-state bench-random ci-std ci-compact ci-fast

# The function checks of the patched copy, which every delivered layout shares.
ci-std-function: eco-source
	signoff run $(STD_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_std_function -j $(SIGNOFF_CORES)

# make signoff (with the standard grade's layout) signs off the standard grade;
# make signoff-1.0.1 signs off the frozen database as release 1.0.1.
signoff-1.0.1: flow clock-report clock-report-bad cell-shares cell-shares-bad scan-sim scan-sim-bad xcheck xcheck-bad latency latency-bad equivalence equivalence-bad handoff-1.0.1
	@$(MAKE) --no-print-directory HANDOFF=$(HANDOFF_1_0_1) HANDOFF_CHECK=$(READBACK)_1.0.1 SIGNOFF_TIMING=runs/signoff_timing.csv handoff-sdc-bad check-lef-bad
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

.PHONY: cases ci ci-parts ci-early ci-function ci-layout ci-std-function signoff signoff-1.0.1 handoff

include tools/checks.mk
include scripts/reports.mk

# PATCHED COPY
# The frozen database stays as make builds it. The revisions after it patch a
# copy of the sources in build/eco/src (eco/rev_1_1.patch, then
# eco/rev_1_2.patch), and that copy is synthesized for the delivered layouts.

.PHONY: eco-source eco-synth eco-xcheck eco-latency

# PATCHED SOURCES
# A patch must apply exactly: any fuzz, offset or reject stops the target. The
# synthesis script and the equivalence reference take include files from rtl/,
# so a patch that changes one is refused too.
# The list of patches is summed too, so that going back to an earlier list
# copies the sources again.
$(ECO_SUMS)/patch_list.sum: FORCE
	+$(call take_sum,Makefile,echo '$(abspath $(ECO_PATCHES))' | md5sum)

eco-source: $(ECO_SRC)/patches.md5
$(ECO_SRC)/patches.md5: $(ECO_SUMS)/patch_list.sum $(call eco_sums,$(ECO_PATCHES) scripts/eco_design.py $(shell find $(ECO_COPIED) -type f))
	@test -n "$(ECO_PATCHES)" || { echo "eco-source: no patch in eco/"; exit 1; }
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for file in $(ECO_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(ECO_SRC) < $$file > $(ECO_SRC)/patch.log 2>&1; status=$$?; \
	  cat $(ECO_SRC)/patch.log; \
	  if [ $$status -ne 0 ] || grep -q -E "^Hunk|offset|fuzz|FAILED|reversed|ignored" $(ECO_SRC)/patch.log; then \
	    echo "eco-source: $$file does not apply cleanly"; exit 1; fi; \
	done
	@for file in rtl/*.svh; do cmp -s $$file $(ECO_SRC)/$$file || { echo "eco-source: the patches change $$file"; exit 1; }; done
	@$(CHECK_PYTHON) scripts/eco_design.py $(ECO_SRC)
	@md5sum $(ECO_PATCHES) > $@
	@echo "eco-source: $(words $(ECO_PATCHES)) patch(es) applied in $(ECO_SRC)"

# RESYNTHESIS
# The frozen synthesis script on the patched RTL. The standard grade and the
# compact lay out its netlist, and its stages give their equivalence hints.
eco-synth: $(ECO_NETLIST)
$(call eco_sums,$(ECO_RTL)): $(ECO_SRC)/patches.md5
$(ECO_NETLIST): $(call eco_sums,$(ECO_RTL) $(wildcard rtl/*.svh) $(SDC) tools/synth.tcl tools/tools.mk flow/config.tcl)
	@mkdir -p $(ECO_SYNTH)
	@echo "eco-synth: started"
	@start=$$(date +%s); \
	SYNTH_DIR=$(ECO_SYNTH) RTL_FILES="$(ECO_RTL)" $(SYNTHESIZE) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH)/synth.log; exit 1; }; \
	echo "eco-synth: $$(( $$(date +%s) - start )) s" | tee $(ECO_SYNTH)/synth.time

# RTL CHECKS
# The four-state reset check and the latency bounds on the patched RTL, with
# the copy's benches and cases.
eco-xcheck: BENCH_DIR = $(ECO_SRC)/tb
eco-xcheck: eco-source
	@mkdir -p $(ECO_CHECKS)/xcheck
	@if $(call xcheck_run,$(ECO_SRC),$(ECO_CHECKS)/xcheck/sim.log); then echo "eco-xcheck: passed"; \
	else grep "XCHECK" $(ECO_CHECKS)/xcheck/sim.log | head -20; echo "eco-xcheck: FAILED, see $(ECO_CHECKS)/xcheck/sim.log"; exit 1; fi

eco-latency: BENCH_DIR = $(ECO_SRC)/tb
eco-latency: BENCH_CASES = +cases=$(ECO_SRC)/tests/cases
eco-latency: eco-source
	@mkdir -p $(ECO_CHECKS)/latency
	@for name in $(LATENCY_CASES); do \
	  if $(call latency_run,$(ECO_SRC),$$name,$(ECO_CHECKS)/latency/$$name.log); then \
	    echo "eco-latency ($$name): $$(grep '^LATENCY PASS' $(ECO_CHECKS)/latency/$$name.log | sed 's/^LATENCY PASS //')"; \
	  else grep -m 3 "LATENCY FAIL\|BENCH FAIL" $(ECO_CHECKS)/latency/$$name.log; echo "eco-latency: FAILED, see $(ECO_CHECKS)/latency/$$name.log"; exit 1; fi; \
	done

# COMPACT DERIVATIVE
# zamora_slm_compact lays out revision 1.1's synthesized netlist again in a
# smaller outline, under build/compact. Its own settings (flow/compact.tcl) are
# read after the shared ones, and it keeps sums of its own, so that a change of
# its settings asks for no stage of the released databases, while a change of a
# shared setting or script asks for both.
COMPACT = $(BUILD)/compact
COMPACT_FLOW = $(COMPACT)/flow
COMPACT_SUMS = $(COMPACT)/sums
COMPACT_SETTINGS = flow/compact.tcl
COMPACT_ENV = FLOW_BUILD=$(COMPACT_FLOW) FLOW_SETTINGS=$(COMPACT_SETTINGS) NETLIST=$(ECO_NETLIST)

$(COMPACT_SUMS)/%.sum: FORCE
	+$(call take_sum,/$*,md5sum /$*)

$(COMPACT_SUMS)/settings.%.sum: FORCE
	+$(call take_sum,flow/config.tcl,$(section_sum))

$(eval $(call layout_rules,$(COMPACT_FLOW),$(COMPACT_SUMS),$(ECO_NETLIST),$(COMPACT_SETTINGS),$(COMPACT_ENV),compact))

.PHONY: compact-flow compact-place compact-feed-points

compact-place: $(COMPACT_FLOW)/place.odb
compact-flow: $(COMPACT_FLOW)/final.odb $(COMPACT_FLOW)/final.spef

# The compact's feed points, in a folder of their own under signoff/.
compact-feed-points: $(COMPACT_FLOW)/reports/ir_drop.txt
	@mkdir -p signoff/compact
	$(CHECK_PYTHON) scripts/feed_points.py $(COMPACT_FLOW)/reports signoff/compact

# CHECKS OF A DERIVATIVE LAYOUT
# Recipes that the own checks of the compact and of the 1.50 GHz grade share.

# The floorplan check on the placed and the final DEF.
# $(1) flow folder, $(2) variables that the check is given, $(3) target that makes the layout
define layout_floorplan_recipe
	@test -f $(1)/final.def || { echo "$@: no $(1)/final.def; run make $(3) first"; exit 1; }
	$(call floorplan_check,$(1)/place.def,$(2))
	$(call floorplan_check,$(1)/final.def,$(2))
endef

# Scan shift through every chain of the final netlist.
# $(1) flow folder, $(2) folder of the run, $(3) target that makes the layout
define layout_scan_recipe
	@test -f $(1)/final.v || { echo "$@: no $(1)/final.v; run make $(3) first"; exit 1; }
	@$(call scan_run,$(1)/final.v,$(2)); \
	if [ $$status -ne 0 ]; then echo "$@: FAILED, see $(2)"; exit 1; fi; echo "$@: passed"
endef

# The final netlist against revision 1.1's patched RTL. The target sets
# EQUIVALENCE_STAGES to the synthesis that hints it.
# $(1) flow folder, $(2) folder of the run, resolved, $(3) target that makes the layout
define layout_equivalence_recipe
	@test -f $(1)/final.v || { echo "$@: no $(1)/final.v; run make $(3) first"; exit 1; }
	@$(call equivalence_run,$(1)/final.v,$(2)); \
	if [ $$status -ne 0 ]; then echo "$@: FAILED, see $(2)/run.log"; exit 1; fi; echo "$@: passed"
endef

# Scan shift, clock report, cell shares and equivalence on a layout's final
# database, each with its refusal run.
# $(1) name, which prefixes the targets, $(2) flow folder, $(3) checks folder,
# $(4) reports folder, $(5) variables that each session is given, $(6)
# synthesized netlist, beside whose stages folder it lies, $(7) the checks
# folder resolved, for the equivalence
define layout_check_rules
$(1)-scan: $(CHECKS)/models/cells.v $(2)/final.odb
	$$(call layout_scan_recipe,$(2),$(3)/scan,$(1)-flow)

$(1)-scan-bad: $(CHECKS)/models/cells.v $(2)/final.odb
	$$(call scan_bad_recipe,$(2)/final.v,$(3)/scan_bad,3 4)

$(1)-clock-report: $(2)/final.spef
	@$$(call clock_report_run,$(2)/final.def,$(2)/final.spef,$(4),$(5)); exit $$$$status

$(1)-clock-report-bad: $(2)/final.spef
	$$(call clock_report_bad_recipe,$(2)/final.def,$(2)/final.spef,$(4)/bad,$(5))

$(1)-cell-shares: $(2)/final.odb
	@$$(call cell_shares_run,$(2)/final.def,$(4),$(5)); exit $$$$status

$(1)-cell-shares-bad: $(2)/final.odb
	$$(call cell_shares_bad_recipe,$(2)/final.def,$(4)/bad,$(5))

$(1)-equivalence $(1)-equivalence-bad: DESIGN_FILES := $$(addprefix $(ECO_SRC)/,$$(DESIGN_FILES))
$(1)-equivalence $(1)-equivalence-bad: EQUIVALENCE_STAGES = $(dir $(6))stages
$(1)-equivalence: $(6) $(2)/final.odb
	$$(call layout_equivalence_recipe,$(2),$(7)/equivalence,$(1)-flow)

$(1)-equivalence-bad: $(6) $(2)/final.odb
	$$(call equivalence_bad_recipe,$(2)/final.v,$(7))
endef

# The check must refuse a die one site wider than release 1.1.1's and a north
# bank that stands past the core's top edge, as place_macro left the 1.50 GHz
# grade's first trial. This copy of the final DEF has the die grown east by
# 54 nm and the first north RE bank lifted by one row, and the target fails
# unless the check ends with its verdict and fails on these two and nothing else.
# $(1) flow folder, $(2) folder of the copy, $(3) variables that the check is given
define outline_bad_recipe
	@mkdir -p $(2)
	@awk -v grow=54 -v lift=270 -v lifted=$(2)/lifted.txt ' \
	  /^DIEAREA / { $$7 += grow; grown = 1 } \
	  !moved && /fakeram_256x128 \+ (FIXED|FIRM|PLACED) \( -?[0-9]+ -?[0-9]+ \) (S|FS) ;/ { $$8 += lift; print $$2 > lifted; moved = 1 } \
	  { print } \
	  END { exit !(grown && moved) }' $(1)/final.def > $(2)/broken.def || \
	  { echo "$@: no die or north bank to change in $(1)/final.def"; exit 1; }
	@if $(call floorplan_check,$(2)/broken.def,$(3)) > $(2)/broken.log 2>&1; then \
	  echo "$@: the check passed a broken DEF"; exit 1; fi
	@macro=$$(tr -d '\\' < $(2)/lifted.txt); tr -d '\\' < $(2)/broken.log > $(2)/failures.log; \
	verdict=$$(sed -n -E 's/^check_floorplan: ([0-9]+) failures in .*/\1/p' $(2)/failures.log); \
	[ -n "$$verdict" ] || { tail -5 $(2)/failures.log; echo "$@: the check ended without its verdict"; exit 1; }; \
	grep -q '^FAIL: die is [0-9.]* x [0-9.]* um, not ' $(2)/failures.log && \
	grep -q -F "FAIL: $$macro reaches past the core " $(2)/failures.log && \
	[ $$verdict -eq 2 ] && [ $$(grep -c '^FAIL' $(2)/failures.log) -eq 2 ] || \
	  { grep '^FAIL' $(2)/failures.log; echo "$@: the check did not fail on exactly the die and $$macro ($$verdict failures)"; exit 1; }; \
	grep '^FAIL' $(2)/failures.log; echo "$@: the wider die and the lifted bank were refused, and nothing else"
endef

# Release 1.1.1 kept release 1.0.1's pins, so a layout in its outline is held
# to release 1.0.1's hand-off abstract: every signal pin where it is, with its
# layer and shape.
PINS_REFERENCE = $(HANDOFF_1_0_1)/database.md5
pins_reference_lef = $(dir $(PINS_REFERENCE))$(DESIGN).lef

# $(1) abstract, $(2) variables that the check is given
define pins_recipe
	$(2) tclsh scripts/check_lef.tcl $(1) $(pins_reference_lef)
endef

# The check must refuse a pin moved by one track along its edge. This copy of
# the abstract has tmr_slot 48 nm to the east, still on the north edge and its
# layer, and the target fails unless the check fails on that pin and nothing else.
# $(1) abstract, $(2) folder of the copy, $(3) variables that the check is given
define pins_bad_recipe
	@mkdir -p $(2)
	@awk -v pin=tmr_slot -v shift=0.048 ' \
	  $$1 == "PIN" && $$2 == pin { inside = 1 } \
	  inside && $$1 == "RECT" { $$2 += shift; $$4 += shift; moved = 1 } \
	  inside && $$1 == "END" && $$2 == pin { inside = 0 } \
	  { print } \
	  END { exit !moved }' $(1) > $(2)/moved.lef || \
	  { echo "$@: no tmr_slot shape in $(1)"; exit 1; }
	@if $(3) tclsh scripts/check_lef.tcl $(2)/moved.lef $(pins_reference_lef) > $(2)/pins.log 2>&1; then \
	  echo "$@: the check passed a LEF with tmr_slot moved"; exit 1; fi
	@log=$(2)/pins.log; \
	grep -q '^check_lef: .* fails 1 checks$$' $$log && [ $$(grep -c '^FAIL' $$log) -eq 1 ] && grep -q '^FAIL: pin tmr_slot: shapes ' $$log || \
	  { grep -E '^FAIL|^check_lef' $$log | head -20; echo "$@: the check did not fail on exactly the moved tmr_slot"; exit 1; }; \
	grep '^FAIL' $$log; echo "$@: the moved tmr_slot was refused, and nothing else"
endef

# The floorplan check and the early sign-off run on the placed DEF.
# $(1) flow folder, $(2) variables that the check is given, $(3) sign-off
# configuration, $(4) folder of the early run under build/signoff
define placement_checks_recipe
	$(call floorplan_check,$(1)/place.def,$(2))
	signoff run $(3) --early $(1)/place.def --out $(BUILD)/signoff/$(4) -j $(SIGNOFF_CORES)
endef

# The checks on the patched RTL, which every delivered layout shares.
PATCHED_CHECKS = eco-latency latency-bad eco-xcheck xcheck-bad race race-bad bench-four-state bench-random

# The layout picture of the final DEF.
# $(1) flow folder, $(2) variables that the session is given
define layout_picture_recipe
	@mkdir -p runs $(1)/logs
	QT_QPA_PLATFORM=offscreen $(2) PICTURE_DEF=$(1)/final.def PICTURE=$@ $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl \
	  > $(1)/logs/picture.log 2>&1 && test -s $@ || { tail -20 $(1)/logs/picture.log; echo "picture: no $@"; exit 1; }
endef

# COMPACT CHECKS
# The compact's own checks, each with a run on a broken copy that must fail:
# floorplan, scan shift and equivalence on its layout, its clock report and
# cell shares, and its hand-off. The checks on revision 1.1's RTL are the ECO's.
COMPACT_CHECKS = $(COMPACT)/checks
COMPACT_REPORTS = $(COMPACT)/reports
COMPACT_SIGNOFF_CONFIG = signoff/zamora_slm_compact.toml
compact_sums = $(foreach file,$(1),$(COMPACT_SUMS)$(abspath $(file)).sum)

.PHONY: compact-floorplan compact-floorplan-bad compact-scan compact-scan-bad compact-clock-report compact-clock-report-bad \
  compact-cell-shares compact-cell-shares-bad compact-equivalence compact-equivalence-bad handoff-compact \
  compact-handoff-sdc-bad compact-check-lef-bad compact-picture compact-checks signoff-compact ci-compact

# FLOORPLAN
# The outline targets are the compact's own, from its settings.
compact-floorplan: $(COMPACT_FLOW)/final.odb
	$(call layout_floorplan_recipe,$(COMPACT_FLOW),$(COMPACT_ENV),compact-flow)

# The check must refuse an outline grown north by 20 rows, whose die is then
# over its area and whose core is off its aspect, and a macro mirrored across
# its row, whose pins then face away from the band. This copy of the final DEF
# has all three (a row added above the core, the die grown with it, the first
# macro mirrored), and the target fails unless the check fails on each.
compact_floorplan_bad = $(COMPACT_CHECKS)/floorplan_bad
compact-floorplan-bad: $(COMPACT_FLOW)/final.odb
	@mkdir -p $(compact_floorplan_bad)
	@awk -v grow=20 -v flipped=$(compact_floorplan_bad)/flipped.txt ' \
	  NR == FNR { if (!/^ROW /) { if (rows) nextfile; next } \
	    rows = 1; y = $$5 + 0; \
	    if (top == "" || y > top) { top = y; line = $$0 } \
	    if (low == "" || y < low) { above = low; low = y } else if (y > low && (above == "" || y < above)) above = y; \
	    next } \
	  FNR == 1 { pitch = above - low; if (pitch <= 0) exit 1 } \
	  /^DIEAREA / { $$8 += grow * pitch } \
	  in_rows && !/^ROW / { saved = $$0; $$0 = line; $$2 = "ROW_GROWN"; $$5 = top + grow * pitch; print; $$0 = saved; in_rows = 0; added = 1 } \
	  /^ROW / { in_rows = 1 } \
	  !flip && /fakeram[^ ]* \+ (FIXED|FIRM|PLACED) \( -?[0-9]+ -?[0-9]+ \) (N|S|FN|FS) ;/ { \
	    split("N FS FS N S FN FN S", mirror, " "); \
	    for (i = 1; i < 8; i += 2) if ($$10 == mirror[i]) { $$10 = mirror[i + 1]; break } \
	    print $$2 > flipped; flip = 1 } \
	  { print } \
	  END { exit !(pitch > 0 && added && flip) }' $(COMPACT_FLOW)/final.def $(COMPACT_FLOW)/final.def > $(compact_floorplan_bad)/broken.def || \
	  { echo "compact-floorplan-bad: no broken copy of $(COMPACT_FLOW)/final.def"; exit 1; }
	@if $(call floorplan_check,$(compact_floorplan_bad)/broken.def,$(COMPACT_ENV)) > $(compact_floorplan_bad)/broken.log 2>&1; then \
	  echo "compact-floorplan-bad: the check passed a broken DEF"; exit 1; fi
	@macro=$$(tr -d '\\' < $(compact_floorplan_bad)/flipped.txt); log=$(compact_floorplan_bad)/broken.log; \
	grep -q '^FAIL: die area .* is over' $$log && grep -q '^FAIL: core aspect ' $$log && tr -d '\\' < $$log | grep -q -F "FAIL: $$macro in the " || \
	  { grep -E '^FAIL|check_floorplan' $$log; echo "compact-floorplan-bad: the check failed, but not on the die area, the core aspect and $$macro"; exit 1; }; \
	grep -E '^FAIL: (die area|core aspect|.* row is )' $$log; echo "compact-floorplan-bad: the grown outline and the mirrored macro were refused"

# SCAN SHIFT, CLOCK REPORT, CELL SHARES AND EQUIVALENCE
# The equivalence is hinted by the synthesis of revision 1.1, whose netlist the compact lays out.
compact_equivalence_folder = $(shell readlink -f $(BUILD))/compact/checks
$(eval $(call layout_check_rules,compact,$(COMPACT_FLOW),$(COMPACT_CHECKS),$(COMPACT_REPORTS),$(COMPACT_ENV),$(ECO_NETLIST),$(compact_equivalence_folder)))

# HAND-OFF
# The compact's views from its own database. The read-back compares with the
# timing figures of a whole sign-off run of the compact, which are taken from
# that run's report once it has passed, and the target fails until they exist:
#   make compact-flow
#   signoff run signoff/zamora_slm_compact.toml -j 8 --out build/signoff/compact_full
#   python3 scripts/signoff_timing.py build/signoff/compact_full/report.json compact_full runs/signoff_timing_compact.csv
HANDOFF_COMPACT = $(BUILD)/handoff_compact
COMPACT_SIGNOFF_TIMING = runs/signoff_timing_compact.csv
handoff-compact: $(HANDOFF_COMPACT)/database.md5
$(HANDOFF_COMPACT)/database.md5: $(call compact_sums,$(COMPACT_FLOW)/final.odb $(COMPACT_FLOW)/final.spef $(handoff_inputs) $(COMPACT_SETTINGS) $(wildcard $(COMPACT_SIGNOFF_TIMING)))
	@test -f $(COMPACT_SIGNOFF_TIMING) || { echo "handoff-compact: no $(COMPACT_SIGNOFF_TIMING) to read the hand-off SDCs back against;" \
	  "write it from a whole sign-off run of $(COMPACT_SIGNOFF_CONFIG) with scripts/signoff_timing.py"; exit 1; }
	$(call handoff_recipe,$(COMPACT_FLOW),$(COMPACT)/views,$(COMPACT_REPORTS),$(HANDOFF_COMPACT),$(READBACK)_compact,$(COMPACT_SIGNOFF_TIMING),$(COMPACT_ENV))

compact-handoff-sdc-bad: $(HANDOFF_COMPACT)/database.md5
	$(call handoff_sdc_bad_recipe,$(HANDOFF_COMPACT),$(READBACK)_compact,$(COMPACT_SIGNOFF_TIMING),$(COMPACT_ENV))

compact-check-lef-bad: $(HANDOFF_COMPACT)/database.md5
	$(call check_lef_bad_recipe,$(HANDOFF_COMPACT),$(READBACK)_compact/lef_bad,$(COMPACT_ENV))

# PICTURE
compact-picture: runs/$(DESIGN)_compact.png
runs/$(DESIGN)_compact.png: $(call compact_sums,$(COMPACT_FLOW)/final.odb flow/picture.tcl)
	$(call layout_picture_recipe,$(COMPACT_FLOW),$(COMPACT_ENV))

# SIGN-OFF
COMPACT_CHECK_TARGETS = compact-floorplan compact-floorplan-bad compact-scan compact-scan-bad \
  compact-clock-report compact-clock-report-bad compact-cell-shares compact-cell-shares-bad \
  compact-equivalence compact-equivalence-bad $(PATCHED_CHECKS) handoff-compact compact-handoff-sdc-bad compact-check-lef-bad
compact-checks: $(COMPACT_CHECK_TARGETS)

signoff-compact: compact-flow compact-checks compact-picture
	signoff run $(COMPACT_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The floorplan check and the early run on the compact's placement.
ci-compact: compact-place
	$(call placement_checks_recipe,$(COMPACT_FLOW),$(COMPACT_ENV),$(COMPACT_SIGNOFF_CONFIG),ci_compact_early)

# STANDARD GRADE
# zamora_slm_std lays out the patched copy's synthesized netlist at 1.41 GHz in
# release 1.1.1's outline, with its pins, under build/std. Its own settings
# (flow/std.tcl) are read after the shared ones, and it keeps sums of its own,
# as the compact does.
STD = $(BUILD)/std
STD_FLOW = $(STD)/flow
STD_SUMS = $(STD)/sums
STD_SETTINGS = flow/std.tcl
STD_ENV = FLOW_BUILD=$(STD_FLOW) FLOW_SETTINGS=$(STD_SETTINGS) NETLIST=$(ECO_NETLIST)
std_sums = $(foreach file,$(1),$(STD_SUMS)$(abspath $(file)).sum)

$(STD_SUMS)/%.sum: FORCE
	+$(call take_sum,/$*,md5sum /$*)

$(STD_SUMS)/settings.%.sum: FORCE
	+$(call take_sum,flow/config.tcl,$(section_sum))

.PHONY: std-place std-flow

# LAYOUT
# The pins are taken from the frozen database's final DEF, whose pins release
# 1.1.1 kept.
$(call std_sums,$(FLOW)/final.def): $(FLOW)/final.odb
$(eval $(call layout_rules,$(STD_FLOW),$(STD_SUMS),$(ECO_NETLIST),$(STD_SETTINGS) $(FLOW)/final.def,$(STD_ENV),std))

std-place: $(STD_FLOW)/place.odb
std-flow: $(STD_FLOW)/final.odb $(STD_FLOW)/final.spef

# STANDARD GRADE CHECKS
# The standard grade's own checks, each with a run on a broken copy that must
# fail: floorplan, pins, scan shift and equivalence on its layout, its clock
# report and cell shares, and its hand-off, with the checks on the patched RTL.
STD_CHECKS = $(STD)/checks
STD_REPORTS = $(STD)/reports
STD_VIEWS = $(STD)/views
STD_SIGNOFF_CONFIG = signoff/zamora_slm_std.toml

.PHONY: std-floorplan std-floorplan-bad std-pins std-pins-bad std-scan std-scan-bad std-clock-report std-clock-report-bad \
  std-cell-shares std-cell-shares-bad std-equivalence std-equivalence-bad std-views std-handoff-sdc-bad \
  std-check-lef-bad std-picture std-checks ci-std

# FLOORPLAN
# The outline targets are release 1.1.1's fixed outline, which the grade keeps.
std-floorplan: $(STD_FLOW)/final.odb
	$(call layout_floorplan_recipe,$(STD_FLOW),$(STD_ENV),std-flow)

std-floorplan-bad: $(STD_FLOW)/final.odb
	$(call outline_bad_recipe,$(STD_FLOW),$(STD_CHECKS)/floorplan_bad,$(STD_ENV))

# VIEWS
# The abstract and timing views, each corner in a session of its own.
std-views: $(STD_VIEWS)/$(DESIGN).lef $(STD_VIEWS)/$(DESIGN)_slow.lib $(STD_VIEWS)/$(DESIGN)_fast.lib
$(STD_VIEWS)/$(DESIGN)_%.lib: $(call std_sums,$(STD_FLOW)/final.odb $(STD_FLOW)/final.spef $(common) flow/views.tcl $(STD_SETTINGS)) $(STD_SUMS)/settings.views.sum
	@mkdir -p $(STD_VIEWS) $(STD_FLOW)/logs
	@$(STD_ENV) VIEW_CORNER=$* VIEW_DIR=$(STD_VIEWS) $(LAYOUT) flow/views.tcl > $(STD_FLOW)/logs/views_$*.log 2>&1 || { tail -20 $(STD_FLOW)/logs/views_$*.log; exit 1; }
	@echo "std-views: $@"
$(STD_VIEWS)/$(DESIGN).lef: $(STD_VIEWS)/$(DESIGN)_slow.lib

# PINS
std-pins: $(PINS_REFERENCE) $(STD_VIEWS)/$(DESIGN).lef
	$(call pins_recipe,$(STD_VIEWS)/$(DESIGN).lef,$(STD_ENV))

std-pins-bad: $(PINS_REFERENCE) $(STD_VIEWS)/$(DESIGN).lef
	$(call pins_bad_recipe,$(STD_VIEWS)/$(DESIGN).lef,$(STD_CHECKS)/pins_bad,$(STD_ENV))

# SCAN SHIFT, CLOCK REPORT, CELL SHARES AND EQUIVALENCE
std_equivalence_folder = $(shell readlink -f $(BUILD))/std/checks
$(eval $(call layout_check_rules,std,$(STD_FLOW),$(STD_CHECKS),$(STD_REPORTS),$(STD_ENV),$(ECO_NETLIST),$(std_equivalence_folder)))

# HAND-OFF
# The views that chip integration takes, from the standard grade's database.
# The read-back compares with the timing figures of a whole sign-off run of the
# grade, and the target fails without them. They are renewed from the run of
# the layout of record:
#   make std-flow
#   signoff run signoff/zamora_slm_std.toml -j 8 --out build/signoff/std_full
#   python3 scripts/signoff_timing.py build/signoff/std_full/report.json std_full runs/signoff_timing_std.csv
STD_SIGNOFF_TIMING = runs/signoff_timing_std.csv
handoff: $(HANDOFF_STD)/database.md5
$(HANDOFF_STD)/database.md5: $(call std_sums,$(STD_FLOW)/final.odb $(STD_FLOW)/final.spef $(handoff_inputs) $(STD_SETTINGS) $(wildcard $(STD_SIGNOFF_TIMING)))
	@test -f $(STD_SIGNOFF_TIMING) || { echo "handoff: no $(STD_SIGNOFF_TIMING) to read the hand-off SDCs back against;" \
	  "write it from a whole sign-off run of $(STD_SIGNOFF_CONFIG) with scripts/signoff_timing.py"; exit 1; }
	$(call handoff_recipe,$(STD_FLOW),$(STD_VIEWS),$(STD_REPORTS),$(HANDOFF_STD),$(READBACK),$(STD_SIGNOFF_TIMING),$(STD_ENV))

std-handoff-sdc-bad: $(HANDOFF_STD)/database.md5
	$(call handoff_sdc_bad_recipe,$(HANDOFF_STD),$(READBACK),$(STD_SIGNOFF_TIMING),$(STD_ENV))

std-check-lef-bad: $(HANDOFF_STD)/database.md5
	$(call check_lef_bad_recipe,$(HANDOFF_STD),$(READBACK)/lef_bad,$(STD_ENV))

# PICTURE
std-picture: runs/$(DESIGN).png
runs/$(DESIGN).png: $(call std_sums,$(STD_FLOW)/final.odb flow/picture.tcl)
	$(call layout_picture_recipe,$(STD_FLOW),$(STD_ENV))

# SIGN-OFF
STD_CHECK_TARGETS = std-floorplan std-floorplan-bad std-pins std-pins-bad std-scan std-scan-bad \
  std-clock-report std-clock-report-bad std-cell-shares std-cell-shares-bad \
  std-equivalence std-equivalence-bad $(PATCHED_CHECKS) handoff std-handoff-sdc-bad std-check-lef-bad
std-checks: $(STD_CHECK_TARGETS)

signoff: std-flow std-checks std-picture
	signoff run $(STD_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The floorplan check and the early run on the grade's placement.
ci-std: std-place
	$(call placement_checks_recipe,$(STD_FLOW),$(STD_ENV),$(STD_SIGNOFF_CONFIG),ci_std_early)

# 1.50 GHZ GRADE
# zamora_slm_fast synthesizes revision 1.1's patched copy again at a core clock
# of 666 ps and lays it out in release 1.1.1's outline, with its pins, under
# build/fast. Its constraints and design file are the released ones at its
# period (scripts/speed_grade.py), its settings (flow/fast.tcl) are read after
# the shared ones, and it keeps sums of its own, as the compact does.
FAST = $(BUILD)/fast
FAST_PERIOD = 666
FAST_SYNTH = $(FAST)/synth
FAST_FLOW = $(FAST)/flow
FAST_SUMS = $(FAST)/sums
FAST_SETTINGS = flow/fast.tcl
FAST_SDC = $(FAST)/constraints/func.sdc
FAST_NETLIST = $(FAST_SYNTH)/$(DESIGN).v
FAST_ENV = FLOW_BUILD=$(FAST_FLOW) FLOW_SETTINGS=$(FAST_SETTINGS) NETLIST=$(FAST_NETLIST) SDC_FILE=$(FAST_SDC)
fast_sums = $(foreach file,$(1),$(FAST_SUMS)$(abspath $(file)).sum)

$(FAST_SUMS)/%.sum: FORCE
	+$(call take_sum,/$*,md5sum /$*)

$(FAST_SUMS)/settings.%.sum: FORCE
	+$(call take_sum,flow/config.tcl,$(section_sum))

$(FAST_SUMS)/period.sum: FORCE
	+$(call take_sum,Makefile,echo $(FAST_PERIOD))

.PHONY: fast-source fast-synth fast-place fast-flow

# CONSTRAINTS AND DESIGN FILE
fast-source: $(FAST)/design.json
$(call fast_sums,$(ECO_SRC)/design.json): $(ECO_SRC)/patches.md5
$(FAST)/design.json: $(FAST_SUMS)/period.sum $(call fast_sums,scripts/speed_grade.py constraints/func.sdc constraints/shift.sdc $(ECO_SRC)/design.json)
	@$(CHECK_PYTHON) scripts/speed_grade.py $(FAST_PERIOD) $(ECO_SRC)/design.json $(FAST)
$(FAST_SDC) $(FAST)/constraints/shift.sdc: $(FAST)/design.json

# SYNTHESIS
fast-synth: $(FAST_NETLIST)
$(call fast_sums,$(ECO_RTL)): $(ECO_SRC)/patches.md5
$(call fast_sums,$(FAST_SDC)): $(FAST_SDC)
$(FAST_NETLIST): $(call fast_sums,$(ECO_RTL) $(wildcard rtl/*.svh) $(FAST_SDC) tools/synth.tcl tools/tools.mk $(FAST_SETTINGS)) $(FAST_SUMS)/settings.synth.sum
	@mkdir -p $(FAST_SYNTH)
	@echo "fast synth: started"
	@start=$$(date +%s); \
	SYNTH_DIR=$(FAST_SYNTH) RTL_FILES="$(ECO_RTL)" SDC_FILE=$(FAST_SDC) FLOW_SETTINGS=$(FAST_SETTINGS) $(SYNTHESIZE) > $(FAST_SYNTH)/synth.log 2>&1 || { tail -30 $(FAST_SYNTH)/synth.log; exit 1; }; \
	echo "fast synth: $$(( $$(date +%s) - start )) s" | tee $(FAST_SYNTH)/synth.time

# LAYOUT
# The grade's pins are release 1.1.1's, taken from the frozen database's final
# DEF, whose pins the ECO kept.
$(call fast_sums,$(FLOW)/final.def): $(FLOW)/final.odb
$(eval $(call layout_rules,$(FAST_FLOW),$(FAST_SUMS),$(FAST_NETLIST),$(FAST_SETTINGS) $(FAST_SDC) $(FLOW)/final.def,$(FAST_ENV),fast))

fast-place: $(FAST_FLOW)/place.odb
fast-flow: $(FAST_FLOW)/final.odb $(FAST_FLOW)/final.spef

# 1.50 GHZ GRADE CHECKS
# The grade's own checks, each with a run on a broken copy that must fail:
# floorplan, pins, scan shift and equivalence on its layout, its clock report
# and cell shares, and its hand-off. The checks on revision 1.1's RTL, the
# latency bounds among them, are the ECO's.
FAST_CHECKS = $(FAST)/checks
FAST_REPORTS = $(FAST)/reports
FAST_VIEWS = $(FAST)/views
FAST_SIGNOFF_CONFIG = signoff/zamora_slm_fast.toml

.PHONY: fast-floorplan fast-floorplan-bad fast-pins fast-pins-bad fast-scan fast-scan-bad fast-clock-report fast-clock-report-bad \
  fast-cell-shares fast-cell-shares-bad fast-equivalence fast-equivalence-bad fast-views handoff-fast fast-handoff-sdc-bad \
  fast-check-lef-bad fast-picture fast-checks signoff-fast ci-fast

# FLOORPLAN
# The outline targets are release 1.1.1's fixed outline, which the grade keeps.
fast-floorplan: $(FAST_FLOW)/final.odb
	$(call layout_floorplan_recipe,$(FAST_FLOW),$(FAST_ENV),fast-flow)

fast-floorplan-bad: $(FAST_FLOW)/final.odb
	$(call outline_bad_recipe,$(FAST_FLOW),$(FAST_CHECKS)/floorplan_bad,$(FAST_ENV))

# VIEWS
# The grade's abstract and timing views, each corner in a session of its own.
fast-views: $(FAST_VIEWS)/$(DESIGN).lef $(FAST_VIEWS)/$(DESIGN)_slow.lib $(FAST_VIEWS)/$(DESIGN)_fast.lib
$(FAST_VIEWS)/$(DESIGN)_%.lib: $(call fast_sums,$(FAST_FLOW)/final.odb $(FAST_FLOW)/final.spef $(common) flow/views.tcl $(FAST_SETTINGS) $(FAST_SDC)) $(FAST_SUMS)/settings.views.sum
	@mkdir -p $(FAST_VIEWS) $(FAST_FLOW)/logs
	@$(FAST_ENV) VIEW_CORNER=$* VIEW_DIR=$(FAST_VIEWS) $(LAYOUT) flow/views.tcl > $(FAST_FLOW)/logs/views_$*.log 2>&1 || { tail -20 $(FAST_FLOW)/logs/views_$*.log; exit 1; }
	@echo "fast-views: $@"
$(FAST_VIEWS)/$(DESIGN).lef: $(FAST_VIEWS)/$(DESIGN)_slow.lib

# PINS
# Every signal pin of the grade where release 1.1.1 has it.
fast-pins: $(PINS_REFERENCE) $(FAST_VIEWS)/$(DESIGN).lef
	$(call pins_recipe,$(FAST_VIEWS)/$(DESIGN).lef,$(FAST_ENV))

fast-pins-bad: $(PINS_REFERENCE) $(FAST_VIEWS)/$(DESIGN).lef
	$(call pins_bad_recipe,$(FAST_VIEWS)/$(DESIGN).lef,$(FAST_CHECKS)/pins_bad,$(FAST_ENV))

# SCAN SHIFT, CLOCK REPORT, CELL SHARES AND EQUIVALENCE
# The equivalence is hinted by the grade's own synthesis.
fast_equivalence_folder = $(shell readlink -f $(BUILD))/fast/checks
$(eval $(call layout_check_rules,fast,$(FAST_FLOW),$(FAST_CHECKS),$(FAST_REPORTS),$(FAST_ENV),$(FAST_NETLIST),$(fast_equivalence_folder)))

# HAND-OFF
# The grade's views from its own database, its SDCs written from the grade's
# constraints. The read-back compares with the timing figures of a whole
# sign-off run of the grade, and the target fails without them. They are
# renewed from the run of the layout of record:
#   make fast-flow
#   signoff run signoff/zamora_slm_fast.toml -j 8 --out build/signoff/fast_full
#   python3 scripts/signoff_timing.py build/signoff/fast_full/report.json fast_full runs/signoff_timing_fast.csv
HANDOFF_FAST = $(BUILD)/handoff_fast
FAST_SIGNOFF_TIMING = runs/signoff_timing_fast.csv
FAST_CONSTRAINTS = $(FAST)/constraints
$(call fast_sums,$(FAST_CONSTRAINTS)/shift.sdc): $(FAST_CONSTRAINTS)/shift.sdc
handoff-fast: $(HANDOFF_FAST)/database.md5
$(HANDOFF_FAST)/database.md5: $(call fast_sums,$(FAST_FLOW)/final.odb $(FAST_FLOW)/final.spef $(handoff_inputs) $(FAST_SETTINGS) \
  $(FAST_SDC) $(FAST_CONSTRAINTS)/shift.sdc $(wildcard $(FAST_SIGNOFF_TIMING)))
	@test -f $(FAST_SIGNOFF_TIMING) || { echo "handoff-fast: no $(FAST_SIGNOFF_TIMING) to read the hand-off SDCs back against;" \
	  "write it from a whole sign-off run of $(FAST_SIGNOFF_CONFIG) with scripts/signoff_timing.py"; exit 1; }
	$(call handoff_recipe,$(FAST_FLOW),$(FAST_VIEWS),$(FAST_REPORTS),$(HANDOFF_FAST),$(READBACK)_fast,$(FAST_SIGNOFF_TIMING),$(FAST_ENV),$(FAST_CONSTRAINTS))

fast-handoff-sdc-bad: $(HANDOFF_FAST)/database.md5
	$(call handoff_sdc_bad_recipe,$(HANDOFF_FAST),$(READBACK)_fast,$(FAST_SIGNOFF_TIMING),$(FAST_ENV),$(FAST_CONSTRAINTS))

fast-check-lef-bad: $(HANDOFF_FAST)/database.md5
	$(call check_lef_bad_recipe,$(HANDOFF_FAST),$(READBACK)_fast/lef_bad,$(FAST_ENV))

# PICTURE
# The picture is not kept in runs/ until the grade's layout of record is final.
fast-picture: runs/$(DESIGN)_fast.png
runs/$(DESIGN)_fast.png: $(call fast_sums,$(FAST_FLOW)/final.odb flow/picture.tcl)
	$(call layout_picture_recipe,$(FAST_FLOW),$(FAST_ENV))

# SIGN-OFF
FAST_CHECK_TARGETS = fast-floorplan fast-floorplan-bad fast-pins fast-pins-bad fast-scan fast-scan-bad \
  fast-clock-report fast-clock-report-bad fast-cell-shares fast-cell-shares-bad \
  fast-equivalence fast-equivalence-bad $(PATCHED_CHECKS) handoff-fast fast-handoff-sdc-bad fast-check-lef-bad
fast-checks: $(FAST_CHECK_TARGETS)

signoff-fast: fast-flow fast-checks fast-picture
	signoff run $(FAST_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The floorplan check and the early run on the grade's placement.
ci-fast: fast-place
	$(call placement_checks_recipe,$(FAST_FLOW),$(FAST_ENV),$(FAST_SIGNOFF_CONFIG),ci_fast_early)
