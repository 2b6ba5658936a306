# Mokolo-SGM release 1.2, a new implementation of the 1.1 function in the same outline

# Release 1.2 runs the stages of the flow library on the patched copy of 1.1, with its own
# design files from flow/mokolo_sgm_1_2: the stages find them as flow/mokolo_sgm inside a
# source folder of links. Its synthesized netlist is that of 1.1. The 1.0 and 1.1 builds
# read none of these files.
R12          := build/$(DESIGN)_1_2
R12_SOURCE   := $(R12)/src
R12_FLOW     := flow/$(DESIGN)_1_2
R12_VIEWS    := $(R12)/views
R12_THREADS  ?= 8
R12_OPENROAD := openroad -exit -no_init -threads $(R12_THREADS)
IN_R12       := cd $(R12_SOURCE) && BUILD_DIR=.. THREADS=$(R12_THREADS)

R12_SDC    := $(SDC:%=$(ECO_SOURCE)/%)
R12_OPEN   := flow/lib/open.tcl $(R12_FLOW)/setup.tcl $(SETUP) $(R12_SDC)

.PHONY: r12-sources r12-place r12-cts r12-route r12-final r12-views

r12-sources: $(R12)/sources.stamp
r12-place: $(R12)/3_place.odb
r12-cts: $(R12)/4_cts.odb
r12-route: $(R12)/5_route.odb
r12-final: $(R12)/6_final.odb $(R12)/6_final.png $(R12)/6_final_clock.png

