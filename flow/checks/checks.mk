
.PHONY: check-slice check-top gate-slice gate-top gate-cases eq-slice eq-top shares-slice shares-top check-negative

CHECKS_DIR := build/checks
PENDING ?= signoff/pending
CHECK_LAYOUT = $(LAYOUT_SESSION)
CHECK_STAGES := place cts groute route eco final

# the checks read what the flow left and never build it
define check_inputs
	@for file in $(1); do \
		if [ ! -f "$$file" ]; then echo "$@: FAIL, $$file is missing; run the layout flow first"; exit 1; fi; \
	done
endef

# $(call check_targets,level,build folder)
# the floorplan gives the starting utilization, the placed database the rest, and a routed one its wires
define check_targets
	@mkdir -p $(CHECKS_DIR)/$(1)
	@status=0; \
	for stage in floorplan place route; do \
		database=$(2)/$$stage.odb; \
		if [ $$stage = route ]; then \
			latest=$$(flow/checks/latest.sh $(2) $(CHECK_STAGES)); \
			case $$latest in \
				route|eco|final) database=$(2)/$$latest.odb; echo "routed database $$database" ;; \
				*) echo "note: $(1) is not routed yet (stage $$latest), so no wires are checked"; continue ;; \
			esac; \
		fi; \
		log=$(CHECKS_DIR)/$(1)/targets_$$stage.log; \
		DESIGN_DB=$$database LEVEL=$(1) STAGE=$$stage $(CHECK_LAYOUT) -log $$log flow/checks/targets.tcl > /dev/null 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|targets) ' $$log; \
		grep -q '^targets ' $$log || { echo "FAIL $(1) targets: the $$stage session stopped ($$log)"; status=1; }; \
	done; \
	exit $$status
endef

# $(call check_shares,level,build folder)
define check_shares
	@mkdir -p $(CHECKS_DIR)/$(1)
	@latest=$$(flow/checks/latest.sh $(2) $(CHECK_STAGES)) || { echo "$@: FAIL, no database in $(2)"; exit 1; }; \
	echo "$(1): $(2)/$$latest.odb"; \
	DESIGN_DB=$(2)/$$latest.odb LEVEL=$(1) $(CHECK_LAYOUT) -log $(CHECKS_DIR)/$(1)/shares.log flow/checks/shares.tcl > /dev/null 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL) ' $(CHECKS_DIR)/$(1)/shares.log; \
	[ $$(grep -c -E '^(PASS|FAIL) ' $(CHECKS_DIR)/$(1)/shares.log) -eq 2 ] || { echo "FAIL $(1) shares: the session stopped ($(CHECKS_DIR)/$(1)/shares.log)"; exit 1; }; \
	exit $$status
endef

# $(call latest_netlist,build folder,folder): the netlist of the latest database, written afresh
define latest_netlist
	@mkdir -p $(2)
	@latest=$$(flow/checks/latest.sh $(1) $(CHECK_STAGES)) || { echo "$@: FAIL, no database in $(1)"; exit 1; }; \
	echo "netlist of $(1)/$$latest.odb"; \
	DESIGN_DB=$(1)/$$latest.odb OUT_NETLIST=$(2)/latest.v $(CHECK_LAYOUT) -log $(2)/latest.log flow/checks/netlist.tcl > /dev/null 2>&1 \
		|| { tail -5 $(2)/latest.log; exit 1; }
endef

# slice
CHECK_SLICE_DIR := build/rid_slice
CHECK_SLICE_ENV = DESIGN=rid_slice PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" \
	MACRO_LEFS="$(SRAM_LEFS)" LIB_FILES="$(LAYOUT_LIBS)"
EQ_SLICE_DIR := $(CHECKS_DIR)/eq/rid_slice

check-slice:
	$(call check_inputs,$(CHECK_SLICE_DIR)/floorplan.odb $(CHECK_SLICE_DIR)/place.odb)
	$(call check_targets,slice,$(CHECK_SLICE_DIR))

gate-slice:
	$(call check_inputs,$(CHECK_SLICE_DIR)/place.odb)
	@$(CHECK_SLICE_ENV) SDC_PATTERN=constraints/rid_slice.MODE.sdc LAYOUT="$(CHECK_LAYOUT)" \
		flow/checks/gate.sh slice $(CHECK_SLICE_DIR) $(PENDING) $(CHECKS_DIR)/slice/gate

shares-slice:
	$(call check_inputs,$(CHECK_SLICE_DIR)/place.odb)
	$(call check_shares,slice,$(CHECK_SLICE_DIR))

