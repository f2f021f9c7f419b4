# Full sign-off: both levels from the RTL to GDS, the signoff command on each, then the
# project's own checks. Hours long, so it stays out of CI. Every part runs, and the target
# fails at the end when any part failed.

SIGNOFF_OUT := build/signoff

.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory dec-final || status=1; \
	signoff run signoff/bhs_dec.toml --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bhs_dec || status=1; \
	$(MAKE) --no-print-directory dec-views top-final || status=1; \
	signoff run signoff/bhs_top.toml --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bhs_top || status=1; \
	$(MAKE) --no-print-directory -k own-checks sim-checks || status=1; \
	exit $$status
