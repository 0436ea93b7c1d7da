.PHONY: ci ci-slice ci-top signoff signoff-slice signoff-top slice-power slice-power-cases

# the landing checks, as CI runs them
ci:
	sh tests/ci.sh

# each level as far as its flow goes, then the gate on its reports
ci-slice:
	$(MAKE) eco-slice final-slice views-slice
	$(MAKE) gate-slice

ci-top: ci-slice
	$(MAKE) place-top cts-top groute-top route-top
	$(MAKE) gate-top

# every level from RTL to its last layout, then the sign-off command and the own checks
signoff: signoff-top

# the shift configurations differ from the dense ones only in [power], so they run power and ir alone and the dense
# runs judge the rest. Every run has a folder of its own, since a run empties its folder first.
signoff-slice:
	$(MAKE) eco-slice final-slice views-slice
	signoff run signoff/rid_slice.toml -j $(THREADS) --out build/signoff/rid_slice
	signoff run signoff/rid_slice-shift.toml --only power,ir -j $(THREADS) --out build/signoff/rid_slice-shift
	$(MAKE) slice-power
	$(MAKE) check-slice gate-slice shares-slice eq-slice shift-slice

# the whole top run does not fit this machine with more than two jobs
signoff-top: signoff-slice
	$(MAKE) final-top
	signoff run signoff/bochnia_rid.toml -j 2 --out build/signoff/bochnia_rid
	signoff run signoff/bochnia_rid-shift.toml --only power,ir -j 2 --out build/signoff/bochnia_rid-shift
	$(MAKE) check-top gate-top shares-top eq-top shift-top flat-timing stagger port-clocks sdc-terms ir-sum

# the slice's power in each configuration, for the top's configurations to include
SLICE_POWER_LAYOUT ?= build/rid_slice/final.def
slice_power = python3 flow/checks/slice_power.py --macro rid_slice --name $(1) --layout $(SLICE_POWER_LAYOUT) \
	build/signoff/$(1)/report.json signoff/$(1).power.toml

slice-power:
	$(call slice_power,rid_slice)
	$(call slice_power,rid_slice-shift)

slice-power-cases:
	sh tests/checks/slice_power.sh