eq-slice:
	$(call check_inputs,$(CHECK_SLICE_DIR)/synth.files $(CHECK_SLICE_DIR)/synth.v $(CHECK_SLICE_DIR)/place.odb)
	@$(call equivalence_stages,rid_slice,$(CHECK_SLICE_DIR)/synth.files,constraints/rid_slice.flow.sdc,$(SYNTH_LIBS),,LANES=$(SLICE_LANES),$(EQ_SLICE_DIR))
	@cmp -s $(EQ_SLICE_DIR)/synth.v $(CHECK_SLICE_DIR)/synth.v \
		|| echo "note: $(CHECK_SLICE_DIR)/synth.v differs from a fresh synthesis, so the stages guide its proof less"
	@$(call equivalence,$(EQ_SLICE_DIR)/synth,rid_slice,$(CHECK_SLICE_DIR)/synth.files,$(CHECK_SLICE_DIR)/synth.v,$(EQ_SLICE_DIR)/stages,$(LAYOUT_LIBS),clk,LANES=$(SLICE_LANES),,no,1800)
	$(call latest_netlist,$(CHECK_SLICE_DIR),$(EQ_SLICE_DIR))
	@$(call equivalence,$(EQ_SLICE_DIR)/latest,rid_slice,$(CHECK_SLICE_DIR)/synth.files,$(EQ_SLICE_DIR)/latest.v,$(EQ_SLICE_DIR)/stages,$(LAYOUT_LIBS),clk,LANES=$(SLICE_LANES),,yes,1800)

# top
CHECK_TOP_DIR := build/bochnia_rid
EQ_TOP_DIR := $(CHECKS_DIR)/eq/bochnia_rid
EQ_TOP_LIBS = $(call ss_libs,$(LAYOUT_VTS))

check-top:
	$(call check_inputs,$(CHECK_TOP_DIR)/floorplan.odb $(CHECK_TOP_DIR)/place.odb)
	$(call check_targets,top,$(CHECK_TOP_DIR))

gate-top:
	$(call check_inputs,$(CHECK_TOP_DIR)/place.odb $(TOP_SLICE_LIB))
	@$(TOP_LAYOUT_ENV) SDC_PATTERN=constraints/bochnia_rid.MODE.sdc LAYOUT="$(CHECK_LAYOUT)" \
		flow/checks/gate.sh top $(CHECK_TOP_DIR) $(PENDING) $(CHECKS_DIR)/top/gate

shares-top:
	$(call check_inputs,$(CHECK_TOP_DIR)/place.odb)
	$(call check_shares,top,$(CHECK_TOP_DIR))

eq-top:
	$(call check_inputs,$(CHECK_TOP_DIR)/synth.files $(CHECK_TOP_DIR)/synth.v $(CHECK_TOP_DIR)/place.odb $(TOP_SLICE_LIB))
	@$(call equivalence_stages,bochnia_rid,$(CHECK_TOP_DIR)/synth.files,$(TOP_FLOW_SDC),$(TOP_SYNTH_LIBS),rid_slice,,$(EQ_TOP_DIR),1)
	@cmp -s $(EQ_TOP_DIR)/synth.v $(CHECK_TOP_DIR)/synth.v \
		|| echo "note: $(CHECK_TOP_DIR)/synth.v differs from a fresh synthesis, so the stages guide its proof less"
	@$(call equivalence,$(EQ_TOP_DIR)/synth,bochnia_rid,$(CHECK_TOP_DIR)/synth.files,$(CHECK_TOP_DIR)/synth.v,$(EQ_TOP_DIR)/stages,$(EQ_TOP_LIBS),clk scan_clk,,rid_slice,no,3600)
	$(call latest_netlist,$(CHECK_TOP_DIR),$(EQ_TOP_DIR))
	@$(call equivalence,$(EQ_TOP_DIR)/latest,bochnia_rid,$(CHECK_TOP_DIR)/synth.files,$(EQ_TOP_DIR)/latest.v,$(EQ_TOP_DIR)/stages,$(EQ_TOP_LIBS),clk scan_clk,,rid_slice,yes,3600)

# the gate's judgement on written reports and figures, each beyond or within the bounds of its pending rows,
# and the bounds of signoff/pending's own rows; no layout tool runs
gate-cases:
	sh tests/checks/gate.sh

# the checks on bad inputs
check-negative:
	@$(CHECK_SLICE_ENV) LAYOUT="$(CHECK_LAYOUT)" EQ_LIBS="$(LAYOUT_LIBS)" tests/checks/run.sh
