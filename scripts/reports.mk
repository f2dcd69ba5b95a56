REPORTS = $(BUILD)/reports
REPORT_SESSION = $(OPENROAD) -exit -no_init -no_splash
report_lines = grep -v -E '^\[(INFO|WARNING)'

.PHONY: clock-report clock-report-bad cell-shares cell-shares-bad

# CLOCK REPORT
# Each corner is timed in a session of its own, on the routed DEF and its parasitics.
# $(1) routed DEF, $(2) its parasitics, $(3) report folder, $(4) variables that
# each session is given; leaves the result in status
define clock_report_run
mkdir -p $(3); status=0; for corner in slow fast; do \
  $(4) CLOCK_CORNER=$$corner CLOCK_DEF=$(1) CLOCK_SPEF=$(2) \
    $(REPORT_SESSION) scripts/clock_report.tcl > $(3)/clock_$$corner.log 2>&1 || status=1; \
  $(report_lines) $(3)/clock_$$corner.log | tee $(3)/clock_$$corner.txt; \
done
endef

clock-report: $(FLOW)/final.spef
	@$(call clock_report_run,$(FLOW)/final.def,$(FLOW)/final.spef,$(REPORTS)); exit $$status

# The report must refuse an SRAM whose clock arrives late. This copy of the
# parasitics gives the first SRAM clock net a hundred times its resistance, and
# the target fails unless the report fails on skew.
# $(1) routed DEF, $(2) its parasitics, $(3) folder of the copy, $(4) variables
define clock_report_bad_recipe
	@mkdir -p $(3)
	@awk -v net=macro_clock_0 -v scale=100 ' \
	  BEGIN { id = net } \
	  $$2 == net && /^\*[0-9]+ / { id = $$1 } \
	  /^\*D_NET / { inside = ($$2 == id) } \
	  /^\*END/ { inside = 0; resistors = 0 } \
	  inside && resistors && NF == 4 { $$4 = $$4 * scale; done = 1 } \
	  inside && /^\*RES/ { resistors = 1 } \
	  { print } \
	  END { exit !done }' $(2) > $(3)/late_sram_clock.spef || \
	  { echo "$@: no resistors of macro_clock_0 in $(2)"; exit 1; }
	@if $(4) CLOCK_CORNER=slow CLOCK_DEF=$(1) CLOCK_SPEF=$(3)/late_sram_clock.spef $(REPORT_SESSION) scripts/clock_report.tcl > $(3)/clock.log 2>&1; then \
	  echo "$@: the report passed a late SRAM clock"; exit 1; \
	elif grep '^FAIL: skew' $(3)/clock.log; then \
	  echo "$@: the late SRAM clock was refused"; \
	else $(report_lines) $(3)/clock.log | tail -20; echo "$@: the report failed, but not on skew"; exit 1; fi
endef

clock-report-bad: $(FLOW)/final.spef
	$(call clock_report_bad_recipe,$(FLOW)/final.def,$(FLOW)/final.spef,$(REPORTS)/bad)

# CELL SHARES
# $(1) DEF, $(2) report folder, $(3) variables that the session is given;
# leaves the result in status
define cell_shares_run
mkdir -p $(2); $(3) SHARES_DEF=$(1) $(REPORT_SESSION) scripts/cell_shares.tcl > $(2)/cell_shares.log 2>&1; status=$$?; \
$(report_lines) $(2)/cell_shares.log | tee $(2)/cell_shares.txt
endef

cell-shares: $(FLOW)/final.odb
	@$(call cell_shares_run,$(FLOW)/final.def,$(REPORTS)); exit $$status

# The check must refuse a layout full of hold buffers. This copy of the DEF
# renames every synthesized cell (_N_) to hold9N, which the naming rule takes
# for a hold buffer, and the target fails unless the check fails on that share.
# $(1) DEF, $(2) folder of the copy, $(3) variables
define cell_shares_bad_recipe
	@mkdir -p $(2)
	@sed -E 's/(^|[ (])_([0-9]+)_([ )]|$$)/\1hold9\2\3/g' $(1) > $(2)/hold_renamed.def
	@grep -q -m 1 -E '^ *- hold9[0-9]+ ' $(2)/hold_renamed.def || \
	  { echo "$@: no synthesized cell to rename in $(1)"; exit 1; }
	@if $(3) SHARES_DEF=$(2)/hold_renamed.def $(REPORT_SESSION) scripts/cell_shares.tcl > $(2)/cell_shares.log 2>&1; then \
	  echo "$@: the check passed a layout full of hold buffers"; exit 1; \
	elif grep '^FAIL: hold buffers' $(2)/cell_shares.log; then \
	  echo "$@: the inflated hold share was refused"; \
	else $(report_lines) $(2)/cell_shares.log | tail -20; echo "$@: the check failed, but not on the hold share"; exit 1; fi
