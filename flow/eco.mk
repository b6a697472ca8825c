# ----------------------------------------------------------------------------
# eco.mk  Patched source copies for metal-only changes
# ----------------------------------------------------------------------------
ECO1_PATCH ?= eco/sika_tg-eco1.patch
ECO1_DIR   := build/sika_tg-eco1
ECO1_SRC   := $(ECO1_DIR)/src

.PHONY: eco1-source

# The copy is made afresh each time, so the patch never meets its own
# output. Offsets and fuzz count as a failed patch, because a hunk placed
# by guess could land in a line that the change was not designed for.
eco1-source:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb $(ECO1_SRC)/
	cp -r tests/cases $(ECO1_SRC)/tests/
	patch -d $(ECO1_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch \
	    < $(ECO1_PATCH) > $(ECO1_DIR)/patch.log 2>&1 \
	  || { cat $(ECO1_DIR)/patch.log; echo "eco1-source: $(ECO1_PATCH) does not apply"; exit 1; }
	if grep -q '^Hunk' $(ECO1_DIR)/patch.log; then \
	  cat $(ECO1_DIR)/patch.log; echo "eco1-source: $(ECO1_PATCH) applies only with offsets"; exit 1; fi
	@echo "eco1-source: $(ECO1_PATCH) applied in $(ECO1_SRC)"
