# one design unit per source file
MODULE_PER_FILE_DIRS := rtl tb tb/models
MODULE_PER_FILE_CASE := tests/cases/two_modules

.PHONY: module-per-file module-per-file-fails
module-per-file: scripts/check_one_module.py
	@python3 scripts/check_one_module.py $(MODULE_PER_FILE_DIRS)

# The bad case holds psc_sync and psc_reset_sync in one file, and the check must fail on exactly that.
module-per-file-fails: scripts/check_one_module.py $(wildcard $(MODULE_PER_FILE_CASE)/*.sv)
	@mkdir -p $(BUILD)
	@if python3 scripts/check_one_module.py $(MODULE_PER_FILE_CASE) > $(BUILD)/module_per_file_case.log 2>&1; then \
	    cat $(BUILD)/module_per_file_case.log; echo "module per file: the file with two modules passed"; exit 1; \
	fi
	@cat $(BUILD)/module_per_file_case.log
	@grep -qx "$(MODULE_PER_FILE_CASE)/psc_sync.sv: 2 units (module psc_sync, module psc_reset_sync), one is allowed" \
	    $(BUILD)/module_per_file_case.log || { echo "module per file: the check failed, but not on the two modules"; exit 1; }
	@echo "module per file: the file with two modules fails, as it must"

# Every mode of each speed grade's sign-off sets CLK_PERIOD to the grade's own clk period, and the
# top's interface budgets in its SDC come out at that period exactly as the grade's configuration
# gives them; sign-off accepts a budget up to about 1% short of its limit.
GRADE_CONFIGS := signoff/psc_part.toml signoff/psc_part_1250.toml signoff/psc_top.toml signoff/psc_top_1250.toml
GRADE_PERIODS_CASE := tests/cases/grade_periods_bad.toml

.PHONY: grade-periods grade-periods-fails
grade-periods: scripts/check_grade_periods.py
	@python3 scripts/check_grade_periods.py $(GRADE_CONFIGS)

# The first bad case's shift mode keeps the 1.125 GHz period, and the second cuts the AXI4 share to
# 50.06%, and the check must fail on exactly that.
grade-periods-fails: scripts/check_grade_periods.py $(GRADE_PERIODS_CASE)
	@mkdir -p $(BUILD)
	@if python3 scripts/check_grade_periods.py $(GRADE_PERIODS_CASE) > $(BUILD)/grade_periods_case.log 2>&1; then \
	    cat $(BUILD)/grade_periods_case.log; echo "grade periods: the bad case passed"; exit 1; \
	fi
	@cat $(BUILD)/grade_periods_case.log
	@grep -qx "FAIL: $(GRADE_PERIODS_CASE): mode shift sets CLK_PERIOD [0-9.]* ps, designs/psc_top_1250.json 800.0 ps" \
	    $(BUILD)/grade_periods_case.log || { echo "grade periods: the check failed, but not on the shift mode's period"; exit 1; }
	@echo "grade periods: the bad case fails, as it must"
	@sed 's/round(0.50063 \* $$clk_period)/round(0.5006 * $$clk_period)/' constraints/psc_top/common.sdc > $(BUILD)/grade_budgets_case.sdc
	@! cmp -s constraints/psc_top/common.sdc $(BUILD)/grade_budgets_case.sdc || { echo "grade budgets: the bad case is the good file"; exit 1; }
	@if python3 scripts/check_grade_periods.py --interface-sdc $(BUILD)/grade_budgets_case.sdc signoff/psc_top_1250.toml \
	    > $(BUILD)/grade_budgets_case.log 2>&1; then cat $(BUILD)/grade_budgets_case.log; echo "grade budgets: an AXI4 share of 50.06% passed"; exit 1; fi
	@grep -qx "FAIL: signoff/psc_top_1250.toml: m_axi_\* input_ns in func: $(BUILD)/grade_budgets_case.sdc gives 400 ps, the configuration 401 ps" \
	    $(BUILD)/grade_budgets_case.log || { cat $(BUILD)/grade_budgets_case.log; echo "grade budgets: the check failed, but not on the AXI4 budget"; exit 1; }
	@echo "grade budgets: an AXI4 share of 50.06% gives 400 ps at 800 ps and fails, as it must"
