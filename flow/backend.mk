# Mokolo-SGM stages after placement

VIEWS := $(BUILD)/views
export KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# stage inputs
FIGURES      := flow/lib/checks.tcl flow/lib/reports.tcl flow/lib/stage_figures.tcl
CTS_INPUTS   := $(BUILD)/3_place.odb $(BUILD)/scan_chains.tsv $(OPEN) $(FIGURES) flow/lib/cts.tcl flow/lib/scan.tcl flow/lib/scan_order.tcl \
                flow/$(DESIGN)/clock.tcl
ROUTE_INPUTS := $(BUILD)/4_cts.odb $(OPEN) $(FIGURES) flow/lib/route.tcl flow/lib/hold_eco.tcl
FINAL_INPUTS := $(BUILD)/5_route.odb $(OPEN) flow/lib/checks.tcl flow/lib/finish.tcl scripts/stream_gds.py
VIEWS_INPUTS := $(BUILD)/6_final.odb $(BUILD)/6_final.sdc $(SETUP) flow/lib/views.tcl

.PHONY: cts route final views

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final.png
views: $(VIEWS)/$(DESIGN)_SS.lib $(VIEWS)/$(DESIGN)_FF.lib $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).gds \
       $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).sdc $(VIEWS)/$(DESIGN)_scan_chains.tsv

# clock trees, SRAM clocks and timing repair
$(BUILD)/cts.stamp: $(BUILD)/3_place.odb FORCE
	@$(STAMP) $@ $(CTS_INPUTS) --setting threads=$(THREADS)

$(BUILD)/4_cts.odb: $(BUILD)/cts.stamp
	$(OPENROAD) -log $(BUILD)/4_cts.log flow/lib/cts.tcl
	mv $@.tmp $@

$(BUILD)/4_cts_scan_chains.tsv: $(BUILD)/4_cts.odb ;

# global route, repair on its wires, detailed route and hold repair on the routed wires
$(BUILD)/route.stamp: $(BUILD)/4_cts.odb FORCE
	@$(STAMP) $@ $(ROUTE_INPUTS) --setting threads=$(THREADS)

$(BUILD)/5_route.odb: $(BUILD)/route.stamp
	$(OPENROAD) -log $(BUILD)/5_route.log flow/lib/route.tcl
	$(OPENROAD) -log $(BUILD)/5_route_hold.log flow/lib/hold_eco.tcl
	mv $@.tmp $@

# fill, supply checks, netlist, constraints and GDS
# The database moves into place only when the whole stage has passed.
$(BUILD)/final.stamp: $(BUILD)/5_route.odb FORCE
	@$(STAMP) $@ $(FINAL_INPUTS) --setting threads=$(THREADS)

$(BUILD)/6_final.odb: $(BUILD)/final.stamp
	$(OPENROAD) -log $(BUILD)/6_final.log flow/lib/finish.tcl
	mv $@.tmp $@

$(BUILD)/6_final.gds $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.sdc: $(BUILD)/6_final.odb ;

# The picture needs the GUI, which runs on a virtual display.
$(BUILD)/6_final.png: $(BUILD)/6_final.odb flow/lib/picture.tcl
	xvfb-run -a $(OPENROAD) -gui -log $(BUILD)/6_final_picture.log flow/lib/picture.tcl

# hand-off views, one session a corner
$(BUILD)/views.stamp: $(BUILD)/6_final.odb FORCE
	@$(STAMP) $@ $(VIEWS_INPUTS) --setting threads=$(THREADS)

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/views.stamp
	CORNER=$* $(OPENROAD) -log $(BUILD)/views_$*.log flow/lib/views.tcl

$(VIEWS)/$(DESIGN).lef: $(VIEWS)/$(DESIGN)_SS.lib ;

$(VIEWS):
	mkdir -p $@

$(VIEWS)/$(DESIGN).gds: $(BUILD)/6_final.gds | $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(BUILD)/6_final.v | $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).sdc: $(BUILD)/6_final.sdc | $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN)_scan_chains.tsv: $(BUILD)/4_cts_scan_chains.tsv | $(VIEWS)
	cp $< $@
