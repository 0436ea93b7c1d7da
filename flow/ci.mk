.PHONY: ci ci-slice ci-top signoff signoff-slice signoff-top

# the landing checks, as CI runs them
ci:
	sh tests/ci.sh

# each level as far as its flow goes, then the gate on its reports
ci-slice:
	$(MAKE) eco-slice final-slice views-slice
	$(MAKE) gate-slice

# the top stops at global route until it routes without overflow
ci-top: ci-slice
	$(MAKE) place-top cts-top groute-top
	$(MAKE) gate-top

# every level from RTL to its last layout, then the sign-off command and the own checks
signoff: signoff-top

signoff-slice:
	$(MAKE) eco-slice final-slice views-slice
	signoff run signoff/rid_slice.toml -j $(THREADS) --out build/signoff/rid_slice
	$(MAKE) check-slice gate-slice shares-slice eq-slice

signoff-top: signoff-slice
	$(MAKE) place-top cts-top groute-top
	signoff run signoff/bochnia_rid.toml -j $(THREADS) --out build/signoff/bochnia_rid
	$(MAKE) check-top gate-top shares-top eq-top
