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

# the flow through global placement, checked in every mode
CI_MODES := ci-mode-func ci-mode-shift

ci-flow: $(CI_MODES)

$(CI_MODES): ci-mode-%: $(BUILD)/3_place.odb
	MODE=$* $(OPENROAD) -log $(BUILD)/ci_$*.log flow/lib/ci_checks.tcl

# continuous integration: model, bench, mutants and coverage, the flow through placement and its checks
SIGNOFF := signoff run signoff/$(DESIGN).toml -j $(THREADS)
SIGNOFF_ECO := signoff run signoff/$(DESIGN)_1_1.toml -j $(THREADS)
CI_LOGS := build/ci
CI_BRANCHES := function function-eco layout

# The branches run side by side, each into its own log, which is printed again at the
# end if it failed. Placement keeps THREADS, since it repeats exactly only at one count.
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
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

# The checks of the placed block only read it, so they run together and each prints its
# output whole when it ends.
ci-layout: $(BUILD)/3_place.odb
	$(MAKE) --no-print-directory -j 4 -k --output-sync=target $(CI_MODES) ci-early ci-floorplan

ci-early: $(BUILD)/3_place.odb
	$(SIGNOFF) --early $(BUILD)/3_place.odb --out build/signoff/ci_early

ci-floorplan: $(BUILD)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py

.PHONY: $(CI_MODES) ci-function ci-function-eco ci-layout ci-early ci-floorplan

# whole sign-off from the sources: 1.0 and its ECO to GDS and views, the project's scripts
# on each final database, then the sign-off run of each. The two releases run side by
# side once the 1.0 database that the ECO starts from is built.
ECO_BUILD := build/$(DESIGN)_1_1

signoff: $(BUILD)/6_final.odb
	$(MAKE) --no-print-directory -j 2 --output-sync=line signoff-release signoff-release-eco

signoff-release: $(BUILD)/3_place.png $(BUILD)/6_final.odb $(BUILD)/6_final.png views
	$(MAKE) --no-print-directory signoff-scripts
	$(MAKE) --no-print-directory signoff-record

signoff-release-eco: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.png eco-views
	$(MAKE) --no-print-directory signoff-scripts-eco
	$(MAKE) --no-print-directory signoff-record-eco

signoff-scripts:
	$(PYTHON) scripts/check_floorplan.py
	$(PYTHON) scripts/rf_report.py
	$(PYTHON) scripts/slvt_share.py
	$(PYTHON) scripts/loop_depth.py
	$(PYTHON) scripts/xprop_sim.py
	$(PYTHON) scripts/scan_shift.py $(BUILD)/6_final.odb --chains $(VIEWS)/$(DESIGN)_scan_chains.tsv
	$(PYTHON) scripts/scan_en_timing.py
	$(PYTHON) scripts/clock_trees.py
	$(PYTHON) scripts/model_check.py

signoff-scripts-eco:
	$(PYTHON) scripts/check_floorplan.py --build $(ECO_BUILD) --scan-only $(ECO_BUILD)/6_final.odb
	$(PYTHON) scripts/rf_report.py --build $(ECO_BUILD)
	$(PYTHON) scripts/slvt_share.py --build $(ECO_BUILD)
	$(PYTHON) scripts/loop_depth.py --build $(ECO_BUILD)
	$(PYTHON) scripts/xprop_sim.py --build $(ECO_BUILD) --data-outputs
	$(PYTHON) scripts/scan_shift.py --build $(ECO_BUILD) $(ECO_BUILD)/6_final.odb --chains $(ECO_BUILD)/scan_chains.tsv
	$(PYTHON) scripts/scan_en_timing.py --build $(ECO_BUILD)
	$(PYTHON) scripts/clock_trees.py --build $(ECO_BUILD)
	$(PYTHON) scripts/model_check.py --build $(ECO_BUILD)

signoff-record:
	$(SIGNOFF) --record --out build/signoff/$(DESIGN)

signoff-record-eco:
	$(SIGNOFF_ECO) --record --out build/signoff/$(DESIGN)_1_1

.PHONY: signoff-release signoff-release-eco signoff-scripts signoff-scripts-eco signoff-record signoff-record-eco

clean:
	rm -rf $(BUILD)

FORCE:
include flow/backend.mk
include flow/eco.mk
