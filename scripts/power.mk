# POWER WITH DELAYS
# The testbench runs in Verilator against the final netlist in Icarus with its
# typical SDF, the two joined by named pipes, so that the timed run is closed
# loop. TIMED_POWER_SIGNOFF names the sign-off run whose netlist and
# parasitics are read.
CHECK_THREADS ?= 3
PYTHON ?= python3
TIMED_POWER_SIGNOFF ?= build/signoff/cck_demod
TIMED_POWER_WORK ?= build/checks/timed_power
TIMED_POWER_OPTIONS ?=

.PHONY: timed-power timed-power-cases

timed-power:
	$(PYTHON) scripts/timed_power.py --signoff $(TIMED_POWER_SIGNOFF) --work $(TIMED_POWER_WORK) \
		--threads $(CHECK_THREADS) $(TIMED_POWER_OPTIONS)

# A copy of the last run's SDF with every delay tripled, which must fail the
# timed testbench and the check.
timed-power-cases:
	CHECK_THREADS=$(CHECK_THREADS) tests/cases/timed_power_cases.sh $(TIMED_POWER_SIGNOFF) $(TIMED_POWER_WORK)
