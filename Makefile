WORK_HOME ?= $(CURDIR)/build/flow
NUM_CORES ?= 8
FUNCTION_CORES ?= 6
PYTHON ?= python3

DESIGN_CONFIG = $(CURDIR)/flow/config.mk
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/cck_demod/base
# The flow's stages run one at a time (its makefile is not safe under -j),
# each with NUM_CORES threads.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) \
	WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)
SIGNOFF = signoff run signoff/cck_demod.toml

include scripts/checks.mk
include scripts/views.mk
include scripts/eco.mk
include scripts/flag.mk
include scripts/power.mk

.PHONY: synth floorplan place cts route gds eco fill check-floorplan check-floorplan-final ci ci-function ci-layout

# FLOW
synth:
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

gds: route
	$(ORFS) finish

# ECO
# A scripted round on the routed block (flow/eco.tcl), then the flow's final
# report and GDS for the eco variant.
ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/cck_demod/eco
eco: gds
	rm -f $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ECO_SOURCE=$(RESULTS)
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# FILL
# The block's own metal fill on the ECO round's layout (flow/fill.tcl,
# scripts/fill.py), then the final report and GDS of the fill variant, which
# is the released layout.
FINAL_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/cck_demod/fill
fill: eco
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set (a Python with the klayout module)"; exit 1; }
	rm -f $(FINAL_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=fill run RUN_SCRIPT=$(CURDIR)/flow/fill.tcl RUN_LOG_NAME_STEM=6_0_fill \
		FILL_SOURCE=$(ECO_RESULTS)
	test -f $(FINAL_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=fill do-6_report do-gds

# CHECKS
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --odb $(RESULTS)/3_place.odb --work $(WORK_HOME) --chains

# The same check on the final routed database, wires in the notch included
# (CHECK_RESULTS and USED_SPARES in scripts/checks.mk).
check-floorplan-final:
	$(PYTHON) scripts/check_floorplan.py --odb $(CHECK_RESULTS)/6_final.odb \
		--floorplan-odb $(RESULTS)/2_1_floorplan.odb --work $(WORK_HOME) --chains$(if $(USED_SPARES), --used-spares $(USED_SPARES))

# The function checks run beside the flow, which takes NUM_CORES threads.
ci:
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-function ci-layout

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES) --out build/signoff/ci-function
	$(MAKE) --no-print-directory check-flag-cycles check-builder-equiv check-reset-crossing check-reset-crossing-fault

ci-layout: place
	$(SIGNOFF) --early $(RESULTS)/3_place.odb --out build/signoff/ci-early
	$(PYTHON) scripts/check_floorplan.py --odb $(RESULTS)/3_place.odb --work $(WORK_HOME) --chains --logs

# SIGN-OFF
# From a clean checkout: release 2.2, every stage to GDS, the hand-off views,
# the whole sign-off run and the project's own checks. It takes hours, so CI
# runs only the function checks and the flow through placement.
.PHONY: signoff
signoff: fill
	$(MAKE) --no-print-directory views
	status=0; \
	$(SIGNOFF) -j $(FUNCTION_CORES) --out build/signoff/cck_demod || status=1; \
	$(MAKE) --no-print-directory -k check-clock check-xprop check-power clock-power check-scan check-floorplan-final check-density \
		fill-timing spare-clock-trial spare-clock-trial-unit check-flag-cycles check-builder-equiv check-reset-crossing timed-power \
		XPROP_NETLIST=$(FINAL_RESULTS)/6_final.v || status=1; \
	exit $$status
