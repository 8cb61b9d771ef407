# Release 1.3: the patched sources, as a copy of the released ones

# The released RTL, bench and cases stay as they are, so that make rebuilds
# release 1.2's database. Each patch in eco/ applies, in the order below, to
# a copy of the files that it touches, and the release's checks read that
# copy.
ECO_SRC := build/eco/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tests.patch eco/bench.patch)
ECO_COPIED := rtl tb tests model designs constraints doc

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied.txt

$(ECO_SRC)/applied.txt: $(ECO_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	    echo "$$patch $$(sha256sum < $$patch | cut -c1-16)"; \
	done > $@.new
	mv $@.new $@
