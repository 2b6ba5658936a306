# Mokolo-SGM release 1.1, a functional ECO on the routed 1.0 database

RELEASE     := 1_1
ECO         := build/$(DESIGN)_$(RELEASE)
ECO_SOURCE  := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_VIEWS   := views_$(RELEASE)

# The 1.1 stages run inside the patched copy, so that the unchanged flow scripts read its
# RTL and constraints. Their outputs go to the folder above it.
IN_ECO := cd $(ECO_SOURCE) && BUILD_DIR=.. ECO_START=$(CURDIR)/$(BUILD)/6_final.odb \
          ECO_CHAINS=$(CURDIR)/$(BUILD)/4_cts_scan_chains.tsv ECO_PATCH=$(CURDIR)/$(ECO)/eco_patch.tsv

# the sources that the patches change, copied from the frozen 1.0 files
ECO_BASE := $(sort $(RTL) tb/mokolo_sgm_tb.sv $(SDC) $(wildcard model/*.py) tests/test_model.py design.json)
ECO_RTL  := $(RTL:%=$(ECO_SOURCE)/%)
ECO_SDC  := $(SDC:%=$(ECO_SOURCE)/%)

KIT_LIBRARIES := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PATCH_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(KIT_LIBRARIES)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
                 $(KIT_LIBRARIES)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                 $(KIT_LIBRARIES)/fakeram7_256x256.lib $(KIT_LIBRARIES)/fakeram7_256x32.lib

.PHONY: eco-sources eco-vectors mutant-vectors eco-synth eco-patch eco eco-final eco-views

eco-sources: $(ECO)/sources.stamp
eco-synth: $(ECO)/1_synth.v
eco-patch: $(ECO)/eco_patch.tsv
eco: $(ECO)/5_route.odb
eco-final: $(ECO)/6_final.odb

# copy and patch, redone when a patch or a copied file changes
# The copy is made aside and synchronized by content, so that a stage running in it keeps
# its folder and unchanged files keep their dates.
$(ECO)/sources.stamp: FORCE
	@$(STAMP) $(ECO)/sources.inputs $(ECO_BASE) $(ECO_PATCHES)
	@if [ ! -f $@ ] || ! cmp -s $(ECO)/sources.inputs $@; then \
	    rm -rf $(ECO)/patched && mkdir -p $(ECO)/patched && \
	    cp --parents $(ECO_BASE) $(ECO)/patched && \
	    for patch in $(ECO_PATCHES); do \
	        echo "eco: applying $$patch"; \
	        patch -s -p1 -d $(ECO)/patched < $$patch || exit 1; \
	    done && \
	    ln -s $(CURDIR)/flow $(CURDIR)/scripts $(ECO)/patched/ && \
	    mkdir -p $(ECO_SOURCE) && rsync -rlc --delete $(ECO)/patched/ $(ECO_SOURCE)/ && \
	    rm -rf $(ECO)/patched && \
	    cp $(ECO)/sources.inputs $@; \
	fi

# bench vectors of the 1.1 cases, written by the patched model
eco-vectors: eco-sources
	$(PYTHON) $(ECO_SOURCE)/model/scenes.py --release 1.1 --out tests/cases_1_1

# bench vectors of the cases that catch mutant survivors, written by the patched model
mutant-vectors: eco-sources
	$(PYTHON) tests/mutant_cases.py --model $(ECO_SOURCE)/model --out tests/cases_mutants

# the patched RTL through the unchanged synthesis script
$(ECO)/synth.stamp: $(ECO)/sources.stamp FORCE
	@$(STAMP) $@ $(ECO_RTL) $(SETUP) flow/lib/synth.tcl

$(ECO)/1_synth.v: $(ECO)/synth.stamp
	$(IN_ECO) yosys -q -l ../1_synth.log -c flow/lib/synth.tcl
	mv $@.tmp $@

# the cells and connections that change, from the two synthesized netlists
$(ECO)/eco_patch.tsv: $(BUILD)/1_synth.v $(ECO)/1_synth.v scripts/eco_patch.py
	$(PYTHON) scripts/eco_patch.py $(BUILD)/1_synth.v $(ECO)/1_synth.v --liberty $(PATCH_LIBERTY) --out $@.tmp
	mv $@.tmp $@

# the ECO on the routed 1.0 database, through detailed routing
ECO_INPUTS := $(BUILD)/6_final.odb $(BUILD)/4_cts_scan_chains.tsv $(ECO)/eco_patch.tsv $(ECO_SDC) \
              $(OPEN) $(FIGURES) flow/lib/scan.tcl flow/lib/scan_order.tcl flow/lib/eco.tcl flow/$(DESIGN)/eco.tcl

$(ECO)/eco.stamp: $(BUILD)/6_final.odb $(ECO)/eco_patch.tsv $(ECO)/sources.stamp FORCE
	@$(STAMP) $@ $(ECO_INPUTS) --setting threads=$(THREADS)

$(ECO)/5_eco_routed.odb: $(ECO)/eco.stamp
	$(IN_ECO) $(OPENROAD) -log ../5_eco.log flow/$(DESIGN)/eco.tcl

$(ECO)/scan_chains.tsv $(ECO)/5_eco_routed.spef $(ECO)/5_eco_cells.txt $(ECO)/5_eco_nets.txt: $(ECO)/5_eco_routed.odb ;

# setup and hold repair of the ECO on its extracted wires
ECO_REPAIR_INPUTS := $(ECO)/5_eco_routed.odb $(ECO)/5_eco_routed.spef $(ECO)/5_eco_cells.txt $(ECO)/5_eco_nets.txt \
                     $(ECO_SDC) $(OPEN) $(FIGURES) flow/lib/eco.tcl flow/$(DESIGN)/eco_repair.tcl

$(ECO)/repair.stamp: $(ECO)/5_eco_routed.odb FORCE
	@$(STAMP) $@ $(ECO_REPAIR_INPUTS) --setting threads=$(THREADS)

$(ECO)/5_route.odb: $(ECO)/repair.stamp
	$(IN_ECO) $(OPENROAD) -log ../5_eco_repair.log flow/$(DESIGN)/eco_repair.tcl
	mv $@.tmp $@

# fill, supply checks, netlist, constraints and GDS of 1.1, by the 1.0 final stage
ECO_FINAL_INPUTS := $(ECO)/5_route.odb $(ECO_SDC) $(OPEN) flow/lib/checks.tcl flow/lib/finish.tcl scripts/stream_gds.py

$(ECO)/final.stamp: $(ECO)/5_route.odb $(ECO)/sources.stamp FORCE
	@$(STAMP) $@ $(ECO_FINAL_INPUTS) --setting threads=$(THREADS)

$(ECO)/6_final.odb: $(ECO)/final.stamp
	$(IN_ECO) $(OPENROAD) -log ../6_final.log flow/lib/finish.tcl
	mv $@.tmp $@

$(ECO)/6_final.gds $(ECO)/6_final.def $(ECO)/6_final.v $(ECO)/6_final.sdc $(ECO)/6_final.spef: $(ECO)/6_final.odb ;

$(ECO)/6_final.png: $(ECO)/6_final.odb flow/lib/picture.tcl
	BUILD_DIR=$(ECO) xvfb-run -a $(OPENROAD) -gui -log $(ECO)/6_final_picture.log flow/lib/picture.tcl

# hand-off views of 1.1, made as those of 1.0 from the patched constraints
ECO_VIEW_DIR    := $(ECO)/views
ECO_SDC_INPUTS  := $(ECO)/6_final.odb $(ECO)/6_final.spef $(ECO_SDC) flow/lib/open.tcl $(SETUP) flow/lib/views.tcl
ECO_MODEL_INPUTS := $(ECO)/6_final.odb $(ECO)/6_final.spef $(SETUP) flow/lib/views.tcl scripts/model_margins.py
ECO_GENERATED   := Generated by make eco-views from the routed $(DESIGN) of release 1.1. Do not edit.
ECO_VIEW_MODELS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(ECO_VIEW_DIR)/$(DESIGN)_$(mode)_$(corner).lib \
                   $(ECO_VIEW_DIR)/$(DESIGN)_$(mode)_$(corner)_early.lib))
ECO_VIEW_FILES  := $(ECO_VIEW_MODELS) $(MODES:%=$(ECO_VIEW_DIR)/$(DESIGN)_%.sdc) $(ECO_VIEW_DIR)/$(DESIGN).lef \
                   $(ECO_VIEW_DIR)/$(DESIGN).gds $(ECO_VIEW_DIR)/$(DESIGN).v $(ECO_VIEW_DIR)/$(DESIGN).spef \
                   $(ECO_VIEW_DIR)/$(DESIGN)_scan_chains.tsv

eco-views: $(ECO_VIEW_FILES)

.PRECIOUS: $(ECO)/views_sdc_%.stamp $(ECO)/views_%_SS.stamp $(ECO)/views_%_FF.stamp

$(ECO)/views_sdc_%.stamp: $(ECO)/6_final.odb FORCE
	@$(STAMP) $@ $(ECO_SDC_INPUTS) --setting threads=$(THREADS)

$(ECO_VIEW_DIR)/$(DESIGN)_%.sdc: $(ECO)/views_sdc_%.stamp
	$(IN_ECO) MODE=$* $(OPENROAD) -log ../views_$*.log flow/lib/views.tcl

$(ECO)/views_%_SS.stamp: $(ECO_VIEW_DIR)/$(DESIGN)_%.sdc FORCE
	@$(STAMP) $@ $< $(ECO)/views_$*_SS_transitions.sdc $(ECO_MODEL_INPUTS) --setting threads=$(THREADS)

$(ECO)/views_%_FF.stamp: $(ECO_VIEW_DIR)/$(DESIGN)_%.sdc FORCE
	@$(STAMP) $@ $< $(ECO)/views_$*_FF_transitions.sdc $(ECO_MODEL_INPUTS) --setting threads=$(THREADS)

$(ECO_VIEW_DIR)/$(DESIGN)_%_SS.lib: $(ECO)/views_%_SS.stamp
	$(IN_ECO) MODE=$* CORNER=SS $(OPENROAD) -log ../views_$*_SS.log flow/lib/views.tcl
	$(PYTHON) scripts/model_margins.py --header '$(ECO_GENERATED)' $(ECO)/views_$*_SS.lib $(ECO)/views_$*_SS_margins.tsv \
	    $@ $(ECO_VIEW_DIR)/$(DESIGN)_$*_SS_early.lib

$(ECO_VIEW_DIR)/$(DESIGN)_%_SS_early.lib: $(ECO_VIEW_DIR)/$(DESIGN)_%_SS.lib ;

$(ECO_VIEW_DIR)/$(DESIGN)_%_FF.lib: $(ECO)/views_%_FF.stamp
	$(IN_ECO) MODE=$* CORNER=FF $(OPENROAD) -log ../views_$*_FF.log flow/lib/views.tcl
	$(PYTHON) scripts/model_margins.py --header '$(ECO_GENERATED)' $(ECO)/views_$*_FF.lib $(ECO)/views_$*_FF_margins.tsv \
	    $@ $(ECO_VIEW_DIR)/$(DESIGN)_$*_FF_early.lib

$(ECO_VIEW_DIR)/$(DESIGN)_%_FF_early.lib: $(ECO_VIEW_DIR)/$(DESIGN)_%_FF.lib ;

$(ECO_VIEW_DIR)/$(DESIGN).lef: $(ECO_VIEW_DIR)/$(DESIGN)_func_SS.lib ;

$(ECO_VIEW_DIR):
	mkdir -p $@

$(ECO_VIEW_DIR)/$(DESIGN).gds: $(ECO)/6_final.gds | $(ECO_VIEW_DIR)
	cp $< $@

$(ECO_VIEW_DIR)/$(DESIGN).v: $(ECO)/6_final.v | $(ECO_VIEW_DIR)
	{ echo '// $(ECO_GENERATED)'; cat $<; } > $@.tmp
	mv $@.tmp $@

$(ECO_VIEW_DIR)/$(DESIGN).spef: $(ECO)/6_final.spef | $(ECO_VIEW_DIR)
	{ echo '// $(ECO_GENERATED)'; cat $<; } > $@.tmp
	mv $@.tmp $@

$(ECO_VIEW_DIR)/$(DESIGN)_scan_chains.tsv: $(ECO)/scan_chains.tsv | $(ECO_VIEW_DIR)
	{ echo '# $(ECO_GENERATED)'; cat $<; } > $@.tmp
	mv $@.tmp $@
