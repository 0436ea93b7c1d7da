THREADS ?= 4

include tools/tools.mk
-include flow/top/top.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS := $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEFS := $(PLATFORM_DIR)/lef

# kit views at the slow corner
vt_tag = $(patsubst %VT,%,$(1))
ss_libs = $(foreach vt,$(1),$(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SRAM_MASTERS := fakeregfile_128x64 fakeram_256x128
SRAM_LIBS := $(foreach m,$(SRAM_MASTERS),$(ASAP7_LIBS)/$(m).lib)
SRAM_LEFS := $(foreach m,$(SRAM_MASTERS),$(ASAP7_LEFS)/$(m).lef)
TECH_LEF := $(ASAP7_LEFS)/asap7_tech_1x_201209.lef
SYNTH_VTS := RVT LVT
LAYOUT_VTS := RVT LVT SLVT
SC_LEFS := $(foreach vt,$(LAYOUT_VTS),$(ASAP7_LEFS)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
SYNTH_LIBS := $(call ss_libs,$(SYNTH_VTS)) $(SRAM_LIBS)
LAYOUT_LIBS := $(call ss_libs,$(LAYOUT_VTS)) $(SRAM_LIBS)

# content stamps: a stage runs again only when the sums of its inputs and settings change
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE synth-slice floorplan-slice place-slice cts-slice route-slice report-slice-place report-slice-cts report-slice-route

# slice
SLICE := rid_slice
SLICE_DIR := build/$(SLICE)
SLICE_LANES ?= 12
SLICE_RTL ?= $(sort $(wildcard rtl/slice/*.sv rtl/mem/*.sv))
SLICE_SDC := constraints/$(SLICE).sdc
SLICE_MODES := func capture shift
SLICE_FLOW_SCRIPTS := flow/common/platform.tcl flow/common/scan.tcl
SLICE_LAYOUT_STEPS := $(addprefix $(SLICE_DIR)/,floorplan.odb place.odb cts.odb route.odb \
	$(foreach stage,place cts route,$(foreach mode,$(SLICE_MODES),$(stage).$(mode).rpt)))
SLICE_LAYOUT_SETTINGS := $(PLATFORM_DIR) $(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS) $(LAYOUT_LIBS)

$(SLICE_LAYOUT_STEPS): export DESIGN := $(SLICE)
$(SLICE_LAYOUT_STEPS): export PLATFORM_DIR := $(PLATFORM_DIR)
$(SLICE_LAYOUT_STEPS): export TECH_LEF := $(TECH_LEF)
$(SLICE_LAYOUT_STEPS): export SC_LEFS := $(SC_LEFS)
$(SLICE_LAYOUT_STEPS): export MACRO_LEFS := $(SRAM_LEFS)
$(SLICE_LAYOUT_STEPS): export LIB_FILES := $(LAYOUT_LIBS)
$(SLICE_LAYOUT_STEPS): export FLOW_SDC := constraints/$(SLICE).flow.sdc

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
	$(call stamp,$< $(SLICE_FLOW_SCRIPTS) flow/slice/place.tcl flow/slice/scan.tcl tools/tools.mk,$(SLICE_LAYOUT_SETTINGS))

$(SLICE_DIR)/place.odb: $(SLICE_DIR)/place.stamp $(SLICE_DIR)/floorplan.odb
	DESIGN_DB=$(SLICE_DIR)/floorplan.odb OUT_DB=$@ OUT_DEF=$(SLICE_DIR)/place.def \
		OUT_NETLIST=$(SLICE_DIR)/place.v SCAN_REPORT=$(SLICE_DIR)/scan_chains.rpt \
		$(call layout,flow/slice/place.tcl,$(SLICE_DIR)/place.log)

cts-slice: $(SLICE_DIR)/cts.odb report-slice-cts

$(SLICE_DIR)/cts.stamp: $(SLICE_DIR)/place.stamp FORCE
	$(call stamp,$< $(SLICE_FLOW_SCRIPTS) flow/slice/cts.tcl tools/tools.mk,$(SLICE_LAYOUT_SETTINGS))

$(SLICE_DIR)/cts.odb: $(SLICE_DIR)/cts.stamp $(SLICE_DIR)/place.odb
	DESIGN_DB=$(SLICE_DIR)/place.odb OUT_DB=$@ OUT_DEF=$(SLICE_DIR)/cts.def OUT_NETLIST=$(SLICE_DIR)/cts.v \
		$(call layout,flow/slice/cts.tcl,$(SLICE_DIR)/cts.log)

route-slice: $(SLICE_DIR)/route.odb report-slice-route

$(SLICE_DIR)/route.stamp: $(SLICE_DIR)/cts.stamp FORCE
	$(call stamp,$< $(SLICE_FLOW_SCRIPTS) flow/slice/route.tcl tools/tools.mk,$(SLICE_LAYOUT_SETTINGS))

$(SLICE_DIR)/route.odb: $(SLICE_DIR)/route.stamp $(SLICE_DIR)/cts.odb
	DESIGN_DB=$(SLICE_DIR)/cts.odb OUT_DB=$@ OUT_DEF=$(SLICE_DIR)/route.def OUT_GUIDES=$(SLICE_DIR)/route.guide \
		CONGESTION_REPORT=$(SLICE_DIR)/congestion.rpt \
		$(call layout,flow/slice/route.tcl,$(SLICE_DIR)/route.log)

# timing reports of a stage in every mode
define stage_reports
report-slice-$(1): $$(foreach mode,$$(SLICE_MODES),$$(SLICE_DIR)/$(1).$$(mode).rpt)

$$(SLICE_DIR)/$(1)_report.stamp: $$(SLICE_DIR)/$(1).stamp FORCE
	$$(call stamp,$$< flow/common/report.tcl flow/slice/report.tcl $$(SLICE_SDC) $$(foreach mode,$$(SLICE_MODES),constraints/$$(SLICE).$$(mode).sdc),)

$$(SLICE_DIR)/$(1).%.rpt: $$(SLICE_DIR)/$(1)_report.stamp $$(SLICE_DIR)/$(1).odb
	DESIGN_DB=$$(SLICE_DIR)/$(1).odb FLOW_SDC=constraints/$$(SLICE).$$*.sdc MODE=$$* STAGE=$(1) REPORT=$$@ \
		$$(call layout,flow/slice/report.tcl,$$(SLICE_DIR)/$(1).$$*.log)
endef
$(foreach stage,place cts route,$(eval $(call stage_reports,$(stage))))
