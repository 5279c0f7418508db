# Sign-off of every level from a clean checkout: both levels to GDS, the
# sign-off command at each, and the project's own checks

.PHONY: signoff signoff-slice signoff-top own-checks

# The slice's sign-off runs beside the top's layout. Every later step runs
# whatever an earlier one gave, so that one run reports them all; the top's
# sign-off also reads the slice's verdict.
signoff:
	$(MAKE) clean
	$(MAKE) final-slice abstract-slice
	status=0; \
	$(MAKE) -j2 -k final-top signoff-slice || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

signoff-slice: $(SLICE)/final.gds
	signoff run signoff/walnut_slice.toml -j 8 --record

signoff-top: $(TOP)/final.gds
	signoff run signoff/walnut_rx.toml -j 8 --record

own-checks:
	bash targets/own_checks.sh
