# Project checks beside sign-off

CHECKS_LOG = build/checks

.PHONY: port-budget lef-tables power-breakdown power-breakdown-bad check-grade check-grade-bad scan-shift scan-shift-bad flat-timing flat-timing-estimate clock-tree clock-tree-estimate clock-tree-bad \
	clock-tree-skew-bad grid-current grid-current-bad reset-sim-netlist reset-sim-netlist-bad slew-report

# Scan shift through every chain of both levels
scan-shift:
	scripts/scan_shift.sh

scan-shift-bad:
	@echo "scan: a cut in partition chain 2 must fail"
	@mkdir -p $(CHECKS_LOG)
	@scripts/scan_shift.sh --level psr_part --cut tests/cases/scan_shift_cut.tcl >$(CHECKS_LOG)/scan_shift_bad.log 2>&1; \
	status=$$?; grep -E '^scan: (cut|chain 2|FAIL|PASS)' $(CHECKS_LOG)/scan_shift_bad.log; \
	if [ $$status -ne 0 ] && grep -q '^scan: chain 2 FAILED' $(CHECKS_LOG)/scan_shift_bad.log \
		&& ! grep -q '^scan: chain [013] FAILED' $(CHECKS_LOG)/scan_shift_bad.log; then \
		echo "scan: the cut chain failed as expected"; \
	else \
		echo "scan: the cut chain was not caught"; exit 1; \
	fi

# Four-state reset simulation on the final netlists of both levels
reset-sim-netlist:
	scripts/reset_sim.sh --netlist

reset-sim-netlist-bad:
	@echo "reset-sim: an unapplied router reset on the netlists must fail"
	@mkdir -p $(CHECKS_LOG)
	@scripts/reset_sim.sh --netlist --bad no_router >$(CHECKS_LOG)/reset_sim_netlist_bad.log 2>&1; \
	status=$$?; grep -E '^(reset_sim: (running|passed|failed)|reset X check|router_ready|FAIL (router|[0-9]+ failed)|PASS)' \
		$(CHECKS_LOG)/reset_sim_netlist_bad.log; \
	if [ $$status -ne 0 ] && grep -q '^reset X check, fault mode no_router' $(CHECKS_LOG)/reset_sim_netlist_bad.log \
		&& grep -qE '^FAIL [0-9]+ failed checks' $(CHECKS_LOG)/reset_sim_netlist_bad.log \
		&& ! grep -q '^PASS' $(CHECKS_LOG)/reset_sim_netlist_bad.log; then \
		echo "reset-sim: the unapplied router reset failed as expected"; \
	else \
		echo "reset-sim: the unapplied router reset was not caught"; exit 1; \
	fi

# Flat timing of the top with all four partitions
flat-timing:
	scripts/flat_timing.sh

flat-timing-estimate:
	scripts/flat_timing.sh --estimate

# Clock insertion, skew and transition across both levels
clock-tree:
	scripts/flat_timing.sh --clock-tree

clock-tree-estimate:
	scripts/flat_timing.sh --estimate --clock-tree

clock-tree-bad:
	@echo "clock: an insertion limit of 0.1 ns must fail"
	@mkdir -p $(CHECKS_LOG)
	@scripts/flat_timing.sh --estimate --clock-tree --max-insertion 0.1 >$(CHECKS_LOG)/clock_tree_bad.log 2>&1; \
	status=$$?; grep -E '^clock: (insertion|FAIL|PASS)' $(CHECKS_LOG)/clock_tree_bad.log; \
	if [ $$status -ne 0 ] && grep -q '^clock: insertion .* against 0.100 ns: FAILED' $(CHECKS_LOG)/clock_tree_bad.log; then \
		echo "clock: the low limit failed as expected"; \
	else \
		echo "clock: the low limit was not caught"; exit 1; \
	fi

clock-tree-skew-bad:
	@echo "clock: a skew limit of 0.1 ns and an SRAM clock lead of 1.0 ns must both fail"
	@mkdir -p $(CHECKS_LOG)
	@scripts/flat_timing.sh --estimate --clock-tree --max-skew 0.1 --sram-lead 1.0 >$(CHECKS_LOG)/clock_tree_skew_bad.log 2>&1; \
	status=$$?; grep -E '^clock: (skew|SRAM read capture|FAIL|PASS)' $(CHECKS_LOG)/clock_tree_skew_bad.log; \
	if [ $$status -ne 0 ] && grep -q '^clock: skew .* against 0.100 ns: FAILED' $(CHECKS_LOG)/clock_tree_skew_bad.log \
		&& grep -q '^clock: SRAM read capture .* against 1.000 ns: FAILED' $(CHECKS_LOG)/clock_tree_skew_bad.log; then \
		echo "clock: the low skew limit and the SRAM clock lead failed as expected"; \
	else \
		echo "clock: the low skew limit or the SRAM clock lead was not caught"; exit 1; \
	fi

# Grid current density against the kit's DC limits
grid-current:
	openroad -python -exit scripts/grid_current.py

grid-current-bad:
	@echo "grid: a segment over its limit must fail"
	@mkdir -p $(CHECKS_LOG)
	@openroad -python -exit scripts/grid_current.py --csv VDD=tests/cases/grid_current_bad.csv \
		--def tests/cases/grid_current_bad.def >$(CHECKS_LOG)/grid_current_bad.log 2>&1; \
	status=$$?; grep '^grid:' $(CHECKS_LOG)/grid_current_bad.log; \
	if [ $$status -ne 0 ] && grep -q '^grid: 1 of 4 segments and via arrays over their DC limit' $(CHECKS_LOG)/grid_current_bad.log; then \
		echo "grid: the segment over its limit failed as expected"; \
	else \
		echo "grid: the segment over its limit was not caught"; exit 1; \
	fi

# Grade values against the kit's own
check-grade: grade
	tclsh scripts/check_grade.tcl build/grade

check-grade-bad:
	@echo "grade: a loosened grade must fail"
	@rm -rf build/grade_bad && mkdir -p build/grade_bad
	@tclsh scripts/grade_setup.tcl build/grade_bad >build/grade_bad/setup.log 2>&1 && tclsh tests/cases/grade_loosen.tcl build/grade_bad
	@tclsh scripts/check_grade.tcl build/grade_bad >build/grade_bad/check.log 2>&1; \
	status=$$?; grep -vE ': ok$$' build/grade_bad/check.log; \
	if [ $$status -ne 0 ] && [ $$(grep -c 'FAILED$$' build/grade_bad/check.log) = 10 ] \
		&& [ $$(grep -c '^grade: derate .* late cell_delay 0.980 .*FAILED$$' build/grade_bad/check.log) = 5 ] \
		&& grep -q '^grade: transition limit on the design 1.500 ns .*FAILED$$' build/grade_bad/check.log \
		&& grep -q '^grade: sg13g2_stdcell_typ_1p20V_25C.lib .* 1 raised .*FAILED$$' build/grade_bad/check.log \
		&& grep -q '^grade: sg13g2_stdcell_typ_1p20V_25C.lib .* 1 differ .*FAILED$$' build/grade_bad/check.log \
		&& grep -q '^grade: clock_loose Metal5 width 0.150 .*FAILED$$' build/grade_bad/check.log \
		&& grep -q '^grade: clock_loose Metal5 spacing 0.200 .*FAILED$$' build/grade_bad/check.log; then \
		echo "grade: the loosened grade failed as expected"; \
	else \
		echo "grade: the loosened grade was not caught"; exit 1; \
	fi

# Port budgets of both levels from their sign-off data: worst arrival and required time on each interface
port-budget:
	scripts/port_budget.sh

# Pin and supply strap tables of the integration notes, from the hand-off LEF of both levels
lef-tables:
	python3 scripts/lef_tables.py $(HANDOFF_OUT) $(RUN) doc/integration.rst

# Power of each level by group, with the workload's clock gate and SRAM activity, from the sign-off data
power-breakdown:
	python3 scripts/power_breakdown.py build/signoff/psr_part
	python3 scripts/power_breakdown.py build/signoff/psr_top

# Rows missing from the instance table must fail the sum against sign-off's total
power-breakdown-bad:
	@tests/cases/power_drop_rows.sh build/signoff/psr_top build/power_bad
	@if python3 scripts/power_breakdown.py build/power_bad >build/power_bad.log 2>&1; then \
		echo "power: the shortened instance table was not caught"; exit 1; \
	elif grep -q "^power: FAILED, the groups add up to" build/power_bad.log; then \
		echo "power: the shortened instance table failed as expected"; \
	else \
		cat build/power_bad.log; echo "power: the shortened instance table failed with another message"; exit 1; \
	fi; rm -rf build/power_bad build/power_bad.log

# SRAM reads on the workload bench against the reads whose data is used, with a monitor bound into the RTL
sram-use:
	scripts/sram_use.sh

# Ten worst data pin slews of each level on sign-off's parasitics at the aged slow corner
slew-report:
	@mkdir -p $(CHECKS_LOG)
	@for level in psr_part psr_top; do \
		SLEW_CORNER=slow_1p08V_125C_eol SLEW_SPEF=build/signoff/$$level/parasitics/slow_1p08V_125C_eol.spef PSR_LEVEL=$$level \
			openroad -threads 4 -no_splash -exit scripts/slew_report.tcl >$(CHECKS_LOG)/slew_$$level.log 2>&1 \
			|| { tail -5 $(CHECKS_LOG)/slew_$$level.log; echo "slew: FAILED on $$level"; exit 1; }; \
		grep '^slew:' $(CHECKS_LOG)/slew_$$level.log; \
	done
