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

.PHONY: all synth floorplan place ci signoff clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb $(BUILD)/3_place.png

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

$(BUILD)/3_place.odb: $(BUILD)/place.stamp
	$(OPENROAD) -log $(BUILD)/3_place.log flow/lib/place.tcl
	mv $@.tmp $@

# The pictures need the GUI, which runs on a virtual display. No check reads them, so CI
# leaves them out.
$(BUILD)/3_place.png: $(BUILD)/3_place.odb flow/lib/pictures.tcl
	xvfb-run -a $(OPENROAD) -gui -log $(BUILD)/3_place_pictures.log flow/lib/pictures.tcl

include flow/backend.mk
include flow/eco.mk
include flow/release_1_2.mk

# continuous integration: model, bench, mutants and coverage, the flow through placement and its checks
SIGNOFF := signoff run signoff/$(DESIGN).toml -j $(THREADS)
SIGNOFF_ECO := signoff run signoff/$(DESIGN)_1_1.toml -j $(THREADS)
SIGNOFF_1_2 := signoff run signoff/$(DESIGN)_1_2.toml -j $(THREADS)
CI_LOGS := build/ci
CI_BRANCHES := function function-eco layout

# The branches run side by side, each into its own log, which is printed again at the
# end if it failed. Placement keeps its thread count, since it repeats exactly only at one.
# The patched 1.1 copy, which two branches read, is made first: made by both at once, one
# branch emptied the folder that the other was patching.
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory eco-sources
	@for branch in $(CI_BRANCHES); do \
	    echo "ci: $$branch started, log in $(CI_LOGS)/$$branch.log"; \
	    { $(MAKE) --no-print-directory ci-$$branch 2>&1; echo $$? > $(CI_LOGS)/$$branch.status; } \
	        | tee $(CI_LOGS)/$$branch.log | sed -u "s/^/[$$branch] /" & \
	done; \
	wait
	@failed=; \
	for branch in $(CI_BRANCHES); do \
	    if [ "$$(cat $(CI_LOGS)/$$branch.status 2>/dev/null)" = 0 ]; then \
	        echo "ci: $$branch passed"; \
	    else \
	        echo "ci: FAIL: $$branch, its log follows"; \
	        cat $(CI_LOGS)/$$branch.log; \
	        failed="$$failed $$branch"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: FAIL:$$failed"; exit 1; fi; \
	echo "ci: PASS"

# model tests and the checks that need only the sources, of 1.0 and of the patched 1.1 copy
ci-function:
	$(PYTHON) -m pytest -q tests
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci_function

ci-function-eco: eco-sources
	$(PYTHON) -m pytest -q build/$(DESIGN)_1_1/src/tests/test_model.py
	$(SIGNOFF_ECO) --only lock,design,bench,mutants,coverage --out build/signoff/ci_function_1_1

# The 1.2 flow through placement, the release that is being built. The 1.0 flow is left
# to make signoff, which builds it from the sources. The checks of the placed block only
# read it, so they run together and each prints its output whole when it ends.
CI_MODES := ci-mode-func ci-mode-shift

ci-layout: $(R12)/3_place.odb
	$(MAKE) --no-print-directory -j 4 -k --output-sync=target $(CI_MODES) ci-early ci-floorplan

$(CI_MODES): ci-mode-%: $(R12)/3_place.odb
	$(IN_R12) MODE=$* $(R12_OPENROAD) -log ../ci_$*.log flow/lib/ci_checks.tcl

ci-early: $(R12)/3_place.odb
	$(SIGNOFF_1_2) --early $(R12)/3_place.odb --out build/signoff/ci_early_1_2

ci-floorplan: $(R12)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --build $(R12)

.PHONY: $(CI_MODES) ci-function ci-function-eco ci-layout ci-early ci-floorplan

# Whole sign-off from the sources: the three releases to GDS and views, the project's
# scripts on each final database, then the sign-off run of each, all from one invocation.
# Two jobs run side by side: 1.0 and then its ECO, 1.1, beside 1.2, which starts from the
# synthesized 1.1 netlist. The 1.2 sign-off also waits for the 1.1 layout, which its
# [frozen] table reads.
ECO_BUILD := build/$(DESIGN)_1_1

