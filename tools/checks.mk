CHECKS = $(BUILD)/checks
CHECK_THREADS = 4
CHECK_PYTHON ?= python3
FINAL_NETLIST = $(FLOW)/final.v

DESIGN_FILES := $(shell $(CHECK_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SLOW_LIBS = $(shell echo 'source flow/config.tcl; puts $$slow_libs' | FLOW_HOME=$(FLOW_HOME) tclsh)

SIMULATE = $(SIM_TOOL) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --timescale 1ns/1ps --seed 1

# The benches and cases of this tree; the ECO's checks point them at its patched copy.
BENCH_DIR = tb
BENCH_CASES =

.PHONY: xcheck xcheck-bad latency latency-bad race race-bad bench-four-state bench-random scan-sim scan-sim-bad equivalence equivalence-bad

# FOUR-STATE RESET CHECK
XCHECK_FAULT = tests/faults/report_tvalid_reset.patch
xcheck_models = tb/models/ICGx1_ASAP7_75t_R.v $(sort $(wildcard tb/models/fakeram*.v))

# $(1) folder that holds rtl/, $(2) log
define xcheck_run
$(SIMULATE) +incdir+$(1)/rtl $(addprefix $(1)/,$(DESIGN_FILES)) $(xcheck_models) $(BENCH_DIR)/zslm_xcheck_tb.sv \
  --top zslm_xcheck_tb > $(2) 2>&1 && grep -q "^XCHECK PASS" $(2)
endef

xcheck:
	@mkdir -p $(CHECKS)/xcheck
	@start=$$(date +%s); \
	if $(call xcheck_run,.,$(CHECKS)/xcheck/sim.log); then \
	  echo "xcheck: passed in $$(( $$(date +%s) - start )) s"; \
	else grep "XCHECK" $(CHECKS)/xcheck/sim.log | head -20; echo "xcheck: FAILED, see $(CHECKS)/xcheck/sim.log"; exit 1; fi

# The fault patch leaves a control output out of its reset; the check must see it.
xcheck-bad:
	@head -1 $(XCHECK_FAULT) | grep -q "deliberate test bug" || { echo "xcheck-bad: $(XCHECK_FAULT) is not marked as a test bug"; exit 1; }
	@rm -rf $(CHECKS)/xcheck_bad && mkdir -p $(CHECKS)/xcheck_bad && cp -r rtl $(CHECKS)/xcheck_bad/
	@patch -s -p1 -d $(CHECKS)/xcheck_bad < $(XCHECK_FAULT)
	@if $(call xcheck_run,$(CHECKS)/xcheck_bad,$(CHECKS)/xcheck_bad/sim.log); then \
	  echo "xcheck-bad: the check passed the faulty RTL"; exit 1; \
	else grep "XCHECK" $(CHECKS)/xcheck_bad/sim.log | head -8; echo "xcheck-bad: the faulty RTL was refused"; fi

# PIPELINE LATENCY
# Two-state, since the bench's own four-state checks are for the reset check
# above; the bench and the bound monitor run on the RTL under each case.
LATENCY_CASES = workload same_peer
LATENCY_FAULTS = tests/faults/re_path_extra_stage.patch tests/faults/update_late_write_back.patch
latency_models = tb/models/ICGx1_ASAP7_75t_R.v $(sort $(wildcard tb/models/fakeram*.v))

# $(1) folder that holds rtl/, $(2) case, $(3) log
define latency_run
$(SIMULATE) --two-state=random:1 --two-state-module $(DESIGN) +incdir+$(1)/rtl $(addprefix $(1)/,$(DESIGN_FILES)) \
  $(latency_models) $(BENCH_DIR)/zslm_tb.sv $(BENCH_DIR)/zslm_latency_tb.sv --top zslm_latency_tb +case=$(2) $(BENCH_CASES) > $(3) 2>&1 && \
grep -q "^LATENCY PASS" $(3)
endef

latency:
	@mkdir -p $(CHECKS)/latency
	@for name in $(LATENCY_CASES); do \
	  if $(call latency_run,.,$$name,$(CHECKS)/latency/$$name.log); then \
	    echo "latency ($$name): $$(grep '^LATENCY PASS' $(CHECKS)/latency/$$name.log | sed 's/^LATENCY PASS //')"; \
	  else grep -m 3 "LATENCY FAIL\|BENCH FAIL" $(CHECKS)/latency/$$name.log; echo "latency: FAILED, see $(CHECKS)/latency/$$name.log"; exit 1; fi; \
	done

# Each fault patch adds one register stage to a bounded path; the check must
# refuse each with its own failure, not with a bench failure alone.
latency-bad:
	@for fault in $(LATENCY_FAULTS); do \
	  head -1 $$fault | grep -q "deliberate test bug" || { echo "latency-bad: $$fault is not marked as a test bug"; exit 1; }; \
	  folder=$(CHECKS)/latency_bad/$$(basename $$fault .patch); \
	  rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/ && patch -s -p1 -d $$folder < $$fault || exit 1; \
	  if $(call latency_run,$$folder,same_peer,$$folder/sim.log); then \
	    echo "latency-bad: the check passed $$fault"; exit 1; fi; \
	  grep -q "^LATENCY FAIL .* over their bounds" $$folder/sim.log || { tail -3 $$folder/sim.log; echo "latency-bad: $$fault failed, but not on a bound"; exit 1; }; \
	  echo "latency-bad: $$(basename $$fault) refused: $$(grep '^LATENCY FAIL' $$folder/sim.log | tail -1)"; \
	done

# START STATES
# The design's flops start as the sign-off command starts the netlists: from
# three random states and from all ones.
BENCH_STARTS = random:1 random:2 random:3 1
start_options = --two-state=$(1) --two-state-module $(DESIGN)

# START AND WRITE ORDER
# Revision 1.1 only, on the patched copy that eco-source writes, since rtl/
# stays as released.
RACE_CASES = start_write loopback_resets
race_models = tb/models/ICGx1_ASAP7_75t_R.v $(sort $(wildcard tb/models/fakeram*.v))

# $(1) folder that holds rtl/, $(2) case, $(3) log, $(4) start state
define race_run
$(SIMULATE) $(call start_options,$(4)) +incdir+$(1)/rtl $(addprefix $(1)/,$(DESIGN_FILES)) \
  $(race_models) $(ECO_SRC)/tb/zslm_tb.sv $(ECO_SRC)/tb/zslm_race_tb.sv --top zslm_race_tb \
  +case=$(2) +cases=$(ECO_SRC)/tests/cases > $(3) 2>&1 && grep -q "^RACE PASS" $(3)
endef

race: eco-source
	@mkdir -p $(CHECKS)/race
	@for name in $(RACE_CASES); do for start in $(BENCH_STARTS); do \
	  log=$(CHECKS)/race/$${name}_$$(echo $$start | tr -d :).log; \
	  if $(call race_run,$(ECO_SRC),$$name,$$log,$$start); then \
	    echo "race ($$name from $$start): $$(grep '^RACE PASS' $$log | sed 's/^RACE PASS //')"; \
	  else grep -m 3 "RACE FAIL\|BENCH FAIL\|AssertFail" $$log; echo "race: FAILED, see $$log"; exit 1; fi; \
	done; done

# The fault patch delays the scheduler's copy of tx_loopback by one cycle, so
# a slot that starts just after the write's edge keeps the old value. The
# check must refuse it on the order, not with a bench failure.
race-bad: eco-source
	@fault=$(ECO_SRC)/tests/faults/loopback_late_sample.patch; \
	head -1 $$fault | grep -q "deliberate test bug" || { echo "race-bad: $$fault is not marked as a test bug"; exit 1; }; \
	rm -rf $(CHECKS)/race_bad && mkdir -p $(CHECKS)/race_bad && cp -r $(ECO_SRC)/rtl $(CHECKS)/race_bad/; \
	patch -s -p1 -F0 -d $(CHECKS)/race_bad < $$fault || { echo "race-bad: $$fault does not apply"; exit 1; }; \
	if $(call race_run,$(CHECKS)/race_bad,start_write,$(CHECKS)/race_bad/sim.log,$(firstword $(BENCH_STARTS))); then \
	  echo "race-bad: the check passed $$fault"; exit 1; fi; \
	grep -q "^RACE FAIL .* against the start and write order" $(CHECKS)/race_bad/sim.log || \
	  { tail -3 $(CHECKS)/race_bad/sim.log; echo "race-bad: $$fault failed, but not on the order"; exit 1; }; \
	echo "race-bad: $$(basename $$fault) refused: $$(grep '^RACE FAIL' $(CHECKS)/race_bad/sim.log)"

# SIGN-OFF BENCH IN FOUR STATES AND FROM RANDOM STARTS
# Every run of the patched copy's sign-off bench on its RTL: bench-four-state in
# the simulator's four states, where the bench's checks for unknown control
# outputs act, and bench-random from each of the start states above.
bench_models = tb/models/ICGx1_ASAP7_75t_R.v $(sort $(wildcard tb/models/fakeram*.v))

# $(1) folder for the logs, $(2) start state or four
define bench_run_all
mkdir -p $(1); \
$(CHECK_PYTHON) -c 'import json; print("\n".join(json.load(open("$(ECO_SRC)/design.json"))["bench"]["plusargs"]))' > $(1)/runs.txt || exit 1; \
test -s $(1)/runs.txt || { echo "no bench run in $(ECO_SRC)/design.json"; exit 1; }; \
failed=0; number=0; \
while read -r arguments; do \
  number=$$((number + 1)); log=$(1)/run$${number}_$$(echo $(2) | tr -d :).log; \
  $(SIMULATE) $(if $(filter four,$(2)),,$(call start_options,$(2))) +incdir+$(ECO_SRC)/rtl $(addprefix $(ECO_SRC)/,$(DESIGN_FILES)) \
    $(bench_models) $(ECO_SRC)/tb/zslm_tb.sv --top zslm_tb $$arguments +period_ns=0.709 > $$log 2>&1 </dev/null; status=$$?; \
  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|AssertFail" $$log; then \
    echo "$(2) run $$number passed: $$arguments"; \
  else failed=$$((failed + 1)); grep -m 3 "BENCH FAIL\|AssertFail\|Error\|error" $$log; echo "$(2) run $$number FAILED: $$arguments, see $$log"; fi; \
done < $(1)/runs.txt; \
[ $$number -gt 0 ] && [ $$failed -eq 0 ]
endef

bench-four-state: eco-source
	@$(call bench_run_all,$(CHECKS)/bench_four_state,four) && echo "bench-four-state: passed" || { echo "bench-four-state: FAILED"; exit 1; }

bench-random: eco-source
	@status=0; for start in $(BENCH_STARTS); do \
	  ( $(call bench_run_all,$(CHECKS)/bench_random,$$start) ) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "bench-random: passed"; else echo "bench-random: FAILED"; exit 1; fi

# SCAN SHIFT
scan_models = $(CHECKS)/models/cells.v tb/models/SDFH_ASAP7_75t.v tb/models/ICGx1_ASAP7_75t_R.v $(sort $(wildcard tb/models/fakeram*.v))

$(CHECKS)/models/cells.v: $(call sums,scripts/cell_models.tcl flow/config.tcl)
	@mkdir -p $(dir $@)
	@CELL_MODELS=$@ yosys -q -l $(CHECKS)/models/cells.log -c scripts/cell_models.tcl > /dev/null || { tail -20 $(CHECKS)/models/cells.log; exit 1; }

# Status 1: the chains do not trace from port to port; 2: the shift failed.
# The exits of the trace and of the simulator are left in trace_exit and
# simulator_exit. The shift takes seconds, so a simulator still running after
# SCAN_TIMEOUT is stopped and the shift fails.
# $(1) netlist, $(2) folder
SCAN_TIMEOUT = 600
define scan_run
mkdir -p $(2); rm -f $(2)/chains.txt $(2)/sim.log; status=0; trace_exit=0; simulator_exit=; start=$$(date +%s); \
$(CHECK_PYTHON) scripts/scan_chains.py $(1) $(2)/chains.txt > $(2)/chains.log 2>&1 || { trace_exit=$$?; status=1; }; \
grep -E "FAIL|scan flops" $(2)/chains.log; \
if [ -s $(2)/chains.txt ]; then \
  timeout -k 30 $(SCAN_TIMEOUT) $(SIMULATE) $(addprefix -v ,$(scan_models)) $(1) tb/zslm_scan_tb.sv --top zslm_scan_tb \
    +chains=$(2)/chains.txt > $(2)/sim.log 2>&1; simulator_exit=$$?; \
  [ $$simulator_exit -eq 0 ] && grep -q "^SCAN PASS" $(2)/sim.log || status=$$((status + 2)); \
  [ $$simulator_exit -ne 124 ] || echo "scan: the simulation was stopped after $(SCAN_TIMEOUT) s"; \
  grep -E "^SCAN|ERROR|error" $(2)/sim.log | grep -v "marker and" | head -20; \
else status=$$((status + 2)); fi; \
echo "scan: $$(( $$(date +%s) - start )) s"
endef

scan-sim: $(CHECKS)/models/cells.v
	@test -f $(FINAL_NETLIST) || { echo "scan-sim: no $(FINAL_NETLIST); the flow has not finished"; exit 1; }
	@$(call scan_run,$(FINAL_NETLIST),$(CHECKS)/scan); \
	if [ $$status -ne 0 ]; then echo "scan-sim: FAILED, see $(CHECKS)/scan"; exit 1; fi; echo "scan-sim: passed"

# The copy has the scan inputs of two flops on chains 3 and 4 swapped. A crash,
# a stop or a missing log is no refusal: the trace must end with its summary,
# and the simulation with its fault count, each having found exactly the named
# chains broken and shifted every other.
# $(1) netlist, $(2) folder, $(3) the chains that the shift must fail, and no other
define scan_bad_recipe
	@test -n "$(strip $(3))" || { echo "$@: no chains named that the shift must fail"; exit 1; }
	@test -f $(1) || { echo "$@: no $(1); the flow has not finished"; exit 1; }
	@mkdir -p $(2)
	@$(CHECK_PYTHON) scripts/scan_break.py $(1) $(2)/final.v
	@$(call scan_run,$(2)/final.v,$(2)); \
	if [ $$status -eq 0 ]; then echo "$@: the shift passed the broken netlist"; exit 1; fi; \
	grep -q '^scan_chains: [0-9]* scan flops, ' $(2)/chains.log || \
	  { tail -5 $(2)/chains.log; echo "$@: the chain trace ended without its summary (exit $$trace_exit)"; exit 1; }; \
	broken=$$(sed -n -E 's/^scan_chains: chain ([0-9]+): .*, BROKEN .*/\1/p' $(2)/chains.log | sort -n | xargs); \
	[ "$$broken" = "$(strip $(3))" ] || { echo "$@: the trace found chains '$$broken' broken$(comma) not $(strip $(3)) alone"; exit 1; }; \
	[ "$$simulator_exit" != 124 ] || { echo "$@: the simulation was stopped after $(SCAN_TIMEOUT) s"; exit 1; }; \
	test -s $(2)/sim.log || { echo "$@: the simulation left no log (exit $$simulator_exit)"; exit 1; }; \
	faults=$$(sed -n -E 's/^ERROR: .*: SCAN FAIL: ([0-9]+) faults$$/\1/p' $(2)/sim.log); \
	[ "$$simulator_exit" = 1 ] && [ -n "$$faults" ] || \
	  { tail -5 $(2)/sim.log; echo "$@: the simulation ended without its verdict (exit $$simulator_exit)"; exit 1; }; \
	chains=$$(awk '$$1 == "chain" { print $$2 }' $(2)/chains.txt | sort -n | xargs); \
	shifted=$$(sed -n -E 's/^SCAN chain ([0-9]+): .* out after exactly .*/\1/p' $(2)/sim.log | sort -n | xargs); \
	failed=$$(grep -E '^SCAN chain [0-9]+: ' $(2)/sim.log | grep -v ' out after exactly ' | sed -E 's/^SCAN chain ([0-9]+):.*/\1/' | sort -nu | xargs); \
	lines=$$(grep -E '^SCAN chain [0-9]+: ' $(2)/sim.log | grep -c -v ' out after exactly '); \
	others=$$(for chain in $$chains; do case " $(strip $(3)) " in *" $$chain "*) ;; *) echo $$chain;; esac; done | xargs); \
	[ "$$failed" = "$(strip $(3))" ] && [ "$$shifted" = "$$others" ] && [ "$$lines" = "$$faults" ] || \
	  { echo "$@: the shift failed on chains '$$failed' and shifted '$$shifted' with $$faults faults in $$lines lines$(comma) not on $(strip $(3)) alone"; exit 1; }; \
	echo "$@: the broken netlist was refused on chains $(strip $(3)) ($$faults faults)"
endef

scan-sim-bad: $(CHECKS)/models/cells.v
	$(call scan_bad_recipe,$(FINAL_NETLIST),$(CHECKS)/scan_bad,3 4)

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the resolved build folder with everything it reads in in/ below it.
# clk_div2 is no input, and eqcheck refuses it as a clock; it follows from clk
# through the divider's clock gate.
EQCHECK_ROOT = $(shell readlink -f $(BUILD))/checks
EQUIVALENCE_STAGES ?= $(SYNTH_DIR)/stages
EQCHECK_STAGES = $(EQUIVALENCE_STAGES)
EQCHECK_BUDGET = 3600
empty :=
space := $(empty) $(empty)
comma := ,
quoted = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

# $(1) netlist, $(2) folder; leaves eqcheck's exit in status
define eqcheck_run
test -f $(EQCHECK_STAGES)/hints.lec || { echo "eqcheck: synthesis wrote no stages in $(EQCHECK_STAGES)"; exit 1; }; \
rm -rf $(2) && mkdir -p $(2)/in; \
$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) -I rtl --ignore-assertions \
  $(if $(N_LANES),-G N_LANES=$(N_LANES)) --remove-port scan_out --findings $(2)/in/findings.txt \
  -o $(2)/in/ref.v $(DESIGN_FILES) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }; \