# The source folder: the patched RTL, constraints, bench and model of 1.1, the scripts, and
# a flow folder whose design files are those of 1.2 and whose base is 1.0's.
$(R12)/sources.stamp: $(ECO)/sources.stamp
	rm -rf $(R12_SOURCE) && mkdir -p $(R12_SOURCE)/flow
	for item in $(notdir $(wildcard $(ECO_SOURCE)/*)); do \
	    [ $$item = flow ] || ln -s $(CURDIR)/$(ECO_SOURCE)/$$item $(R12_SOURCE)/$$item; \
	done
	ln -sfn $(CURDIR)/scripts $(R12_SOURCE)/scripts
	ln -s $(CURDIR)/flow/lib $(R12_SOURCE)/flow/lib
	ln -s $(CURDIR)/$(R12_FLOW) $(R12_SOURCE)/flow/$(DESIGN)
	touch $@

# the synthesized netlist of 1.1
$(R12)/1_synth.v: $(ECO)/1_synth.v | $(R12)/sources.stamp
	cp $< $@

# One rule a stage: the stamp names every input, and the database moves into place when the
# stage has passed.
# $(1) stage, $(2) database, $(3) script, $(4) inputs besides the session's, $(5) the name
# that the script writes, where it is not the database's, $(6) the log, where it is not
# named after the database
define r12_stage
$(R12)/$(1).stamp: $(R12)/sources.stamp $(filter $(R12)/%,$(4)) FORCE
	@$$(STAMP) $$@ $(4) $$(R12_OPEN) --setting threads=$$(R12_THREADS)

$(R12)/$(2): $(R12)/$(1).stamp
	$$(IN_R12) $$(R12_OPENROAD) -log ../$(or $(6),$(basename $(2)).log) $(3)
	mv $(R12)/$(or $(5),$(2)).tmp $$@
endef

$(eval $(call r12_stage,floorplan,2_floorplan.odb,flow/lib/floorplan.tcl,$(R12)/1_synth.v flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/ir.tcl flow/lib/checks.tcl $(R12_FLOW)/floorplan.tcl $(R12_FLOW)/power.tcl flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/power.tcl))
$(eval $(call r12_stage,place,3_place.odb,flow/lib/place.tcl,$(R12)/2_floorplan.odb flow/lib/place.tcl flow/lib/scan.tcl flow/lib/checks.tcl flow/lib/reports.tcl))
$(eval $(call r12_stage,cts,4_cts.odb,flow/lib/cts.tcl,$(R12)/3_place.odb $(R12)/scan_chains.tsv $(FIGURES) flow/lib/cts.tcl flow/lib/scan.tcl flow/lib/scan_order.tcl $(R12_FLOW)/clock.tcl))
$(eval $(call r12_stage,recovery,5_route.odb,flow/$(DESIGN)/recovery.tcl,$(R12)/5_route_hold.odb $(FIGURES) $(R12_FLOW)/recovery.tcl,,5_route_recovery.log))
$(eval $(call r12_stage,final,6_final.odb,flow/lib/finish.tcl,$(R12)/5_route.odb flow/lib/checks.tcl flow/lib/finish.tcl scripts/stream_gds.py))

$(R12)/scan_chains.tsv: $(R12)/3_place.odb ;
$(R12)/4_cts_scan_chains.tsv: $(R12)/4_cts.odb ;

# The route stage writes its database itself, beside its extraction.
$(R12)/route.stamp: $(R12)/sources.stamp $(R12)/4_cts.odb FORCE
	@$(STAMP) $@ $(R12)/4_cts.odb $(FIGURES) flow/lib/route.tcl $(R12_OPEN) --setting threads=$(R12_THREADS)

$(R12)/5_route_detailed.odb: $(R12)/route.stamp
	$(IN_R12) $(R12_OPENROAD) -log ../5_route.log flow/lib/route.tcl

$(R12)/5_route_detailed.spef: $(R12)/5_route_detailed.odb ;

# The hold stage writes 5_route.odb.tmp, and 5_route.spef only where it rerouted nets. The
# old extraction is removed first, so that the recovery never reads one of an earlier run.
$(R12)/hold.stamp: $(R12)/sources.stamp $(R12)/5_route_detailed.odb FORCE
	@$(STAMP) $@ $(R12)/5_route_detailed.odb $(R12)/5_route_detailed.spef $(FIGURES) flow/lib/hold_eco.tcl \
	    $(R12_FLOW)/clock_trim.tcl $(R12_OPEN) --setting threads=$(R12_THREADS)

$(R12)/5_route_hold.odb: $(R12)/hold.stamp
	rm -f $(R12)/5_route.spef
	$(IN_R12) $(R12_OPENROAD) -log ../5_route_hold.log flow/lib/hold_eco.tcl
	mv $(R12)/5_route.odb.tmp $@

$(R12)/6_final.gds $(R12)/6_final.def $(R12)/6_final.v $(R12)/6_final.sdc $(R12)/6_final.spef: $(R12)/6_final.odb ;

# pictures, on a virtual display
$(R12)/3_place.png: $(R12)/3_place.odb flow/lib/pictures.tcl
	$(IN_R12) xvfb-run -a $(R12_OPENROAD) -gui -log ../3_place_pictures.log flow/lib/pictures.tcl

$(R12)/6_final.png: $(R12)/6_final.odb flow/lib/picture.tcl
	$(IN_R12) xvfb-run -a $(R12_OPENROAD) -gui -log ../6_final_picture.log flow/lib/picture.tcl

$(R12)/6_final_clock.png: $(R12)/6_final.odb $(R12_FLOW)/clock_picture.tcl
	$(IN_R12) xvfb-run -a $(R12_OPENROAD) -gui -log ../6_final_clock_picture.log flow/$(DESIGN)/clock_picture.tcl

# hand-off views of 1.2, made as those of 1.1
R12_GENERATED    := Generated by make r12-views from the routed $(DESIGN) of release 1.2. Do not edit.
R12_SDC_INPUTS   := $(R12)/6_final.odb $(R12)/6_final.spef $(R12_SDC) $(R12_OPEN) flow/lib/views.tcl
R12_MODEL_INPUTS := $(R12)/6_final.odb $(R12)/6_final.spef $(R12_OPEN) flow/lib/views.tcl scripts/model_margins.py
R12_VIEW_MODELS  := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(R12_VIEWS)/$(DESIGN)_$(mode)_$(corner).lib \
                    $(R12_VIEWS)/$(DESIGN)_$(mode)_$(corner)_early.lib))
R12_VIEW_FILES   := $(R12_VIEW_MODELS) $(MODES:%=$(R12_VIEWS)/$(DESIGN)_%.sdc) $(R12_VIEWS)/$(DESIGN).lef \
                    $(R12_VIEWS)/$(DESIGN).gds $(R12_VIEWS)/$(DESIGN).v $(R12_VIEWS)/$(DESIGN).spef \
                    $(R12_VIEWS)/$(DESIGN)_scan_chains.tsv

r12-views: $(R12_VIEW_FILES)

.PRECIOUS: $(R12)/views_sdc_%.stamp $(R12)/views_%_SS.stamp $(R12)/views_%_FF.stamp

$(R12)/views_sdc_%.stamp: $(R12)/6_final.odb FORCE
	@$(STAMP) $@ $(R12_SDC_INPUTS) --setting threads=$(R12_THREADS)

$(R12_VIEWS)/$(DESIGN)_%.sdc: $(R12)/views_sdc_%.stamp
	$(IN_R12) MODE=$* $(R12_OPENROAD) -log ../views_$*.log flow/lib/views.tcl

# timing models, each mode and corner in a session of its own
$(R12)/views_%_SS.stamp: $(R12_VIEWS)/$(DESIGN)_%.sdc FORCE
	@$(STAMP) $@ $< $(R12)/views_$*_SS_transitions.sdc $(R12_MODEL_INPUTS) --setting threads=$(R12_THREADS)

$(R12)/views_%_FF.stamp: $(R12_VIEWS)/$(DESIGN)_%.sdc FORCE
	@$(STAMP) $@ $< $(R12)/views_$*_FF_transitions.sdc $(R12_MODEL_INPUTS) --setting threads=$(R12_THREADS)

$(R12_VIEWS)/$(DESIGN)_%_SS.lib: $(R12)/views_%_SS.stamp
	$(IN_R12) MODE=$* CORNER=SS $(R12_OPENROAD) -log ../views_$*_SS.log flow/lib/views.tcl
	$(PYTHON) scripts/model_margins.py --header '$(R12_GENERATED)' $(R12)/views_$*_SS.lib $(R12)/views_$*_SS_margins.tsv \
	    $@ $(R12_VIEWS)/$(DESIGN)_$*_SS_early.lib

$(R12_VIEWS)/$(DESIGN)_%_SS_early.lib: $(R12_VIEWS)/$(DESIGN)_%_SS.lib ;

$(R12_VIEWS)/$(DESIGN)_%_FF.lib: $(R12)/views_%_FF.stamp
	$(IN_R12) MODE=$* CORNER=FF $(R12_OPENROAD) -log ../views_$*_FF.log flow/lib/views.tcl
	$(PYTHON) scripts/model_margins.py --header '$(R12_GENERATED)' $(R12)/views_$*_FF.lib $(R12)/views_$*_FF_margins.tsv \
	    $@ $(R12_VIEWS)/$(DESIGN)_$*_FF_early.lib

$(R12_VIEWS)/$(DESIGN)_%_FF_early.lib: $(R12_VIEWS)/$(DESIGN)_%_FF.lib ;

$(R12_VIEWS)/$(DESIGN).lef: $(R12_VIEWS)/$(DESIGN)_func_SS.lib ;

$(R12_VIEWS):
	mkdir -p $@

$(R12_VIEWS)/$(DESIGN).gds: $(R12)/6_final.gds | $(R12_VIEWS)
	cp $< $@

$(R12_VIEWS)/$(DESIGN).v: $(R12)/6_final.v | $(R12_VIEWS)
	{ echo '// $(R12_GENERATED)'; cat $<; } > $@.tmp
	mv $@.tmp $@

$(R12_VIEWS)/$(DESIGN).spef: $(R12)/6_final.spef | $(R12_VIEWS)
	{ echo '// $(R12_GENERATED)'; cat $<; } > $@.tmp
	mv $@.tmp $@

$(R12_VIEWS)/$(DESIGN)_scan_chains.tsv: $(R12)/4_cts_scan_chains.tsv | $(R12_VIEWS)
	{ echo '# $(R12_GENERATED)'; cat $<; } > $@.tmp
	mv $@.tmp $@
