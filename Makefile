# Mokolo-SGM build

DESIGN  ?= mokolo_sgm
THREADS ?= 8
PYTHON  ?= python3
BUILD   := build/$(DESIGN)

export DESIGN THREADS
export BUILD_DIR := $(BUILD)
export TMPDIR := /tmp

STAMP    := $(PYTHON) scripts/stamp.py
OPENROAD := openroad -exit -no_init -threads $(THREADS)

# stage inputs
RTL    := $(wildcard rtl/*.sv)
SETUP  := flow/$(DESIGN)/setup.tcl
SDC    := $(wildcard constraints/$(DESIGN).*.sdc)
OPEN   := flow/lib/open.tcl $(SETUP) $(SDC)

SYNTH_INPUTS     := $(RTL) $(SETUP) flow/lib/synth.tcl
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v $(OPEN) flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/ir.tcl \
                    flow/lib/checks.tcl flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/power.tcl
PLACE_INPUTS     := $(BUILD)/2_floorplan.odb $(OPEN) flow/lib/place.tcl flow/lib/scan.tcl \
                    flow/lib/checks.tcl flow/lib/reports.tcl flow/lib/pictures.tcl

.PHONY: all synth floorplan place ci-flow ci signoff clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb

$(BUILD):
	mkdir -p $@

# synthesis
$(BUILD)/synth.stamp: FORCE | $(BUILD)
	@$(STAMP) $@ $(SYNTH_INPUTS)

$(BUILD)/1_synth.v: $(BUILD)/synth.stamp
	yosys -q -l $(BUILD)/1_synth.log -c flow/lib/synth.tcl
	mv $@.tmp $@

# floorplan, scan flops, pins, taps, power grid and its drop
$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $(FLOORPLAN_INPUTS) --setting threads=$(THREADS)

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	$(OPENROAD) -log $(BUILD)/2_floorplan.log flow/lib/floorplan.tcl
	mv $@.tmp $@

# placement, scan chains, repair and global route
$(BUILD)/place.stamp: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(PLACE_INPUTS) --setting threads=$(THREADS)

# The pictures need the GUI, which runs on a virtual display.
$(BUILD)/3_place.odb: $(BUILD)/place.stamp
	$(OPENROAD) -log $(BUILD)/3_place.log flow/lib/place.tcl
	mv $@.tmp $@
	xvfb-run -a $(OPENROAD) -gui -log $(BUILD)/3_place_pictures.log flow/lib/pictures.tcl

# the flow through global placement, checked in every mode
ci-flow: $(BUILD)/3_place.odb
	for mode in func shift; do \
	    MODE=$$mode $(OPENROAD) -log $(BUILD)/ci_$$mode.log flow/lib/ci_checks.tcl || exit 1; \
	done

# continuous integration: model, bench, mutants and coverage, the flow through placement and its checks
SIGNOFF := signoff run signoff/$(DESIGN).toml -j $(THREADS)

ci:
	$(PYTHON) -m pytest -q tests
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci_function
	$(MAKE) ci-flow
	$(SIGNOFF) --early $(BUILD)/3_place.odb --out build/signoff/ci_early
	$(PYTHON) scripts/check_floorplan.py

# whole sign-off from the sources: every stage to GDS, the views, the project's scripts, then the command
signoff: $(BUILD)/6_final.odb $(BUILD)/6_final.png views
	$(PYTHON) scripts/check_floorplan.py
	$(PYTHON) scripts/rf_report.py
	$(PYTHON) scripts/slvt_share.py
	$(PYTHON) scripts/loop_depth.py
	$(PYTHON) scripts/xprop_sim.py
	$(PYTHON) scripts/scan_shift.py $(BUILD)/6_final.odb --chains $(VIEWS)/$(DESIGN)_scan_chains.tsv
	$(PYTHON) scripts/scan_en_timing.py
	$(PYTHON) scripts/clock_trees.py
	$(PYTHON) scripts/model_check.py
	$(SIGNOFF) --record --out build/signoff/$(DESIGN)

clean:
	rm -rf $(BUILD)

FORCE:
include flow/backend.mk
