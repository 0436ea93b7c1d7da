.PHONY: flat-timing flat-timing-trial stagger stagger-trial port-clocks sdc-terms sdc-terms-cases ir-sum ir-sum-cases own-negative

OWN_DIR := build/own_checks
OWN_SLICES := u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5
OWN_MODES := func capture shift
OWN_CORNERS := SS FF

# each level as the sign-off command leaves it; CORNER stands for SS or FF
FLAT_TOP_NETLIST ?= build/signoff/bochnia_rid/layout/final.v
FLAT_TOP_SPEF ?= build/signoff/bochnia_rid/parasitics/CORNER.spef
FLAT_SLICE_NETLIST ?= build/signoff/rid_slice/layout/final.v
FLAT_SLICE_SPEF ?= build/signoff/rid_slice/parasitics/CORNER.spef

# the trial: the top after its clock tree, with its wires estimated
TRIAL_TOP_DB ?= build/bochnia_rid/cts.odb
TRIAL_TOP_NETLIST ?= build/bochnia_rid/cts.v
# global_routing for a trial on groute.odb
TRIAL_ESTIMATE ?= placement
TRIAL_TOP_SPEF := $(OWN_DIR)/trial/top_estimate.spef

# $(call own_session,script,log,corner,top netlist,top spef,slice netlist,slice spef,more settings)
own_session = LIB_FILES="$(if $(filter FF,$(3)),$(LAYOUT_FAST_LIBS),$(LAYOUT_LIBS))" DESIGN=$(TOP) CORNER=$(3) \
	TOP_NETLIST=$(4) TOP_SPEF=$(subst CORNER,$(3),$(5)) SLICE_NETLIST=$(6) SLICE_SPEF=$(subst CORNER,$(3),$(7)) \
	SLICE_INSTANCES="$(OWN_SLICES)" $(8) $(LAYOUT_SESSION) -log $(2) $(1) > /dev/null 2>&1

# $(call flat_timing,folder,top netlist,top spef,slice netlist,slice spef): every mode at both corners, a session each
define flat_timing
	@mkdir -p $(1)
	@status=0; \
	$(foreach corner,$(OWN_CORNERS),$(foreach mode,$(OWN_MODES),\
	$(call own_session,flow/checks/flat_timing.tcl,$(1)/$(mode).$(corner).log,$(corner),$(2),$(3),$(4),$(5),\
		MODE=$(mode) SDC=constraints/$(TOP).$(mode).sdc REPORT=$(1)/$(mode).$(corner).rpt) || status=1; \
	grep -E '^(PASS|FAIL|crossing|parasitics:|flat_timing) ' $(1)/$(mode).$(corner).log; \
	grep -q -E '^flat_timing $(mode) $(corner): [0-9]+ passed' $(1)/$(mode).$(corner).log \
		|| { echo "FAIL flat_timing $(mode) $(corner): the session stopped ($(1)/$(mode).$(corner).log)"; status=1; }; \
	))\
	exit $$status
endef

# $(call stagger,folder,top netlist,top spef,slice netlist,slice spef)
define stagger
	@mkdir -p $(1)
	@status=0; \
	$(foreach corner,$(OWN_CORNERS),\
	$(call own_session,flow/checks/stagger.tcl,$(1)/stagger.$(corner).log,$(corner),$(2),$(3),$(4),$(5),\
		SDC=constraints/$(TOP).shift.sdc) || status=1; \
	grep -E '^(PASS|FAIL|shift_g[0-9]:|stagger) ' $(1)/stagger.$(corner).log; \
	grep -q -E '^stagger $(corner): [0-9]+ passed' $(1)/stagger.$(corner).log \
		|| { echo "FAIL stagger $(corner): the session stopped ($(1)/stagger.$(corner).log)"; status=1; }; \
	)\
	exit $$status
endef

flat-timing:
	$(call flat_timing,$(OWN_DIR)/flat,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_SLICE_NETLIST),$(FLAT_SLICE_SPEF))

stagger:
	$(call stagger,$(OWN_DIR)/flat,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_SLICE_NETLIST),$(FLAT_SLICE_SPEF))

$(TRIAL_TOP_SPEF): $(TRIAL_TOP_DB)
	$(call check_inputs,$(TRIAL_TOP_DB) $(TRIAL_TOP_NETLIST))
	@mkdir -p $(@D)
	@LIB_FILES="$(TOP_LAYOUT_LIBS)" DESIGN_DB=$(TRIAL_TOP_DB) PLATFORM_DIR=$(PLATFORM_DIR) ESTIMATE=$(TRIAL_ESTIMATE) OUT_SPEF=$@ \
		$(LAYOUT_SESSION) -log $(@D)/estimate.log flow/checks/estimate_spef.tcl > /dev/null 2>&1 \
		|| { grep -E '^(FAIL|\[?ERROR)' $(@D)/estimate.log; rm -f $@; exit 1; }

