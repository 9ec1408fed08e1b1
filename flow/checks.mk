# checks that sign-off does not make

CHECKS := build/checks

.PHONY: check-xcheck check-xcheck-bad
check-xcheck:
	scripts/xcheck_sim.sh

# Both runs must fail: the shards skip their SRAM clear, and the core reset is
# never asserted.
check-xcheck-bad:
	for case in +skip_clear +core_reset_cycles=0; do \
	  if XCHECK_DIR=$(CHECKS)/xcheck_bad scripts/xcheck_sim.sh $$case > $(CHECKS)/xcheck_bad.log 2>&1; then \
	    cat $(CHECKS)/xcheck_bad.log; echo "four-state check passed with $$case"; exit 1; \
	  fi; \
	  grep -m 3 '^FAIL' $(CHECKS)/xcheck_bad.log; \
	  echo "four-state check fails with $$case"; \
	done
