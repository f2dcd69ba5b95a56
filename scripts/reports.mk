REPORTS = $(BUILD)/reports
REPORT_SESSION = $(OPENROAD) -exit -no_init -no_splash
report_lines = grep -v -E '^\[(INFO|WARNING)'

.PHONY: clock-report clock-report-bad cell-shares cell-shares-bad

# CLOCK REPORT
# Each corner is timed in a session of its own, on the routed DEF and its parasitics.
clock-report: $(FLOW)/final.odb
	@mkdir -p $(REPORTS)
	@status=0; for corner in slow fast; do \
	  CLOCK_CORNER=$$corner $(REPORT_SESSION) scripts/clock_report.tcl > $(REPORTS)/clock_$$corner.log 2>&1 || status=1; \
	  $(report_lines) $(REPORTS)/clock_$$corner.log | tee $(REPORTS)/clock_$$corner.txt; \
	done; exit $$status

# The report must refuse an SRAM whose clock arrives late. This copy of the
# parasitics gives the first SRAM clock net a hundred times its resistance, and
# the target fails unless the report fails on skew.
clock-report-bad: $(FLOW)/final.odb
	@mkdir -p $(REPORTS)/bad
	@awk -v net=macro_clock_0 -v scale=100 ' \
	  BEGIN { id = net } \
	  $$2 == net && /^\*[0-9]+ / { id = $$1 } \
	  /^\*D_NET / { inside = ($$2 == id) } \
	  /^\*END/ { inside = 0; resistors = 0 } \
	  inside && resistors && NF == 4 { $$4 = $$4 * scale; done = 1 } \
	  inside && /^\*RES/ { resistors = 1 } \
	  { print } \
	  END { exit !done }' $(FLOW)/final.spef > $(REPORTS)/bad/late_sram_clock.spef || \
	  { echo "clock-report-bad: no resistors of macro_clock_0 in $(FLOW)/final.spef"; exit 1; }
	@if CLOCK_CORNER=slow CLOCK_SPEF=$(REPORTS)/bad/late_sram_clock.spef $(REPORT_SESSION) scripts/clock_report.tcl > $(REPORTS)/bad/clock.log 2>&1; then \
	  echo "clock-report-bad: the report passed a late SRAM clock"; exit 1; \
	elif grep '^FAIL: skew' $(REPORTS)/bad/clock.log; then \
	  echo "clock-report-bad: the late SRAM clock was refused"; \
	else $(report_lines) $(REPORTS)/bad/clock.log | tail -20; echo "clock-report-bad: the report failed, but not on skew"; exit 1; fi

# CELL SHARES
cell-shares: $(FLOW)/final.odb
	@mkdir -p $(REPORTS)
	@$(REPORT_SESSION) scripts/cell_shares.tcl > $(REPORTS)/cell_shares.log 2>&1; status=$$?; \
	$(report_lines) $(REPORTS)/cell_shares.log | tee $(REPORTS)/cell_shares.txt; exit $$status

# The check must refuse a layout full of hold buffers. This copy of the DEF
# renames every synthesized cell (_N_) to hold9N, which the naming rule takes
# for a hold buffer, and the target fails unless the check fails on that share.
cell-shares-bad: $(FLOW)/final.odb
	@mkdir -p $(REPORTS)/bad
	@sed -E 's/(^|[ (])_([0-9]+)_([ )]|$$)/\1hold9\2\3/g' $(FLOW)/final.def > $(REPORTS)/bad/hold_renamed.def
	@grep -q -m 1 -E '^ *- hold9[0-9]+ ' $(REPORTS)/bad/hold_renamed.def || \
	  { echo "cell-shares-bad: no synthesized cell to rename in $(FLOW)/final.def"; exit 1; }
	@if SHARES_DEF=$(REPORTS)/bad/hold_renamed.def $(REPORT_SESSION) scripts/cell_shares.tcl > $(REPORTS)/bad/cell_shares.log 2>&1; then \
	  echo "cell-shares-bad: the check passed a layout full of hold buffers"; exit 1; \
	elif grep '^FAIL: hold buffers' $(REPORTS)/bad/cell_shares.log; then \
	  echo "cell-shares-bad: the inflated hold share was refused"; \
	else $(report_lines) $(REPORTS)/bad/cell_shares.log | tail -20; echo "cell-shares-bad: the check failed, but not on the hold share"; exit 1; fi
