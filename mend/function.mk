# ==============================================================================
# function.mk  Mended sources and bench of release 2.2
# ==============================================================================

# Included after eco/function.mk, whose patches come first.

MEND_DESIGN  = mend/design.json
MEND_SOURCES = build/mend/src
MEND_STAGING = build/mend/staging
MEND_PATCHES = $(ECO_PATCHES) $(wildcard mend/rtl.patch mend/model.patch mend/bench.patch)

.PHONY: mend-sources

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# Release 1.2's patches go first and the mends after them, each without fuzz.
# Only files whose content changed are copied from the staging folder.
mend-sources:
	@rm -rf $(MEND_STAGING)
	@mkdir -p $(MEND_STAGING) $(MEND_SOURCES)
	@cp -r rtl model tb $(MEND_STAGING)/
	@for patch in $(MEND_PATCHES); do \
	    patch -p1 -d $(MEND_STAGING) --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet < $$patch \
	        || { echo "mend-sources: $$patch does not apply"; exit 1; }; \
	done
	@rsync -rc --delete --out-format='mend-sources: %n' $(MEND_STAGING)/ $(MEND_SOURCES)/
