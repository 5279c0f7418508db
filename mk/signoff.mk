# Sign-off from a clean checkout: both levels to GDS, the ECO on the top,
# the sign-off command at the slice and at the ECO'd top, the project's own
# checks of the ECO'd top, and its hand-off views with their reports

.PHONY: signoff signoff-slice signoff-top signoff-eco own-checks own-checks-eco

# The slice's sign-off runs beside the top's layout. Every later step runs
# whatever an earlier one gave, so that one run reports them all; the ECO'd
# top's sign-off also reads the slice's verdict.
signoff:
	$(MAKE) clean
	$(MAKE) final-slice abstract-slice
	status=0; \
	$(MAKE) -j2 -k final-top signoff-slice || status=1; \
	$(MAKE) eco-top || status=1; \
	$(MAKE) signoff-eco || status=1; \
	$(MAKE) own-checks-eco || status=1; \
	$(MAKE) handoff model-ports view-hold clock-regions worst-paths TOP_DESIGN=walnut_rx_eco || status=1; \
	$(MAKE) loop-freq-paths || status=1; \
	exit $$status

signoff-slice: $(SLICE)/final.gds
	signoff run signoff/walnut_slice.toml -j 8 --record

# Release 1.1's top, as it stands before the ECO
signoff-top: $(TOP)/final.gds
	signoff run signoff/walnut_rx.toml -j 8 --record

signoff-eco: $(ECO_TOP)/final.gds
	signoff run signoff/walnut_rx_eco.toml -j 8 --record

own-checks:
	bash targets/own_checks.sh base

own-checks-eco:
	bash targets/own_checks.sh eco
