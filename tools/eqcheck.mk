# equivalence of a netlist with the RTL

# synthesis again with its inner stages, which guide the proof
# $(call equivalence_stages,top,file list,sdc,libraries,black boxes,parameters,folder,async clear)
equivalence_stages = mkdir -p $(7) && $(GATESYN) tools/eq_synth.tcl -top $(1) -files $(2) -sdc $(3) -libs "$(4)" \
	-blackbox "$(5)" -parameters "$(6)" -netlist $(7)/synth.v -report $(7)/synth.rpt -async_clear "$(8)" -threads $(THREADS) \
	-stages $(7)/stages > $(7)/synth.log 2>&1 || { tail -20 $(7)/synth.log; exit 1; }

# $(call equivalence,folder,top,file list,netlist,stages,libraries,clocks,parameters,black boxes,scan,budget in s)
equivalence = tools/eq_run.sh $(1) $(2) $(3) $(4) $(5) "$(6)" "$(7)" "$(8)" "$(9)" $(10) $(11)