endef

cell-shares-bad: $(FLOW)/final.odb
	$(call cell_shares_bad_recipe,$(FLOW)/final.def,$(REPORTS)/bad)

# HAND-OFF SDC
# The hand-off SDCs source nothing: every mean-arrival reference of the sign-off
# SDCs is resolved in a timing session of each corner on the hand-off netlist and
# parasitics. Each is then read back into fresh sessions. Its port slacks, its
# count of untimed endpoints and its worst setup and hold slack must equal those
# under the sign-off SDCs, and those of sign-off's own run (SIGNOFF_TIMING).
HANDOFF_CHECK = $(READBACK)
SLACK_TOLERANCE = 1.0
# The standard grade's figures, from its sign-off; make handoff-1.0.1 and
# make signoff-1.0.1 pass release 1.0.1's (runs/signoff_timing.csv).
SIGNOFF_TIMING = runs/signoff_timing_std.csv
# The sign-off SDCs of each mode; a speed grade names its own folder.
HANDOFF_CONSTRAINTS = constraints

.PHONY: handoff-sdc handoff-sdc-bad

handoff-sdc:
	@OPENROAD=$(OPENROAD) SLACK_TOLERANCE=$(SLACK_TOLERANCE) SIGNOFF_TIMING=$(SIGNOFF_TIMING) bash scripts/handoff_sdc.sh \
	  $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).spef $(HANDOFF) $(HANDOFF_CHECK) $(HANDOFF_CONSTRAINTS)

