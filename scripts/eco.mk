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

.PHONY: eco-sources metal-eco-synth

eco-sources:
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	$(if $(wildcard eco/release_1.4/rtl/*.sv),cp eco/release_1.4/rtl/*.sv $(ECO_SOURCES)/rtl/)

metal-eco-synth: eco-sources
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	rm -f $(METAL_ECO_RESULTS)/1_*
	$(ORFS) FLOW_VARIANT=metal_eco VERILOG_FILES="$(ECO_VERILOG)" synth
