# Release 1.4: the 1.5 GHz speed grade of release 1.3

# Sources
# Release 1.3's patched sources, with the grade's own bench patch after its
# patches, in a copy of their own
GRADE_BUILD := build/grade1500
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_PATCHES := $(PATCH_PATCHES) grade1500/bench.patch

.PHONY: grade-sources
grade-sources: $(GRADE_SRC)/applied.txt

$(GRADE_SRC)/applied.txt: $(GRADE_PATCHES) $(shell git ls-files $(PATCH_COPIED) 2>/dev/null)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(PATCH_COPIED) $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do \
	    patch -p1 -s -d $(GRADE_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	    echo "$$patch $$(sha256sum < $$patch | cut -c1-16)"; \
	done > $@.new
	mv $@.new $@
