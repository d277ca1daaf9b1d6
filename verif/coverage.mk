# Line coverage of the card testbench

TB_VERILATOR += --coverage-line $(TB_ROOT)/verif/coverage.vlt

# List the cases that the short-timer build runs
.PHONY: coverage-cases
coverage-cases:
	@echo $(or $(TB_ALL_CASES),short)
