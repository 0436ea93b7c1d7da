THREADS ?= 4

include tools/tools.mk
-include flow/top/top.mk
-include flow/checks/checks.mk
-include flow/checks/shift.mk
-include flow/checks/own.mk
-include flow/pictures.mk
-include flow/ci.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS := $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEFS := $(PLATFORM_DIR)/lef

# kit views at a corner (SS, TT or FF)
vt_tag = $(patsubst %VT,%,$(1))
corner_libs = $(foreach vt,$(1),$(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
	$(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
	$(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
	$(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz \
	$(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib)
ss_libs = $(call corner_libs,$(1),SS)
SRAM_MASTERS := fakeregfile_128x64 fakeram_256x128
SRAM_LIBS := $(foreach m,$(SRAM_MASTERS),$(ASAP7_LIBS)/$(m).lib)
SRAM_LEFS := $(foreach m,$(SRAM_MASTERS),$(ASAP7_LEFS)/$(m).lef)
TECH_LEF := $(ASAP7_LEFS)/asap7_tech_1x_201209.lef
SYNTH_VTS := RVT LVT
LAYOUT_VTS := RVT LVT SLVT
SC_LEFS := $(foreach vt,$(LAYOUT_VTS),$(ASAP7_LEFS)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
SYNTH_LIBS := $(call ss_libs,$(SYNTH_VTS)) $(SRAM_LIBS)
LAYOUT_LIBS := $(call ss_libs,$(LAYOUT_VTS)) $(SRAM_LIBS)
# the SRAMs have one view, so it serves every corner
LAYOUT_FAST_LIBS := $(call corner_libs,$(LAYOUT_VTS),FF) $(SRAM_LIBS)
LAYOUT_TYPICAL_LIBS := $(call corner_libs,$(LAYOUT_VTS),TT) $(SRAM_LIBS)
SC_GDS := $(foreach vt,$(LAYOUT_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

# content stamps: a stage runs again only when the sums of its inputs and settings change
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE synth-slice floorplan-slice place-slice cts-slice groute-slice route-slice eco-slice final-slice views-slice \
	$(foreach stage,place cts groute route eco,report-slice-$(stage))

# slice
SLICE := rid_slice
SLICE_DIR := build/$(SLICE)
SLICE_LANES ?= 12
SLICE_RTL ?= $(sort $(wildcard rtl/slice/*.sv rtl/mem/*.sv))
SLICE_SDC := constraints/$(SLICE).sdc
SLICE_MODES := func capture shift
SLICE_FLOW_SCRIPTS := flow/common/platform.tcl flow/common/scan.tcl
SLICE_REPORT_STAGES := place cts groute route eco
SLICE_TIMED_STEPS := $(addprefix $(SLICE_DIR)/,cts.odb groute.odb route.odb eco.odb final.odb \
	$(foreach stage,cts groute route eco,$(foreach mode,$(SLICE_MODES),$(stage).$(mode).rpt)))
SLICE_LAYOUT_STEPS := $(addprefix $(SLICE_DIR)/,floorplan.odb place.odb $(foreach mode,$(SLICE_MODES),place.$(mode).rpt)) \
	$(SLICE_TIMED_STEPS) $(SLICE_DIR)/abstract/$(SLICE).lef
SLICE_LAYOUT_SETTINGS := $(PLATFORM_DIR) $(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS) $(LAYOUT_LIBS)
SLICE_TIMED_SETTINGS := $(SLICE_LAYOUT_SETTINGS) $(LAYOUT_FAST_LIBS)

$(SLICE_LAYOUT_STEPS): export DESIGN := $(SLICE)
$(SLICE_LAYOUT_STEPS): export PLATFORM_DIR := $(PLATFORM_DIR)
$(SLICE_LAYOUT_STEPS): export TECH_LEF := $(TECH_LEF)
$(SLICE_LAYOUT_STEPS): export SC_LEFS := $(SC_LEFS)
$(SLICE_LAYOUT_STEPS): export MACRO_LEFS := $(SRAM_LEFS)
$(SLICE_LAYOUT_STEPS): export LIB_FILES := $(LAYOUT_LIBS)
$(SLICE_LAYOUT_STEPS): export FLOW_SDC := constraints/$(SLICE).flow.sdc
# private, since make hands a target's variables to the prerequisites it builds for it, and a placement made on the
# way to the clock tree would then be repaired at both corners
$(SLICE_TIMED_STEPS): private export FAST_LIB_FILES := $(LAYOUT_FAST_LIBS)

synth-slice: $(SLICE_DIR)/synth.v

$(SLICE_DIR)/synth.stamp: FORCE
	$(call stamp,$(SLICE_RTL) $(SLICE_SDC) constraints/$(SLICE).flow.sdc tools/synth.tcl tools/tools.mk,$(SYNTH_LIBS) LANES=$(SLICE_LANES))

$(SLICE_DIR)/synth.v: $(SLICE_DIR)/synth.stamp
	printf '%s\n' $(SLICE_RTL) > $(SLICE_DIR)/synth.files
	$(call synthesize,$(SLICE),$(SLICE_DIR)/synth.files,constraints/$(SLICE).flow.sdc,$(SYNTH_LIBS),,LANES=$(SLICE_LANES),$@,$(SLICE_DIR)/synth.rpt)

floorplan-slice: $(SLICE_DIR)/floorplan.odb

$(SLICE_DIR)/floorplan.stamp: $(SLICE_DIR)/synth.v FORCE
	$(call stamp,$< $(SLICE_SDC) constraints/$(SLICE).flow.sdc $(SLICE_FLOW_SCRIPTS) $(addprefix flow/slice/,floorplan.tcl pins.tcl macros.tcl pdn.tcl) tools/tools.mk,$(SLICE_LAYOUT_SETTINGS))

$(SLICE_DIR)/floorplan.odb: $(SLICE_DIR)/floorplan.stamp
	mkdir -p $(SLICE_DIR)/abstract
	NETLIST=$(SLICE_DIR)/synth.v OUT_DB=$@ OUT_DEF=$(SLICE_DIR)/floorplan.def \
		OUT_LEF=$(SLICE_DIR)/abstract/$(SLICE).lef \
		$(call layout,flow/slice/floorplan.tcl,$(SLICE_DIR)/floorplan.log)

place-slice: $(SLICE_DIR)/place.odb report-slice-place

$(SLICE_DIR)/place.stamp: $(SLICE_DIR)/floorplan.stamp FORCE
	$(call stamp,$< $(SLICE_FLOW_SCRIPTS) flow/slice/place.tcl flow/slice/scan.tcl flow/slice/padding.tcl tools/tools.mk,$(SLICE_LAYOUT_SETTINGS))

$(SLICE_DIR)/place.odb: $(SLICE_DIR)/place.stamp $(SLICE_DIR)/floorplan.odb
	DESIGN_DB=$(SLICE_DIR)/floorplan.odb OUT_DB=$@ OUT_DEF=$(SLICE_DIR)/place.def \
		OUT_NETLIST=$(SLICE_DIR)/place.v SCAN_REPORT=$(SLICE_DIR)/scan_chains.rpt \
		$(call layout,flow/slice/place.tcl,$(SLICE_DIR)/place.log)

cts-slice: $(SLICE_DIR)/cts.odb report-slice-cts

$(SLICE_DIR)/cts.stamp: $(SLICE_DIR)/place.stamp FORCE
	$(call stamp,$< $(SLICE_FLOW_SCRIPTS) flow/slice/cts.tcl flow/slice/padding.tcl tools/tools.mk,$(SLICE_TIMED_SETTINGS))

$(SLICE_DIR)/cts.odb: $(SLICE_DIR)/cts.stamp $(SLICE_DIR)/place.odb
	DESIGN_DB=$(SLICE_DIR)/place.odb OUT_DB=$@ OUT_DEF=$(SLICE_DIR)/cts.def OUT_NETLIST=$(SLICE_DIR)/cts.v \
		$(call layout,flow/slice/cts.tcl,$(SLICE_DIR)/cts.log)

groute-slice: $(SLICE_DIR)/groute.odb report-slice-groute

$(SLICE_DIR)/groute.stamp: $(SLICE_DIR)/cts.stamp FORCE
	$(call stamp,$< $(SLICE_FLOW_SCRIPTS) flow/slice/groute.tcl flow/slice/padding.tcl tools/tools.mk,$(SLICE_TIMED_SETTINGS))

$(SLICE_DIR)/groute.odb: $(SLICE_DIR)/groute.stamp $(SLICE_DIR)/cts.odb
	DESIGN_DB=$(SLICE_DIR)/cts.odb OUT_DB=$@ OUT_DEF=$(SLICE_DIR)/groute.def OUT_GUIDES=$(SLICE_DIR)/groute.guide \
		CONGESTION_REPORT=$(SLICE_DIR)/congestion.rpt \
		$(call layout,flow/slice/groute.tcl,$(SLICE_DIR)/groute.log)

route-slice: $(SLICE_DIR)/route.odb report-slice-route

$(SLICE_DIR)/route.stamp: $(SLICE_DIR)/groute.stamp FORCE
	$(call stamp,$< $(SLICE_FLOW_SCRIPTS) flow/slice/route.tcl flow/slice/droute.tcl tools/tools.mk,$(SLICE_TIMED_SETTINGS))

$(SLICE_DIR)/route.odb: $(SLICE_DIR)/route.stamp $(SLICE_DIR)/groute.odb
	DESIGN_DB=$(SLICE_DIR)/groute.odb GUIDES=$(SLICE_DIR)/groute.guide OUT_DB=$@ OUT_DEF=$(SLICE_DIR)/route.def \
		DRC_REPORT=$(SLICE_DIR)/route.drc.rpt ANTENNA_REPORT=$(SLICE_DIR)/route.antenna.rpt \
		$(call layout,flow/slice/route.tcl,$(SLICE_DIR)/route.log)

eco-slice: $(SLICE_DIR)/eco.odb report-slice-eco

$(SLICE_DIR)/eco.stamp: $(SLICE_DIR)/route.stamp FORCE
	$(call stamp,$< $(SLICE_FLOW_SCRIPTS) flow/slice/eco.tcl flow/slice/padding.tcl flow/slice/droute.tcl tools/tools.mk,$(SLICE_TIMED_SETTINGS))

$(SLICE_DIR)/eco.odb: $(SLICE_DIR)/eco.stamp $(SLICE_DIR)/route.odb
	DESIGN_DB=$(SLICE_DIR)/route.odb OUT_DB=$@ OUT_DEF=$(SLICE_DIR)/eco.def \
		DRC_REPORT=$(SLICE_DIR)/eco.drc.rpt ANTENNA_REPORT=$(SLICE_DIR)/eco.antenna.rpt ROUTE_DRC_REPORT=$(SLICE_DIR)/route.drc.rpt \
		ROUTE_ANTENNA_REPORT=$(SLICE_DIR)/route.antenna.rpt \
		$(call layout,flow/slice/eco.tcl,$(SLICE_DIR)/eco.log)

final-slice: $(SLICE_DIR)/final.odb $(SLICE_DIR)/final.gds

$(SLICE_DIR)/final.stamp: $(SLICE_DIR)/eco.stamp FORCE
	$(call stamp,$< $(SLICE_FLOW_SCRIPTS) flow/slice/final.tcl tools/tools.mk,$(SLICE_TIMED_SETTINGS))

$(SLICE_DIR)/final.odb: $(SLICE_DIR)/final.stamp $(SLICE_DIR)/eco.odb
	DESIGN_DB=$(SLICE_DIR)/eco.odb OUT_DB=$@ OUT_DEF=$(SLICE_DIR)/final.def OUT_NETLIST=$(SLICE_DIR)/final.v \
		OUT_SPEF=$(SLICE_DIR)/final.spef \
		$(call layout,flow/slice/final.tcl,$(SLICE_DIR)/final.log)

# the GDS is merged from the DEF and the kit's cell layouts; the SRAMs have no layout and stay empty
$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.odb flow/slice/gds.py
	klayout -zz -r flow/slice/gds.py -rd design_def=$(SLICE_DIR)/final.def -rd out=$@ \
		-rd lefs="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS)" -rd gds="$(SC_GDS)" \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='fake.*' > $(SLICE_DIR)/gds.log 2>&1 \
		|| { tail -20 $(SLICE_DIR)/gds.log; exit 1; }

# abstract and timing views for the top, each corner in a session of its own
SLICE_VIEW_CORNERS := SS TT FF
SLICE_VIEWS := $(SLICE_DIR)/abstract/$(SLICE).lef $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_DIR)/abstract/$(SLICE)_$(corner).lib)

views-slice: $(SLICE_VIEWS)

$(SLICE_DIR)/views.stamp: $(SLICE_DIR)/final.stamp FORCE
	$(call stamp,$< $(SLICE_FLOW_SCRIPTS) flow/slice/views.tcl flow/slice/abstract.tcl constraints/$(SLICE).view.sdc tools/tools.mk,$(SLICE_TIMED_SETTINGS) $(LAYOUT_TYPICAL_LIBS))

$(SLICE_DIR)/abstract/$(SLICE).lef: $(SLICE_DIR)/views.stamp $(SLICE_DIR)/final.odb
	DESIGN_DB=$(SLICE_DIR)/final.odb OUT_LEF=$@ \
		$(call layout,flow/slice/abstract.tcl,$(SLICE_DIR)/abstract/lef.log)

$(SLICE_DIR)/abstract/$(SLICE)_%.lib: $(SLICE_DIR)/views.stamp $(SLICE_DIR)/final.odb
	DESIGN=$(SLICE) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(SRAM_LEFS)" \
		LIB_FILES="$(call corner_libs,$(LAYOUT_VTS),$*) $(SRAM_LIBS)" FLOW_SDC=constraints/$(SLICE).view.sdc \
		DESIGN_DB=$(SLICE_DIR)/final.odb SPEF=$(SLICE_DIR)/final.spef CORNER=$* OUT_LIB=$@ \
		$(call layout,flow/slice/views.tcl,$(SLICE_DIR)/abstract/$*.log)

# timing reports of a stage in every mode
define stage_reports
report-slice-$(1): $$(foreach mode,$$(SLICE_MODES),$$(SLICE_DIR)/$(1).$$(mode).rpt)

$$(SLICE_DIR)/$(1)_report.stamp: $$(SLICE_DIR)/$(1).stamp FORCE
	$$(call stamp,$$< flow/common/report.tcl flow/slice/report.tcl $$(SLICE_SDC) $$(foreach mode,$$(SLICE_MODES),constraints/$$(SLICE).$$(mode).sdc),)

$$(SLICE_DIR)/$(1).%.rpt: $$(SLICE_DIR)/$(1)_report.stamp $$(SLICE_DIR)/$(1).odb
	DESIGN_DB=$$(SLICE_DIR)/$(1).odb FLOW_SDC=constraints/$$(SLICE).$$*.sdc MODE=$$* STAGE=$(1) REPORT=$$@ \
		$$(call layout,flow/slice/report.tcl,$$(SLICE_DIR)/$(1).$$*.log)
endef
$(foreach stage,$(SLICE_REPORT_STAGES),$(eval $(call stage_reports,$(stage))))