flat-timing-trial: $(TRIAL_TOP_SPEF)
	$(call flat_timing,$(OWN_DIR)/trial,$(TRIAL_TOP_NETLIST),$(TRIAL_TOP_SPEF),$(FLAT_SLICE_NETLIST),$(FLAT_SLICE_SPEF))

stagger-trial: $(TRIAL_TOP_SPEF)
	$(call stagger,$(OWN_DIR)/trial,$(TRIAL_TOP_NETLIST),$(TRIAL_TOP_SPEF),$(FLAT_SLICE_NETLIST),$(FLAT_SLICE_SPEF))

# the port registers' clock arrival at each corner and the clock pins' slew at TT, on the top alone with the slices'
# Liberty views, as the sign-off command reads it; the bars are those of its clocks check for ASAP7 (5% of the period
# or 30 ps from the mean arrival, 60 ps of slew), whose port audit does not finish at the top on this machine
PORT_CLOCKS_NETLIST ?= $(FLAT_TOP_NETLIST)
PORT_CLOCKS_SPEF ?= $(FLAT_TOP_SPEF)
PORT_CLOCKS_CORNERS := SS TT FF
port_clock_libs = $(call corner_libs,$(LAYOUT_VTS),$(1)) $(TOP_SLICE_LIB:_SS.lib=_$(1).lib)

port-clocks:
	@mkdir -p $(OWN_DIR)/port_clocks
	@status=0; \
	$(foreach corner,$(PORT_CLOCKS_CORNERS),\
	LIB_FILES="$(call port_clock_libs,$(corner))" DESIGN=$(TOP) CORNER=$(corner) TOP_NETLIST=$(PORT_CLOCKS_NETLIST) \
		TOP_SPEF=$(subst CORNER,$(corner),$(PORT_CLOCKS_SPEF)) SDC=constraints/$(TOP).func.sdc CLOCK=clk \
		PORTS='str* wp* q_*' PORT_PCT=5 PORT_PS=30 SLEW_PS=60 \
		$(LAYOUT_SESSION) -log $(OWN_DIR)/port_clocks/$(corner).log flow/checks/port_clocks.tcl > /dev/null 2>&1; \
	grep -E '^(PASS|FAIL|port_clocks) ' $(OWN_DIR)/port_clocks/$(corner).log; \
	grep -q -E '^port_clocks $(corner): [0-9]+ passed, 0 failed' $(OWN_DIR)/port_clocks/$(corner).log || status=1; ) \
	exit $$status

# the top's constraints as the sign-off command's timing sessions hold them, against the specification's limits, and a
# comment beside each exception in the SDC; its sdc and exceptions checks do not finish at the top on this machine
SDC_TERMS_TIMING ?= build/signoff/bochnia_rid/timing

sdc-terms:
	python3 flow/checks/sdc_terms.py --limits signoff/$(TOP).limits.toml --source constraints/$(TOP).sdc \
		$(foreach mode,$(OWN_MODES),$(mode)=$(SDC_TERMS_TIMING)/$(mode)/SS/effective.sdc)

sdc-terms-cases:
	sh tests/checks/sdc_terms.sh

# static drop of both levels for each power configuration; the shift runs go to folders of their own
IR_DENSE_TOP ?= build/signoff/bochnia_rid/ir
IR_DENSE_SLICE ?= build/signoff/rid_slice/ir
IR_SHIFT_TOP ?= build/signoff/bochnia_rid-shift/ir
IR_SHIFT_SLICE ?= build/signoff/rid_slice-shift/ir

ir-sum:
	python3 flow/checks/ir_sum.py --slices "$(OWN_SLICES)" \
		--configuration dense $(IR_DENSE_TOP) $(IR_DENSE_SLICE) \
		--configuration shift $(IR_SHIFT_TOP) $(IR_SHIFT_SLICE)

ir-sum-cases:
	sh tests/checks/ir_sum.sh

# the own checks on bad inputs
own-negative: ir-sum-cases sdc-terms-cases
	@LAYOUT="$(LAYOUT_SESSION)" SS_LIBS="$(LAYOUT_LIBS)" TOP_LIBS="$(TOP_LAYOUT_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
		SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(subst CORNER,SS,$(FLAT_SLICE_SPEF)) \
		TOP_NETLIST=$(TRIAL_TOP_NETLIST) TOP_SPEF=$(TRIAL_TOP_SPEF) sh tests/checks/own_checks.sh