signoff:
	$(MAKE) --no-print-directory -j 2 --output-sync=line signoff-record signoff-record-eco signoff-record-1-2

signoff-release: signoff-record
signoff-release-eco: signoff-record-eco
signoff-release-1-2: signoff-record-1-2

signoff-scripts: $(BUILD)/3_place.png $(BUILD)/6_final.odb $(BUILD)/6_final.png views
	$(PYTHON) scripts/check_floorplan.py
	$(PYTHON) scripts/rf_report.py
	$(PYTHON) scripts/slvt_share.py
	$(PYTHON) scripts/loop_depth.py
	$(PYTHON) scripts/xprop_sim.py
	$(PYTHON) scripts/scan_shift.py $(BUILD)/6_final.odb --chains $(VIEWS)/$(DESIGN)_scan_chains.tsv
	$(PYTHON) scripts/scan_en_timing.py
	$(PYTHON) scripts/clock_trees.py
	$(PYTHON) scripts/model_check.py

signoff-scripts-eco: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.png eco-views
	$(PYTHON) scripts/check_floorplan.py --build $(ECO_BUILD) --scan-only $(ECO_BUILD)/6_final.odb
	$(PYTHON) scripts/rf_report.py --build $(ECO_BUILD)
	$(PYTHON) scripts/slvt_share.py --build $(ECO_BUILD)
	$(PYTHON) scripts/loop_depth.py --build $(ECO_BUILD)
	$(PYTHON) scripts/xprop_sim.py --build $(ECO_BUILD) --data-outputs
	$(PYTHON) scripts/scan_shift.py --build $(ECO_BUILD) $(ECO_BUILD)/6_final.odb --chains $(ECO_BUILD)/scan_chains.tsv
	$(PYTHON) scripts/scan_en_timing.py --build $(ECO_BUILD)
	$(PYTHON) scripts/clock_trees.py --build $(ECO_BUILD)
	$(PYTHON) scripts/model_check.py --build $(ECO_BUILD)

# the targets of release 1.2 (specification, Release 1.2)
R12_TREE_LIMITS := --max-clock-cells 700 --no-dummy-loads --max-ocv-ps 34
R12_SKEW_LIMIT  := --max-skew-ps 60
R12_HOLD_LIMIT  := --max 1500

signoff-scripts-1-2: $(R12)/3_place.png $(R12)/6_final.odb $(R12)/6_final.png $(R12)/6_final_clock.png r12-views
	$(PYTHON) scripts/check_floorplan.py --build $(R12)
	$(PYTHON) scripts/check_floorplan.py --build $(R12) --scan-only $(R12)/6_final.odb --chains $(R12)/4_cts_scan_chains.tsv
	$(PYTHON) scripts/rf_report.py --build $(R12)
	$(PYTHON) scripts/slvt_share.py --build $(R12)
	$(PYTHON) scripts/loop_depth.py --build $(R12)
	$(PYTHON) scripts/xprop_sim.py --build $(R12) --data-outputs
	$(PYTHON) scripts/scan_shift.py --build $(R12) $(R12)/6_final.odb --chains $(R12_VIEWS)/$(DESIGN)_scan_chains.tsv
	$(PYTHON) scripts/scan_en_timing.py --build $(R12)
	$(PYTHON) scripts/clock_trees.py --build $(R12) $(R12_TREE_LIMITS) $(R12_SKEW_LIMIT)
	$(PYTHON) scripts/hold_buffers.py --build $(R12) $(R12_HOLD_LIMIT)
	$(PYTHON) scripts/model_check.py --build $(R12)

signoff-record: signoff-scripts
	$(SIGNOFF) --record --out build/signoff/$(DESIGN)

signoff-record-eco: signoff-scripts-eco
	$(SIGNOFF_ECO) --record --out build/signoff/$(DESIGN)_1_1

signoff-record-1-2: signoff-scripts-1-2 $(ECO_BUILD)/6_final.odb
	$(SIGNOFF_1_2) --record --out build/signoff/$(DESIGN)_1_2

.PHONY: signoff-release signoff-release-eco signoff-release-1-2 signoff-scripts signoff-scripts-eco signoff-scripts-1-2
.PHONY: signoff-record signoff-record-eco signoff-record-1-2

clean:
	rm -rf $(BUILD)

FORCE:
