.PHONY: ci ci-slice ci-top signoff signoff-slice signoff-top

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

signoff-slice:
	$(MAKE) eco-slice final-slice views-slice
	signoff run signoff/rid_slice.toml -j $(THREADS) --out build/signoff/rid_slice
	$(MAKE) check-slice gate-slice shares-slice eq-slice shift-slice

# the whole top run does not fit this machine with more than two jobs
signoff-top: signoff-slice
	$(MAKE) final-top
	signoff run signoff/bochnia_rid.toml -j 2 --out build/signoff/bochnia_rid
	$(MAKE) check-top gate-top shares-top eq-top shift-top flat-timing stagger port-clocks sdc-terms ir-sum
