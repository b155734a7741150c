# METAL-ONLY CHANGE (release 1.4)
# The STATUS error flag is added to copies of the RTL and the testbench in
# build/eco, from the patches in eco/. The released sources stay as they are.
ECO_SOURCES = build/eco
ECO_RTL_PATCH = eco/status_flag_rtl.patch
ECO_TB_PATCH = eco/status_flag_tb.patch

.PHONY: eco-sources
eco-sources:
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	patch --no-backup-if-mismatch -s -p1 -d $(ECO_SOURCES) < $(ECO_RTL_PATCH)
	$(if $(wildcard $(ECO_TB_PATCH)),patch --no-backup-if-mismatch -s -p1 -d $(ECO_SOURCES) < $(ECO_TB_PATCH))

# The patched RTL is synthesised on its own, as the netlist that sign-off's
# equivalence compares the changed layout with. The layout is not rebuilt.
METAL_ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/cck_demod/metal_eco
METAL_ECO_WORK = $(WORK_HOME)/metal_eco
METAL_ECO_THREADS ?= $(NUM_CORES)
ECO_USED_SPARES = eco/used_spares.tsv
ECO_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
ECO_VERILOG = $(addprefix $(CURDIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))"))

.PHONY: metal-eco-synth metal-eco metal-eco-views metal-eco-views-commit

metal-eco-synth: eco-sources
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	rm -f $(METAL_ECO_RESULTS)/1_*
	$(ORFS) FLOW_VARIANT=metal_eco VERILOG_FILES="$(ECO_VERILOG)" synth

# The change on a copy of release 1.3's final database: the connections
# (flow/metal_eco_plan.tcl), the touched nets routed on Metal1 to Metal3 with
# every other wire held (flow/metal_eco_route.py), their routes and the
# mended fill in the connected database (flow/metal_eco_splice.py), then the
# flow's final report and GDS for the metal_eco variant.
$(FINAL_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory fill

metal-eco: $(FINAL_RESULTS)/6_final.odb metal-eco-synth
	rm -rf $(METAL_ECO_WORK)
	mkdir -p $(METAL_ECO_WORK)
	rm -f $(METAL_ECO_RESULTS)/6_*
	ECO_SOURCE_ODB=$(FINAL_RESULTS)/6_final.odb ECO_USED_SPARES=$(ECO_USED_SPARES) \
		ECO_CONNECTED_ODB=$(METAL_ECO_WORK)/connected.odb ECO_CONNECTED_DEF=$(METAL_ECO_WORK)/connected.def \
		ECO_TOUCHED=$(METAL_ECO_WORK)/touched.txt \
		openroad -exit -no_init -no_splash -threads 1 -log $(METAL_ECO_WORK)/plan.log flow/metal_eco_plan.tcl
	ECO_CONNECTED_ODB=$(METAL_ECO_WORK)/connected.odb ECO_CONNECTED_DEF=$(METAL_ECO_WORK)/connected.def \
		ECO_TOUCHED=$(METAL_ECO_WORK)/touched.txt ECO_ROUTED_DEF=$(METAL_ECO_WORK)/routed.def \
		ECO_WORK=$(METAL_ECO_WORK) ECO_THREADS=$(METAL_ECO_THREADS) ECO_LEFS="$(ECO_LEFS)" \
		openroad -python -exit flow/metal_eco_route.py > $(METAL_ECO_WORK)/route.log 2>&1 \
		|| { tail -20 $(METAL_ECO_WORK)/route.log; exit 1; }
	ECO_CONNECTED_ODB=$(METAL_ECO_WORK)/connected.odb ECO_TOUCHED=$(METAL_ECO_WORK)/touched.txt \
		ECO_ROUTED_DEF=$(METAL_ECO_WORK)/routed.def ECO_OUTPUT_ODB=$(METAL_ECO_RESULTS)/6_1_fill.odb \
		ECO_REPORT=$(METAL_ECO_WORK)/splice.txt \
		openroad -python -exit flow/metal_eco_splice.py > $(METAL_ECO_WORK)/splice.log 2>&1 \
		|| { tail -20 $(METAL_ECO_WORK)/splice.log; exit 1; }
	cp $(FINAL_RESULTS)/6_1_fill.sdc $(METAL_ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=metal_eco do-6_report do-gds

metal-eco-views:
	$(MAKE) --no-print-directory views VIEWS_ODB=$(METAL_ECO_RESULTS)/6_final.odb VIEWS_OUT=build/views_eco

metal-eco-views-commit:
	$(MAKE) --no-print-directory views-commit VIEWS_ODB=$(METAL_ECO_RESULTS)/6_final.odb VIEWS_OUT=build/views_eco \
		VIEWS_DEST=views/release_1.4

# MUTANTS OF THE STATUS FLAG
# Each patch in STATUS_FLAG_MUTANTS is applied to a copy of build/eco, and
# some bench run must fail or hang on it.
STATUS_FLAG_MUTANTS ?= tests/cases/status_flag_mutants
STATUS_FLAG_THREADS ?= 4

.PHONY: status-flag-mutants
status-flag-mutants: eco-sources
	THREADS=$(STATUS_FLAG_THREADS) scripts/status_flag_mutants.sh $(STATUS_FLAG_MUTANTS)

# Release 1.4's GDS against release 1.3's, layer by layer: only the layers
# that the change may touch may differ.
ECO_LAYERS = Metal1 Via1 Metal2 Via2 Metal3
.PHONY: mask-diff
mask-diff:
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set (a Python with the klayout module)"; exit 1; }
	$(PYTHON_EXE) scripts/mask_diff.py $(FINAL_RESULTS)/6_final.gds $(METAL_ECO_RESULTS)/6_final.gds \
		--allowed $(ECO_LAYERS) --threads $(CHECK_THREADS)

# The new logic's paths at both corners in both modes, from the ECO's
# sign-off run (scripts/eco_paths.tcl).
.PHONY: eco-paths
eco-paths:
	@mkdir -p build/checks/eco_paths
	@for mode in func shift; do for corner in slow fast; do \
		log=build/checks/eco_paths/$$mode.$$corner.log; \
		ECO_SIGNOFF=build/signoff/cck_demod_eco ECO_CORNER=$$corner MODE=$$mode CCK_FLOW_DIR=$(CURDIR)/flow \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
		openroad -exit -no_init -no_splash -threads 2 scripts/eco_paths.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
		grep "^eco_paths" $$log; \
		! grep -q "eco_paths: FAIL\|^Error" $$log || exit 1; \
		test $$(grep -c "slack" $$log) -eq 10 || { echo "eco_paths: $$log lacks paths"; exit 1; }; \
	done; done

# Idle share and clock power of release 1.4's final netlist with the ECO's
# sign-off parasitics, on the workload of the released testbench (it has no
# error, so STATUS bit 4 stays 0 there).
ECO_SIGNOFF_OUT = build/signoff/cck_demod_eco
.PHONY: eco-power
eco-power:
	$(PYTHON) scripts/idle_power.py --threads $(CHECK_THREADS) --netlist $(ECO_SIGNOFF_OUT)/layout/final.v --tree \
		--spef $(ECO_SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef
	$(PYTHON) scripts/clock_power.py --odb $(ECO_SIGNOFF_OUT)/layout/final.odb \
		--spef $(ECO_SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef
