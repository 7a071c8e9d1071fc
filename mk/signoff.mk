# SIGN-OFF
# Every level from the checkout to GDS and views, then the sign-off command,
# which records its figures in runs/signoff.csv, and the project's own
# checks. It takes hours, so it runs outside CI. Every check runs even when
# an earlier one fails, and the target fails at the end if any did.
SIGNOFF_OUT := build/signoff

.PHONY: signoff

signoff:
	env -u BUILD $(MAKE) views LEVEL=cxl_rx_port THREADS=8
	env -u BUILD $(MAKE) views LEVEL=cxl_rx THREADS=8
	failed=0; \
	for level in cxl_rx_port cxl_rx; do \
	  $(SIGNOFF) run signoff/$$level.toml --record --out $(SIGNOFF_OUT)/$$level || failed=1; \
	  env -u BUILD $(MAKE) -k check-targets scan-check test-scan-check LEVEL=$$level THREADS=8 || failed=1; \
	done; \
	$(MAKE) -k test-check-targets flat-timing test-flat-timing test-schedule-table xcheck test-xcheck THREADS=8 || failed=1; \
	exit $$failed
