# STATUS ERROR FLAG
# The flag's cycle rules, checked on the RTL by tests/flag in build/checks/flag_cycles.
# FLAG_RTL names another copy of the RTL and FLAG_PLUSARGS a file of extra
# plusargs for the harness.
FLAG_RTL ?= rtl
FLAG_PLUSARGS ?=

.PHONY: check-flag-cycles check-flag-cycles-cases

check-flag-cycles:
	scripts/check_flag_cycles.sh --rtl $(FLAG_RTL)$(if $(FLAG_PLUSARGS), --plusargs $(FLAG_PLUSARGS))

# The fault, a run without the tap-and-abort cycle and a PATH without
# verilator, each of which must fail the check.
check-flag-cycles-cases:
	tests/cases/flag_cycles_cases.sh