# The check must refuse a hand-off SDC whose clock reference is 50 ps late (or
# names the clock port as its reference pin), one that sources a file, and the
# release 1.0 shift SDCs, which hold scan_en and test_mode at their ports. The
# first two are made from the functional SDC of the slow corner, the last from
# the shift SDC of the layout's constraints with tests/faults/shift_port_constants.patch,
# and the target fails unless the check fails on slack, on the source line and
# on untimed endpoints.
# $(1) hand-off folder, $(2) its read-back folder, which takes the copies in
# sdc_bad, $(3) sign-off figures, $(4) variables that every session is given,
# $(5) folder of the sign-off SDCs (constraints/ if none is named)
define handoff_sdc_bad_recipe
	@test -f $(1)/database.md5 || { echo "$@: no complete hand-off in $(1)"; exit 1; }
	@test -f $(2)/signoff_func_slow.endpoints || { echo "$@: no $(2)/signoff_func_slow.endpoints; run make handoff-sdc first"; exit 1; }
	@rm -rf $(2)/sdc_bad && mkdir -p $(2)/sdc_bad/late $(2)/sdc_bad/sourcing $(2)/sdc_bad/shift_1.0/constraints
	@sdc=$$(ls $(1)/$(DESIGN)_func_slow.sdc $(1)/$(DESIGN)_func.sdc 2>/dev/null | head -1); \
	test -n "$$sdc" || { echo "$@: no functional hand-off SDC in $(1)"; exit 1; }; \
	awk '/^set [a-z_]+_(late|early) [-0-9.]+$$/ { $$3 += 50; changed = 1 } \
	  /-reference_pin \[get_pins/ { gsub(/-reference_pin \[get_pins \{[^}]*\}\]/, "-reference_pin [get_ports clk]"); changed = 1 } \
	  { print } END { exit !changed }' $$sdc > $(2)/sdc_bad/late/$$(basename $$sdc) || \
	  { echo "$@: no clock reference to move in $$sdc"; exit 1; }; \
	awk 'NR == 2 { print "source /opt/signoff/sdc.tcl" } { print }' $$sdc > $(2)/sdc_bad/sourcing/$$(basename $$sdc); \
	cp $(2)/signoff_func_slow.txt $(2)/signoff_func_slow.endpoints $(2)/sdc_bad/late/; \
	cp $(2)/signoff_func_slow.* $(2)/handoff_func_slow.* $(2)/sdc_bad/sourcing/; \
	cp $(or $(5),constraints)/shift.sdc $(2)/sdc_bad/shift_1.0/constraints/; \
	patch -s -p1 -d $(2)/sdc_bad/shift_1.0 < tests/faults/shift_port_constants.patch || \
	  { echo "$@: tests/faults/shift_port_constants.patch does not apply to $(or $(5),constraints)/shift.sdc"; exit 1; }; \
	$(4) tclsh scripts/handoff_sdc.tcl shift $(2)/sdc_bad/shift_1.0/constraints/shift.sdc $(2) $(2)/sdc_bad/shift_1.0 > $(2)/sdc_bad/shift_1.0/write.log || \
	  { cat $(2)/sdc_bad/shift_1.0/write.log; echo "$@: no hand-off SDC from the release 1.0 shift constraints"; exit 1; }; \
	cp $(2)/signoff_shift_*.txt $(2)/signoff_shift_*.endpoints $(2)/sdc_bad/shift_1.0/; \
	pids=""; \
	$(4) PORT_CORNER=slow PORT_SDC=$(2)/sdc_bad/late/$$(basename $$sdc) PORT_NETLIST=$(1)/$(DESIGN).v \
	  PORT_SPEF=$(1)/$(DESIGN).spef PORT_SLACKS=$(2)/sdc_bad/late/handoff_func_slow.txt \
	  PORT_SUMMARY=$(2)/sdc_bad/late/handoff_func_slow.endpoints PORT_THREADS=2 \
	  $(REPORT_SESSION) -threads 2 scripts/port_slacks.tcl > $(2)/sdc_bad/late/session.log 2>&1 & pids="$$pids $$!"; \
	for corner in slow fast; do \
	  $(4) PORT_CORNER=$$corner PORT_SDC=$$(ls $(2)/sdc_bad/shift_1.0/$(DESIGN)_shift_$$corner.sdc $(2)/sdc_bad/shift_1.0/$(DESIGN)_shift.sdc 2>/dev/null | head -1) \
	    PORT_NETLIST=$(1)/$(DESIGN).v PORT_SPEF=$(1)/$(DESIGN).spef \
	    PORT_SLACKS=$(2)/sdc_bad/shift_1.0/handoff_shift_$$corner.txt \
	    PORT_SUMMARY=$(2)/sdc_bad/shift_1.0/handoff_shift_$$corner.endpoints PORT_THREADS=2 \
	    $(REPORT_SESSION) -threads 2 scripts/port_slacks.tcl > $(2)/sdc_bad/shift_1.0/session_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || { tail -n 5 $(2)/sdc_bad/*/session*.log; echo "$@: a timing session on a bad SDC failed"; exit 1; }; done; \
	status=0; \
	for case in late:func:slow sourcing:func:slow "shift_1.0:shift:slow fast"; do \
	  name=$${case%%:*}; rest=$${case#*:}; \
	  if $(4) tclsh scripts/handoff_compare.tcl $(2)/sdc_bad/$$name $(2)/sdc_bad/$$name $(SLACK_TOLERANCE) $${rest%%:*} "$${rest#*:}" $(3) > $(2)/sdc_bad/$$name/compare.txt; then \
	    echo "$@: the check passed the $$name SDC"; status=1; \
	  else grep -m 3 '^FAIL' $(2)/sdc_bad/$$name/compare.txt; fi; \
	done; \
	grep -q '^FAIL: .*slack' $(2)/sdc_bad/late/compare.txt || { echo "$@: the late SDC failed, but not on slack"; status=1; }; \
	grep -q '^FAIL: .*sources a file' $(2)/sdc_bad/sourcing/compare.txt || { echo "$@: the sourcing SDC failed, but not on its source line"; status=1; }; \
	grep -q '^FAIL: shift .* endpoints are untimed' $(2)/sdc_bad/shift_1.0/compare.txt || { echo "$@: the release 1.0 shift SDC failed, but not on untimed endpoints"; status=1; }; \
	grep -E '^(shift|FAIL: shift .* untimed)' $(2)/sdc_bad/shift_1.0/compare.txt; \
	test $$status -eq 0 && echo "$@: the late, the sourcing and the release 1.0 shift SDCs were refused"
endef

handoff-sdc-bad: $(HANDOFF)/database.md5
	$(call handoff_sdc_bad_recipe,$(HANDOFF),$(HANDOFF_CHECK),$(SIGNOFF_TIMING))
