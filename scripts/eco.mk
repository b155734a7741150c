# RELEASE 1.4'S RTL
# Release 2.0 carries release 1.4's STATUS error flag in rtl/. Release 1.4's
# RTL is rtl/ with the files of eco/release_1.4/rtl put over it, where this
# release changed them; make eco-sources builds it in build/eco, and make
# metal-eco-synth synthesises it on its own (the metal_eco variant), as the
# netlist that signoff/cck_demod_release_1.4.toml compares release 2.0's
# layout with.
ECO_SOURCES = build/eco
METAL_ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/cck_demod/metal_eco
ECO_VERILOG = $(addprefix $(CURDIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))"))

.PHONY: eco-sources metal-eco-synth release-1.4-equiv release-1.4-equiv-planted

eco-sources:
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	$(if $(wildcard eco/release_1.4/rtl/*.sv),cp eco/release_1.4/rtl/*.sv $(ECO_SOURCES)/rtl/)

metal-eco-synth: eco-sources
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	rm -f $(METAL_ECO_RESULTS)/1_*
	$(ORFS) FLOW_VARIANT=metal_eco VERILOG_FILES="$(ECO_VERILOG)" synth

# COMPARISON WITH RELEASE 1.4
# signoff/cck_demod_release_1.4.toml compares release 2.0's final layout with
# release 1.4's synthesised netlist by sign-off's equiv alone. Without
# RELEASE_14_REFERENCE (a netlist) the targets synthesise release 1.4 first.
# RELEASE_14_LAYOUT names another results folder holding a 6_final.odb.
RELEASE_14_CONFIG = signoff/cck_demod_release_1.4.toml
RELEASE_14_LAYOUT ?=
RELEASE_14_REFERENCE ?=
RELEASE_14_THREADS ?= 2
RELEASE_14_OUT ?= build/signoff/cck_demod_release_1.4
release_14_synth = $(if $(RELEASE_14_REFERENCE),,metal-eco-synth)
release_14_reference = $(or $(RELEASE_14_REFERENCE),$(METAL_ECO_RESULTS)/1_2_yosys.v)

release-1.4-equiv: $(release_14_synth)
	signoff run $(RELEASE_14_CONFIG) --only equiv -j $(RELEASE_14_THREADS) --out $(RELEASE_14_OUT) \
		-D reference=$(release_14_reference) $(if $(RELEASE_14_LAYOUT),-D layout=$(RELEASE_14_LAYOUT))

# The same run on a copy of the reference with one gate of the template sum
# changed (RELEASE_14_PLANT). It passes only when sign-off fails equiv on the
# planted register alone, and fails when sign-off passes or errs.
RELEASE_14_PLANT ?= tests/cases/release_1.4_plant.txt
RELEASE_14_PLANTED_NETLIST ?= build/release_1.4_planted/1_2_yosys.v
RELEASE_14_PLANTED_OUT ?= build/signoff/cck_demod_release_1.4_planted

release-1.4-equiv-planted: $(release_14_synth)
	$(PYTHON) tests/cases/release_1.4_equiv_planted.py --plant $(RELEASE_14_PLANT) --reference $(release_14_reference) \
		--netlist $(RELEASE_14_PLANTED_NETLIST) --out $(RELEASE_14_PLANTED_OUT) --threads $(RELEASE_14_THREADS) \
		$(if $(RELEASE_14_LAYOUT),--layout $(RELEASE_14_LAYOUT))
