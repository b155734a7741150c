# OWN CHECKS
# Each target runs from the project's root and fails when its check fails or
# cannot run. XPROP_NETLIST adds a gate netlist to the X check. DENSITY_GDS
# names the layout whose coverage is measured, by default the ECO round's GDS.
CHECK_THREADS ?= 3
PYTHON ?= python3
XPROP_NETLIST ?=
DENSITY_GDS ?= $(FINAL_RESULTS)/6_final.gds
FILL_TRIAL_DIR ?= build/fill_trial
FILL_TRIAL_DISTANCE ?=

.PHONY: check-xprop check-power check-clock check-scan glitch-power clock-power check-density fill-trial fill-timing spare-clock-trial

check-xprop:
	scripts/check_xprop.sh
	$(if $(XPROP_NETLIST),scripts/check_xprop.sh $(XPROP_NETLIST))

check-power:
	$(PYTHON) scripts/idle_power.py --threads $(CHECK_THREADS)

# The clock network's power by branch, kind and level, from the activity of
# make check-power.
clock-power:
	$(PYTHON) scripts/clock_power.py

check-clock:
	openroad -exit -no_init -no_splash -threads 1 scripts/clock_report.tcl

check-scan:
	THREADS=$(CHECK_THREADS) scripts/scan_shift.sh

# The timed replay of a busy window (312 cycles) and of the whole idle window.
glitch-power:
	$(PYTHON) scripts/glitch_power.py --threads $(CHECK_THREADS) --window busy
	$(PYTHON) scripts/glitch_power.py --threads $(CHECK_THREADS) --window idle

# Every 800 um window at a 25 um step is held to the kit's window minimum and
# maximum, and the coverage over the L to the global ones. A global minimum
# that the block leaves to the chip passes only with its cause in the script's
# accepted table. DENSITY_OPTIONS = --deck-windows places the windows as the
# kit's deck does, for comparison.
DENSITY_OPTIONS ?=
check-density:
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set (a Python with the klayout module)"; exit 1; }
	$(PYTHON_EXE) scripts/density.py $(DENSITY_OPTIONS) $(DENSITY_GDS)

# The kit's filler on a copy of DENSITY_GDS in FILL_TRIAL_DIR, with the filled
# copy measured as by check-density. FILL_TRIAL_DISTANCE sets the distance
# between metal fill squares in um.
fill-trial:
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set (a Python with the klayout module)"; exit 1; }
	$(PYTHON_EXE) scripts/fill_trial.py --work $(FILL_TRIAL_DIR) \
		$(if $(FILL_TRIAL_DISTANCE),--distance $(FILL_TRIAL_DISTANCE)) $(DENSITY_GDS)

# The fill's effect on timing: the final database extracted with its fill as
# grounded metal, against the same extraction without it, in both modes at
# both corners. It fails on a negative slack with fill.
fill-timing:
	$(PYTHON) scripts/fill_timing.py --threads $(CHECK_THREADS) --odb $(FINAL_RESULTS)/6_final.odb

# The metal-only change that hangs a spare flop on a clock branch, tried in
# memory on the final database.
SPARE_TRIAL_ODB ?= $(FINAL_RESULTS)/6_final.odb
spare-clock-trial:
	TRIAL_ODB=$(SPARE_TRIAL_ODB) CCK_FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
		openroad -exit -no_init -no_splash -threads 1 scripts/spare_clock_trial.tcl
