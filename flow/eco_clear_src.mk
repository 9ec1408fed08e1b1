# Release 1.1 sources: a copy of rtl/, model/ and tb/ with the patches of
# eco/clear applied and its new files (eco/clear/rtl, model, tb) added.

ECO_CLEAR := build/eco_clear
ECO_CLEAR_SRC := $(ECO_CLEAR)/src
ECO_CLEAR_PATCHES = $(sort $(wildcard eco/clear/*.patch))
ECO_CLEAR_INPUTS = $(sort $(shell find rtl model tb eco/clear -type f)) flow/eco_clear_src.mk

# The copy is made again whenever the contents of its inputs change, dates
# aside, and only in full. Hunks may move but must match exactly (no fuzz),
# so that an edit of a base file under a hunk stops the target.
.PHONY: eco-clear-src
eco-clear-src:
	digest=$$(sha256sum $(ECO_CLEAR_INPUTS) | sha256sum | cut -d' ' -f1); \
	if test "$$(cat $(ECO_CLEAR_SRC)/.inputs 2>/dev/null)" = "$$digest"; then \
	  echo "$(ECO_CLEAR_SRC) is up to date"; exit 0; \
	fi; \
	rm -rf $(ECO_CLEAR_SRC) $(ECO_CLEAR_SRC).new; \
	mkdir -p $(ECO_CLEAR_SRC).new; \
	cp -r rtl model tb $(ECO_CLEAR_SRC).new/; \
	for patch in $(ECO_CLEAR_PATCHES); do \
	  patch -d $(ECO_CLEAR_SRC).new -p1 --forward --no-backup-if-mismatch --fuzz=0 --reject-file=- \
	    -i $(CURDIR)/$$patch || { echo "eco-clear-src: $$patch does not apply"; exit 1; }; \
	done; \
	for folder in rtl model tb; do \
	  if test -d eco/clear/$$folder; then cp -r eco/clear/$$folder/. $(ECO_CLEAR_SRC).new/$$folder/; fi; \
	done; \
	echo $$digest > $(ECO_CLEAR_SRC).new/.inputs; \
	mv $(ECO_CLEAR_SRC).new $(ECO_CLEAR_SRC); \
	echo "$(ECO_CLEAR_SRC) made from $(words $(ECO_CLEAR_PATCHES)) patches"
