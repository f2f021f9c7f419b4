# Full sign-off: both levels from the RTL to GDS, the signoff command on each, then the
# project's own checks. Hours long, so it stays out of CI. Every part runs, and the target
# fails at the end when any part failed.
#
# The partition's sign-off (about 25 minutes, at most about 10 GB) runs beside its views
# and the top's flow, whose largest stage, detailed route, holds about 20 GB; the
# partition's own detailed route (about 31 GB) runs before both. The top's sign-off waits
# for the partition's, since its levels check reads that run. Each stage's wall time and
# peak memory go to the times.txt beside its log, and the sign-off runs' own times to
# $(SIGNOFF_OUT)/times.txt.

SIGNOFF_OUT := build/signoff

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_OUT); status=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory dec-final || status=1; \
	echo "dec-final done $$(( $$(date +%s) - start )) s" >> $(SIGNOFF_OUT)/times.txt; \
	( s=$$(date +%s); signoff run signoff/bhs_dec.toml --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bhs_dec \
	    > $(SIGNOFF_OUT)/bhs_dec.log 2>&1; rc=$$?; \
	  echo "bhs_dec sign-off $$(( $$(date +%s) - s )) s rc=$$rc" >> $(SIGNOFF_OUT)/times.txt; exit $$rc ) & dec=$$!; \
	$(MAKE) --no-print-directory dec-views top-final || status=1; \
	echo "top-final done $$(( $$(date +%s) - start )) s" >> $(SIGNOFF_OUT)/times.txt; \
	wait $$dec || status=1; tail -3 $(SIGNOFF_OUT)/bhs_dec.log; \
	s=$$(date +%s); \
	signoff run signoff/bhs_top.toml --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bhs_top || status=1; \
	echo "bhs_top sign-off $$(( $$(date +%s) - s )) s" >> $(SIGNOFF_OUT)/times.txt; \
	$(MAKE) --no-print-directory -k own-checks sim-checks || status=1; \
	echo "all done $$(( $$(date +%s) - start )) s status=$$status" >> $(SIGNOFF_OUT)/times.txt; \
	exit $$status
