# Sign-off of both levels: layouts to GDS and views, lane first, then each level's whole run and the
# project's own checks. Every run goes ahead when one before it fails, and the target fails after the last.

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory build/rbc_lane/6_final.gds build/rbc_lane/views/rbc_lane.lef
	$(MAKE) --no-print-directory build/rbc_top/6_final.gds
	@failed=0; \
	$(SIGNOFF_TOOL) run signoff/rbc_lane.toml || failed=1; \
	$(SIGNOFF_TOOL) run signoff/rbc_top.toml || failed=1; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	exit $$failed
