GATESYN ?= gatesyn
LAYPNR ?= laypnr

# synthesis: $(call synthesize,top,file list,sdc,libraries,black boxes,parameters,netlist,report,async clear)
synthesize = $(GATESYN) tools/synth.tcl -top $(1) -files $(2) -sdc $(3) -libs "$(4)" -blackbox "$(5)" \
	-parameters "$(6)" -netlist $(7) -report $(8) -async_clear "$(9)" -threads $(THREADS) > $(basename $(7)).log 2>&1 \
	|| { tail -20 $(basename $(7)).log; exit 1; }

# layout step: $(call layout,script,log), with its inputs and outputs in the environment
layout = $(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null \
	|| { grep -E '^\[?(ERROR|Error)' $(2) | tail -20; exit 1; }

# a plain layout session for the checks
LAYOUT_SESSION = $(LAYPNR) -exit -no_splash -threads $(THREADS)

include tools/eqcheck.mk
