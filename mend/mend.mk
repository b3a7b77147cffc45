# Release 2.1's sources: release 1.1's patched copy with the mends of
# mend/rtl.patch on top, in a copy of its own. Releases 1.0.1, 1.1 and 2.0
# keep their sources.
ifndef FINISH_ONLY
MEND_BUILD ?= build/mend
MEND_SRC := $(MEND_BUILD)/src
MEND_PATCHES := $(ECO_PATCHES) mend/rtl.patch

.PHONY: mend-src

mend-src: $(MEND_SRC)/design.json

# the copy fails when a patch does not apply
$(MEND_SRC)/design.json: $(MEND_PATCHES) eco/design_json.py $(DESIGN_JSON) $(RTL_FILES) tb/interp_tb.sv model/interp.py \
  $(wildcard tests/cases/*)
	rm -rf $(MEND_SRC)
	mkdir -p $(MEND_SRC)
	cp -r rtl tb model tests macros doc design.json $(MEND_SRC)/
	for patch in $(MEND_PATCHES); do \
	  patch -d $(MEND_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) eco/design_json.py --root $(MEND_SRC)
endif

.PHONY: mend-tests

# the mends' tests pass on release 2.1's sources and fail, each on its own
# fault, on release 1.1's
ifndef FINISH_ONLY
mend-tests: eco1-src mend-src
	bash mend/tests/status_reset.sh $(MEND_SRC) $(MEND_BUILD)/tests/status_reset
	bash mend/tests/empty_write.sh $(MEND_SRC) $(MEND_BUILD)/tests/empty_write
	bash mend/tests/unmended.sh $(ECO_SRC) $(MEND_BUILD)/tests/unmended
endif
