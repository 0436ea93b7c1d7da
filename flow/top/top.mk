.PHONY: synth-top floorplan-top place-top cts-top groute-top route-top eco-top scan-eco-top final-top views-top $(foreach stage,$(TOP_STAGES),report-top-$(stage))

# top
TOP := bochnia_rid
TOP_DIR := build/$(TOP)
TOP_MODES := func capture shift
TOP_STAGES := place cts groute route eco scan_eco
TOP_RTL = $(sort $(wildcard rtl/top/*.sv rtl/cells/*.sv)) rtl/slice/rid_slice.sv
TOP_SDC := constraints/$(TOP).sdc $(foreach mode,$(TOP_MODES),constraints/$(TOP).$(mode).sdc)
TOP_FLOW_SDC := constraints/$(TOP).func.sdc

# slice views
TOP_SLICE_LEF ?= build/rid_slice/abstract/rid_slice.lef
TOP_SLICE_LIB ?= build/rid_slice/abstract/rid_slice_SS.lib

TOP_SYNTH_LIBS = $(call ss_libs,$(SYNTH_VTS)) $(TOP_SLICE_LIB)
TOP_LAYOUT_LIBS = $(call ss_libs,$(LAYOUT_VTS)) $(TOP_SLICE_LIB)
TOP_LAYOUT_SETTINGS = $(PLATFORM_DIR) $(TECH_LEF) $(SC_LEFS) $(TOP_LAYOUT_LIBS) density=$(TOP_PLACE_DENSITY) utilization=$(TOP_ROW_UTILIZATION)
TOP_FLOW_SCRIPTS := flow/common/platform.tcl flow/common/scan.tcl
# placement density: at 0.72 the write ports' switch logic packed to 75-78% of the rows along the south strip between
# x = 240 and 320 um while the strip's west end stayed empty, and the router left 1,214 violations there (layout G6,
# run 020); the strip's rows hold the cells at 56%, so 0.62 spreads the switch into them
TOP_PLACE_DENSITY ?= 0.62
# the channels keep room for the boundary fences and repeaters, and the strip for the write ports' line multiplexers,
# so the strip is sized for rows at 45%
TOP_ROW_UTILIZATION ?= 0.45
TOP_LAYOUT_ENV = DESIGN=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" \
	MACRO_LEFS="$(TOP_SLICE_LEF)" LIB_FILES="$(TOP_LAYOUT_LIBS)" FLOW_SDC=$(TOP_FLOW_SDC) \
	PLACE_DENSITY=$(TOP_PLACE_DENSITY) ROW_UTILIZATION=$(TOP_ROW_UTILIZATION)

synth-top: $(TOP_DIR)/synth.v

# the slice's floorplan also writes an early abstract in the views' place, so the top asks for the final views
# first, to avoid a top stage stamped with the early one
$(TOP_DIR)/synth.stamp: $(TOP_SLICE_LIB) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_SLICE_LIB) tools/synth.tcl tools/tools.mk,$(TOP_SYNTH_LIBS))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	printf '%s\n' $(TOP_RTL) > $(TOP_DIR)/synth.files
	$(call synthesize,$(TOP),$(TOP_DIR)/synth.files,$(TOP_FLOW_SDC),$(TOP_SYNTH_LIBS),rid_slice,,$@,$(TOP_DIR)/synth.rpt,1)

floorplan-top: $(TOP_DIR)/floorplan.odb

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth.v $(TOP_SLICE_LEF) FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_SLICE_LEF) $(TOP_FLOW_SCRIPTS) $(addprefix flow/top/,floorplan.tcl pin_order.tcl pdn.tcl) tools/tools.mk,$(TOP_LAYOUT_SETTINGS))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	$(TOP_LAYOUT_ENV) NETLIST=$(TOP_DIR)/synth.v OUT_DB=$@ OUT_DEF=$(TOP_DIR)/floorplan.def \
		PIN_ORDER=$(TOP_DIR)/$(TOP).pins BUMPS=$(TOP_DIR)/$(TOP).bumps \
		$(call layout,flow/top/floorplan.tcl,$(TOP_DIR)/floorplan.log)

place-top: $(TOP_DIR)/place.odb report-top-place

$(TOP_DIR)/place.stamp: $(TOP_DIR)/floorplan.stamp FORCE
	$(call stamp,$< $(TOP_FLOW_SCRIPTS) flow/top/place.tcl flow/top/regions.tcl flow/top/scan.tcl tools/tools.mk,$(TOP_LAYOUT_SETTINGS))

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.stamp $(TOP_DIR)/floorplan.odb
	$(TOP_LAYOUT_ENV) DESIGN_DB=$(TOP_DIR)/floorplan.odb OUT_DB=$@ OUT_DEF=$(TOP_DIR)/place.def \
		OUT_NETLIST=$(TOP_DIR)/place.v SCAN_REPORT=$(TOP_DIR)/scan_chains.rpt \
		$(call layout,flow/top/place.tcl,$(TOP_DIR)/place.log)

# clock tree and repair, with hold repaired at the fast corner too
TOP_FAST_LIBS = $(subst _SS_,_FF_,$(call ss_libs,$(LAYOUT_VTS))) $(TOP_SLICE_LIB:_SS.lib=_FF.lib)
TOP_TIMED_ENV = $(TOP_LAYOUT_ENV) FAST_LIB_FILES="$(TOP_FAST_LIBS)"

cts-top: $(TOP_DIR)/cts.odb report-top-cts

$(TOP_DIR)/cts.stamp: $(TOP_DIR)/place.stamp FORCE
	$(call stamp,$< flow/top/cts.tcl flow/top/balance.tcl flow/top/cts_repair.tcl,$(TOP_FAST_LIBS))

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.stamp $(TOP_DIR)/place.odb
	$(TOP_LAYOUT_ENV) DESIGN_DB=$(TOP_DIR)/place.odb OUT_DB=$(TOP_DIR)/cts_tree.odb \
		$(call layout,flow/top/cts.tcl,$(TOP_DIR)/cts_tree.log)
	$(TOP_TIMED_ENV) DESIGN_DB=$(TOP_DIR)/cts_tree.odb OUT_DB=$@ OUT_DEF=$(TOP_DIR)/cts.def OUT_NETLIST=$(TOP_DIR)/cts.v \
		$(call layout,flow/top/cts_repair.tcl,$(TOP_DIR)/cts.log)

# global route, judged before the detailed route is started
groute-top: $(TOP_DIR)/groute.odb report-top-groute

$(TOP_DIR)/groute.stamp: $(TOP_DIR)/cts.stamp FORCE
	$(call stamp,$< flow/top/groute.tcl flow/top/balance.tcl flow/top/port_clocks.tcl,)

$(TOP_DIR)/groute.odb: $(TOP_DIR)/groute.stamp $(TOP_DIR)/cts.odb
	$(TOP_TIMED_ENV) DESIGN_DB=$(TOP_DIR)/cts.odb OUT_DB=$@ OUT_DEF=$(TOP_DIR)/groute.def OUT_GUIDES=$(TOP_DIR)/groute.guide \
		CONGESTION_REPORT=$(TOP_DIR)/congestion.rpt $(call layout,flow/top/groute.tcl,$(TOP_DIR)/groute.log)

route-top: $(TOP_DIR)/route.odb report-top-route

$(TOP_DIR)/route.stamp: $(TOP_DIR)/groute.stamp FORCE
	$(call stamp,$< flow/top/route.tcl flow/slice/droute.tcl,)

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.stamp $(TOP_DIR)/groute.odb
	$(TOP_TIMED_ENV) DESIGN_DB=$(TOP_DIR)/groute.odb GUIDES=$(TOP_DIR)/groute.guide OUT_DB=$@ OUT_DEF=$(TOP_DIR)/route.def \
		DRC_REPORT=$(TOP_DIR)/route.drc.rpt ANTENNA_REPORT=$(TOP_DIR)/route.antenna.rpt \
		$(call layout,flow/top/route.tcl,$(TOP_DIR)/route.log)

# final database, netlist and parasitics, and the GDS with the slices' own layouts in place of their abstracts
TOP_SLICE_GDS ?= build/rid_slice/final.gds

# routed ECO: hold cells with hold to spare on the paths that miss setup step down a size
eco-top: $(TOP_DIR)/eco.odb report-top-eco

$(TOP_DIR)/eco.stamp: $(TOP_DIR)/route.stamp FORCE
	$(call stamp,$< flow/top/eco.tcl flow/top/eco_route.tcl flow/slice/droute.tcl,)

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.stamp $(TOP_DIR)/route.odb
	$(TOP_TIMED_ENV) DESIGN_DB=$(TOP_DIR)/route.odb OUT_DB=$@ OUT_DEF=$(TOP_DIR)/eco.def \
		ROUTE_DRC_REPORT=$(TOP_DIR)/route.drc.rpt ROUTE_ANTENNA_REPORT=$(TOP_DIR)/route.antenna.rpt \
		DRC_REPORT=$(TOP_DIR)/eco.drc.rpt ANTENNA_REPORT=$(TOP_DIR)/eco.antenna.rpt \
		$(call layout,flow/top/eco.tcl,$(TOP_DIR)/eco.log)

# routed ECO in capture mode: hold on the scan ports' paths, which the func-mode repairs do not see
scan-eco-top: $(TOP_DIR)/scan_eco.odb report-top-scan_eco

$(TOP_DIR)/scan_eco.stamp: $(TOP_DIR)/eco.stamp FORCE
	$(call stamp,$< flow/top/scan_eco.tcl flow/top/eco_route.tcl flow/slice/droute.tcl constraints/$(TOP).capture.sdc,)

$(TOP_DIR)/scan_eco.odb: $(TOP_DIR)/scan_eco.stamp $(TOP_DIR)/eco.odb
	$(TOP_TIMED_ENV) FLOW_SDC=constraints/$(TOP).capture.sdc DESIGN_DB=$(TOP_DIR)/eco.odb OUT_DB=$@ OUT_DEF=$(TOP_DIR)/scan_eco.def \
		IN_DRC_REPORT=$(TOP_DIR)/eco.drc.rpt IN_ANTENNA_REPORT=$(TOP_DIR)/eco.antenna.rpt \
		DRC_REPORT=$(TOP_DIR)/scan_eco.drc.rpt ANTENNA_REPORT=$(TOP_DIR)/scan_eco.antenna.rpt \
		$(call layout,flow/top/scan_eco.tcl,$(TOP_DIR)/scan_eco.log)

final-top: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds

# the final stage reads the capture ECO's database; TOP_FINAL_FROM=route or eco takes an earlier one instead
TOP_FINAL_FROM ?= scan_eco

$(TOP_DIR)/final.stamp: $(TOP_DIR)/$(TOP_FINAL_FROM).stamp FORCE
	$(call stamp,$< flow/top/final.tcl flow/top/v7_pads.tcl flow/top/bump_pins.tcl,$(TOP_FINAL_FROM))

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.stamp $(TOP_DIR)/$(TOP_FINAL_FROM).odb
	$(TOP_TIMED_ENV) DESIGN_DB=$(TOP_DIR)/$(TOP_FINAL_FROM).odb BUMPS=$(TOP_DIR)/$(TOP).bumps OUT_DB=$@ OUT_DEF=$(TOP_DIR)/final.def \
		OUT_NETLIST=$(TOP_DIR)/final.v OUT_SPEF=$(TOP_DIR)/final.spef \
		$(call layout,flow/top/final.tcl,$(TOP_DIR)/final.log)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(TOP_SLICE_GDS) flow/slice/gds.py
	klayout -zz -r flow/slice/gds.py -rd design_def=$(TOP_DIR)/final.def -rd out=$@ \
		-rd lefs="$(TECH_LEF) $(SC_LEFS) $(TOP_SLICE_LEF)" -rd gds="$(SC_GDS) $(TOP_SLICE_GDS)" \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='fake.*' -rd replace='rid_slice' \
		> $(TOP_DIR)/gds.log 2>&1 || { tail -20 $(TOP_DIR)/gds.log; exit 1; }

# hand-off views: the abstract and one timing view a corner, each in a session of its own, with the slices'
# views of that corner
TOP_VIEW_CORNERS := SS TT FF
TOP_VIEWS := $(TOP_DIR)/abstract/$(TOP).lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_DIR)/abstract/$(TOP)_$(corner).lib)

views-top: $(TOP_VIEWS)

$(TOP_DIR)/views.stamp: $(TOP_DIR)/final.stamp FORCE
	$(call stamp,$< flow/slice/views.tcl flow/slice/abstract.tcl constraints/$(TOP).view.sdc,$(TOP_SLICE_LIB:_SS.lib=_TT.lib) $(TOP_SLICE_LIB:_SS.lib=_FF.lib))

$(TOP_DIR)/abstract/$(TOP).lef: $(TOP_DIR)/views.stamp $(TOP_DIR)/final.odb
	@mkdir -p $(TOP_DIR)/abstract
	$(TOP_LAYOUT_ENV) DESIGN_DB=$(TOP_DIR)/final.odb OUT_LEF=$@ \
		$(call layout,flow/slice/abstract.tcl,$(TOP_DIR)/abstract/lef.log)

$(TOP_DIR)/abstract/$(TOP)_%.lib: $(TOP_DIR)/views.stamp $(TOP_DIR)/final.odb
	@mkdir -p $(TOP_DIR)/abstract
	DESIGN=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(TOP_SLICE_LEF)" \
		LIB_FILES="$(call corner_libs,$(LAYOUT_VTS),$*) $(TOP_SLICE_LIB:_SS.lib=_$*.lib)" FLOW_SDC=constraints/$(TOP).view.sdc \
		DESIGN_DB=$(TOP_DIR)/final.odb SPEF=$(TOP_DIR)/final.spef CORNER=$* OUT_LIB=$@ \
		$(call layout,flow/slice/views.tcl,$(TOP_DIR)/abstract/$*.log)

# timing of each stage in every mode
define top_stage_reports
report-top-$(1): $$(foreach mode,$$(TOP_MODES),$$(TOP_DIR)/$(1).$$(mode).rpt)

$$(TOP_DIR)/$(1)_report.stamp: $$(TOP_DIR)/$(1).stamp FORCE
	$$(call stamp,$$< flow/common/report.tcl flow/top/report.tcl $$(TOP_SDC),)

$$(TOP_DIR)/$(1).%.rpt: $$(TOP_DIR)/$(1)_report.stamp $$(TOP_DIR)/$(1).odb
	$$(if $$(filter place,$(1)),$$(TOP_LAYOUT_ENV),$$(TOP_TIMED_ENV)) DESIGN_DB=$$(TOP_DIR)/$(1).odb \
		FLOW_SDC=constraints/$$(TOP).$$*.sdc MODE=$$* STAGE=$(1) REPORT=$$@ \
		$$(call layout,flow/top/report.tcl,$$(TOP_DIR)/$(1).$$*.log)
endef
$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage_reports,$(stage))))

# the top's layout runs on a fixed thread count, so that any make repeats its recorded layouts exactly
TOP_THREADS := 8
$(addprefix $(TOP_DIR)/,synth.v floorplan.odb place.odb cts.odb groute.odb route.odb eco.odb scan_eco.odb final.odb): THREADS = $(TOP_THREADS)