$(CHECK_PYTHON) scripts/remove_outputs.py $(1) $(2)/in/final.v scan_out || exit 1; \
cp -r $(EQCHECK_STAGES) $(2)/in/stages; \
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/final.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(DESIGN)'"; \
  echo "verilog_design2_top: '$(DESIGN)'"; \
  echo "liberty_files: [$(call quoted,$(SLOW_LIBS))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0, test_mode: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(CHECK_THREADS)"; \
  echo "budget_wall_s: $(EQCHECK_BUDGET)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; } > $(2)/job.yaml; \
start=$$(date +%s); \
(cd $(2) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1); status=$$?; \
grep -E "Verdict|diagnosis" $(2)/run.log | sed 's/^.*\] //'; \
echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s"
endef

# The Makefile's own checks call these with a netlist and a folder, and set
# EQUIVALENCE_STAGES and DESIGN_FILES for their target. The folder must be the
# resolved one (no link on its path).
equivalence_run = $(call eqcheck_run,$(1),$(2))
equivalence_bad_recipe = $(call eqcheck_bad_recipe,$(1),$(2),$@)

equivalence: $(FLOW)/final.odb
	@test -f $(FINAL_NETLIST) || { echo "eqcheck: no $(FINAL_NETLIST); the flow has not finished"; exit 1; }
	@$(call eqcheck_run,$(FINAL_NETLIST),$(EQCHECK_ROOT)/eqcheck); \
	if [ $$status -ne 0 ]; then echo "eqcheck: FAILED, see $(EQCHECK_ROOT)/eqcheck/run.log"; exit 1; fi; echo "eqcheck: passed"

# The copy has the report stream's valid output tied high at its port buffer.
# Only a proven difference (exit 1) counts: no answer is no demonstration.
# $(1) netlist, $(2) folder, $(3) name in the messages
define eqcheck_bad_recipe
	@test -f $(1) || { echo "$(3): no $(1); the flow has not finished"; exit 1; }
	@mkdir -p $(2)
	@$(CHECK_PYTHON) scripts/netlist_fault.py $(1) $(2)/altered.v high A port:m_rpt_tvalid
	@$(call eqcheck_run,$(2)/altered.v,$(2)/eqcheck_bad); \
	if [ $$status -ne 1 ]; then echo "$(3): no difference proven on the altered netlist"; exit 1; fi; \
	echo "$(3): the altered netlist was refused"
endef

equivalence-bad:
	$(call eqcheck_bad_recipe,$(FINAL_NETLIST),$(EQCHECK_ROOT),eqcheck-bad)
