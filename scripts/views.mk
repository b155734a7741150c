# HAND-OFF VIEWS
# VIEWS_ODB names the database, by default the filled final one, whose GDS
# lies beside it under the same stem.
# VIEWS_UNROUTED = 1 accepts an unrouted database for development only: its
# parasitics are then estimated from placement and a missing GDS is allowed.
VIEWS_ODB ?= $(FINAL_RESULTS)/6_final.odb
VIEWS_OUT ?= build/views
VIEWS_UNROUTED ?= 0
VIEWS_THREADS ?= 2
VIEWS_DEST ?= views
VIEWS_RUN = VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$(VIEWS_OUT) VIEWS_UNROUTED=$(VIEWS_UNROUTED) VIEWS_PYTHON=$(PYTHON) \
	openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS)

# The views under VIEWS_DEST in the repository (views/, release 1.4's in
# views/release_1.4/), copied from VIEWS_OUT by views-commit once they pass
# the check.
VIEWS_COMMITTED = cck_demod.lef cck_demod_slow.lib cck_demod_typ.lib cck_demod_fast.lib \
	cck_demod_integration_func.sdc cck_demod_integration_shift.sdc

.PHONY: views views-check views-commit views-check-cases

# The sessions run one after another: each timing model needs a session of
# its own, the slow and fast parasitics are scaled from the typ extraction,
# and the constraints read the parasitics that those sessions write.
views:
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@test -f $(VIEWS_ODB) || { echo "views: $(VIEWS_ODB) is missing"; exit 1; }
	rm -f $(VIEWS_OUT)/cck_demod*
	mkdir -p $(VIEWS_OUT)/logs
	VIEWS_STEP=layout $(VIEWS_RUN) -log $(VIEWS_OUT)/logs/layout.log scripts/views.tcl
	VIEWS_STEP=corner VIEWS_CORNER=typ $(VIEWS_RUN) -log $(VIEWS_OUT)/logs/typ.log scripts/views.tcl
	VIEWS_STEP=corner VIEWS_CORNER=slow $(VIEWS_RUN) -log $(VIEWS_OUT)/logs/slow.log scripts/views.tcl
	VIEWS_STEP=corner VIEWS_CORNER=fast $(VIEWS_RUN) -log $(VIEWS_OUT)/logs/fast.log scripts/views.tcl
	VIEWS_STEP=sdc VIEWS_MODE=func $(VIEWS_RUN) -log $(VIEWS_OUT)/logs/sdc_func.log scripts/views.tcl
	VIEWS_STEP=sdc VIEWS_MODE=shift $(VIEWS_RUN) -log $(VIEWS_OUT)/logs/sdc_shift.log scripts/views.tcl
	VIEWS_STEP=integration VIEWS_MODE=func $(VIEWS_RUN) -log $(VIEWS_OUT)/logs/integration_func.log scripts/views.tcl
	VIEWS_STEP=integration VIEWS_MODE=shift $(VIEWS_RUN) -log $(VIEWS_OUT)/logs/integration_shift.log scripts/views.tcl
	$(MAKE) --no-print-directory views-check

views-check:
	$(PYTHON) scripts/check_views.py --views $(VIEWS_OUT) --odb $(VIEWS_ODB) $(if $(filter 1,$(VIEWS_UNROUTED)),--unrouted) \
		--pins-as tests/cases/release_1.1_pins.lef

# The SPEF scaling on the hand-written SPEF of tests/cases, and the check on a
# copy of VIEWS_OUT whose slow SPEF is the typ one, which it must fail.
VIEWS_CASES_OUT ?= build/views_cases
views-check-cases:
	tests/cases/spef_scale_cases.sh --out $(VIEWS_CASES_OUT) --views $(VIEWS_OUT) --odb $(VIEWS_ODB) \
		$(if $(filter 1,$(VIEWS_UNROUTED)),--unrouted)

# Only views of a routed database pass to the repository.
views-commit:
	@test "$(VIEWS_UNROUTED)" != 1 || { echo "views-commit: views of an unrouted database are not committed"; exit 1; }
	$(MAKE) --no-print-directory views-check
	mkdir -p $(VIEWS_DEST)
	cp $(addprefix $(VIEWS_OUT)/,$(VIEWS_COMMITTED)) $(VIEWS_DEST)/
