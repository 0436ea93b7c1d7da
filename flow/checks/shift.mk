.PHONY: shift-slice shift-top shift-negative

SHIFT_DIR := build/shift
SHIFT_SLICE_NETLIST ?= build/rid_slice/final.v
SHIFT_SLICE_REPORT ?= build/rid_slice/scan_chains.rpt
# the top has no routed netlist yet, so the placed one with its tree stands in until final.v exists
SHIFT_TOP_NETLIST ?= $(firstword $(wildcard build/bochnia_rid/final.v) build/bochnia_rid/cts.v)
SHIFT_TOP_REPORT ?= build/bochnia_rid/scan_chains.rpt

shift-slice:
	@THREADS=$(THREADS) REPORT=$(SHIFT_SLICE_REPORT) tools/shift_sim.sh slice $(SHIFT_SLICE_NETLIST) $(SHIFT_DIR)/slice

shift-top:
	@THREADS=$(THREADS) REPORT=$(SHIFT_TOP_REPORT) SLICE_NETLIST=$(SHIFT_SLICE_NETLIST) SLICE_REPORT=$(SHIFT_SLICE_REPORT) \
		tools/shift_sim.sh top $(SHIFT_TOP_NETLIST) $(SHIFT_DIR)/top

# broken chains and wrong reports, each of which must fail; a top netlist adds a cut top chain
SHIFT_NEGATIVE_TOP ?=
shift-negative:
	@THREADS=$(THREADS) TOP_REPORT=$(SHIFT_TOP_REPORT) tests/checks/shift_negative.sh $(SHIFT_SLICE_NETLIST) $(SHIFT_NEGATIVE_TOP)
