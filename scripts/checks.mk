# OWN CHECKS
# Each target runs from the project's root and fails when its check fails or
# cannot run. XPROP_NETLIST adds a gate netlist to the X check. DENSITY_GDS
# names the layout whose coverage is measured, by default the final layout's.
CHECK_THREADS ?= 3
PYTHON ?= python3
XPROP_NETLIST ?=
DENSITY_GDS ?= $(CHECK_RESULTS)/6_final.gds

# The final layout and its sign-off run, release 1.3's by default.
# USED_SPARES names the list of spare pins that a metal-only change connects:
# the floorplan, scan, clock and X checks then check those cells as logic on
# the listed nets. The scripts are given a setting only where it differs
# from release 1.3's, so that the scan and clock checks keep their own
# choice of database.
CHECK_RESULTS ?= $(FINAL_RESULTS)
CHECK_SIGNOFF ?= build/signoff/cck_demod
USED_SPARES ?=
other_results = $(filter-out $(FINAL_RESULTS),$(CHECK_RESULTS))
other_signoff = $(filter-out build/signoff/cck_demod,$(CHECK_SIGNOFF))
used_env = $(if $(USED_SPARES),USED_SPARES=$(USED_SPARES) )
clock_env = $(if $(other_results),CLOCK_ODB=$(other_results)/6_final.odb )$(if $(other_signoff),CLOCK_SIGNOFF=$(other_signoff) )
scan_env = $(if $(other_results),SCAN_RESULTS=$(other_results) )$(if $(other_signoff),SCAN_SIGNOFF=$(other_signoff) )
FILL_TRIAL_DIR ?= build/fill_trial
FILL_TRIAL_DISTANCE ?=

.PHONY: check-xprop check-power check-clock check-scan glitch-power clock-power check-density fill-trial fill-timing \
	spare-clock-trial spare-clock-trial-unit

check-xprop:
	$(used_env)scripts/check_xprop.sh
	$(if $(XPROP_NETLIST),$(used_env)scripts/check_xprop.sh $(XPROP_NETLIST))

check-power:
	$(PYTHON) scripts/idle_power.py --threads $(CHECK_THREADS)

# The clock network's power by branch, kind and level, from the activity of
# make check-power.
clock-power:
	$(PYTHON) scripts/clock_power.py

check-clock:
	$(clock_env)$(used_env)openroad -exit -no_init -no_splash -threads 1 scripts/clock_report.tcl

check-scan:
	THREADS=$(CHECK_THREADS) $(scan_env)$(used_env)scripts/scan_shift.sh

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
# both corners. It fails when the worst setup slack with fill is under
# FILL_SETUP_MIN or the worst hold slack under FILL_HOLD_MIN (ns), release
# 2.0's targets.
FILL_SETUP_MIN ?= 0.15
FILL_HOLD_MIN ?= 0.10
fill-timing:
	$(PYTHON) scripts/fill_timing.py --threads $(CHECK_THREADS) --odb $(CHECK_RESULTS)/6_final.odb \
		--setup-min $(FILL_SETUP_MIN) --hold-min $(FILL_HOLD_MIN)

# The metal-only change that hangs a spare flop on a clock branch, tried in
# memory on the final database.
SPARE_TRIAL_ODB ?= $(FINAL_RESULTS)/6_final.odb
# TRIAL_GATE keeps the branches below one clock gate and TRIAL_CLUSTER names
# the cluster hung, or "nearest" for the cluster closest to a branch with
# room; spare-clock-trial-unit tries a branch below the sequencer's unit gate.
TRIAL_GATE ?=
TRIAL_CLUSTER ?=
spare-clock-trial:
	TRIAL_ODB=$(SPARE_TRIAL_ODB) CCK_FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
		TRIAL_GATE=$(TRIAL_GATE) TRIAL_CLUSTER=$(TRIAL_CLUSTER) \
		openroad -exit -no_init -no_splash -threads 1 scripts/spare_clock_trial.tcl

spare-clock-trial-unit:
	$(MAKE) --no-print-directory spare-clock-trial TRIAL_GATE=u_sequencer.u_unit_gate.u_cell TRIAL_CLUSTER=nearest

# The template builder proved equal to release 1.4's with release 2.1's tap
# priority (the running sum of the terms became a balanced adder tree).
# BUILDER_PLANT applies a patch to a copy first, to see the proof fail.
BUILDER_PLANT ?=
.PHONY: check-builder-equiv
check-builder-equiv:
	BUILDER_PLANT=$(BUILDER_PLANT) scripts/check_builder_equiv.sh

# RESET CROSSINGS
# In function mode no register of one clock may be cleared by the other
# clock's reset or read a register that it clears, except as the first stage
# of a synchroniser. The fault target plants the core-up synchroniser that the
# core reset cleared and passes only when the check fails on it.
.PHONY: check-reset-crossing check-reset-crossing-fault
check-reset-crossing:
	$(PYTHON) scripts/check_reset_crossing.py --rtl rtl --work build/reset_crossing/rtl

check-reset-crossing-fault:
	PYTHON=$(PYTHON) scripts/check_reset_crossing_fault.sh

# SCAN CHAIN TABLE
# The integration notes' table of the chains (doc/scan_chains.inc), traced on
# the final netlist as by check-scan. It fails unless all eight chains trace.
SCAN_TABLE_NETLIST ?= $(CHECK_RESULTS)/6_final.v
SCAN_TABLE_OUT ?= doc/scan_chains.inc
.PHONY: scan-table
scan-table:
	$(PYTHON) scripts/scan_table.py --netlist $(SCAN_TABLE_NETLIST) --out $(SCAN_TABLE_OUT)$(if $(USED_SPARES), --used-spares $(USED_SPARES))
