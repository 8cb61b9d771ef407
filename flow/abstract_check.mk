# Abstracts of the 1.5 GHz grade against release 1.3's

# The grade drops into release 1.3's slot, so its outline and pins must match.
# OBS is only counted. A lane pin that a path report called to move is
# listed in ABSTRACT_CHECK_MOVED, and a listed pin that did not move fails.
# No rule here builds the abstracts, so a missing one fails the check.
ABSTRACT_CHECK_PYTHON ?= $(or $(PYTHON),python3)
ABSTRACT_CHECK_SCRIPT := scripts/compare_abstracts.py
ABSTRACT_CHECK_BUILD ?= build/grade1500/checks/abstracts
ABSTRACT_CHECK_BUILT_lane ?= build/grade1500/lane/abstract/vtm_lane.lef
ABSTRACT_CHECK_BUILT_top ?= build/grade1500/top/abstract/vtm_top.lef
ABSTRACT_CHECK_MOVED ?=
ABSTRACT_CHECK_COMMITTED_lane := views/eco/vtm_lane/vtm_lane.lef
ABSTRACT_CHECK_COMMITTED_top := views/eco/vtm_top/vtm_top.lef
ABSTRACT_CHECK_MOVED_ARG_lane = $(if $(strip $(ABSTRACT_CHECK_MOVED)),--moved '$(strip $(ABSTRACT_CHECK_MOVED))')

# $(call compare_abstract,COMMITTED,BUILT,MACRO,REPORT,OPTIONS)
compare_abstract = $(ABSTRACT_CHECK_PYTHON) $(ABSTRACT_CHECK_SCRIPT) $(1) $(2) --macro $(3) --report $(4) $(5)

.PHONY: check-abstracts check-abstracts-bad

# Both levels are compared, and the make fails at the end if either differs
check-abstracts:
	mkdir -p $(ABSTRACT_CHECK_BUILD)
	rm -f $(ABSTRACT_CHECK_BUILD)/vtm_lane.txt $(ABSTRACT_CHECK_BUILD)/vtm_top.txt $(ABSTRACT_CHECK_BUILD)/abstracts.txt
	failed=0; \
	$(call compare_abstract,$(ABSTRACT_CHECK_COMMITTED_lane),$(ABSTRACT_CHECK_BUILT_lane),vtm_lane,$(ABSTRACT_CHECK_BUILD)/vtm_lane.txt,$(ABSTRACT_CHECK_MOVED_ARG_lane)) \
	    || failed=1; \
	$(call compare_abstract,$(ABSTRACT_CHECK_COMMITTED_top),$(ABSTRACT_CHECK_BUILT_top),vtm_top,$(ABSTRACT_CHECK_BUILD)/vtm_top.txt) \
	    || failed=1; \
	cat $(ABSTRACT_CHECK_BUILD)/vtm_lane.txt $(ABSTRACT_CHECK_BUILD)/vtm_top.txt > $(ABSTRACT_CHECK_BUILD)/abstracts.txt || failed=1; \
	test $$failed = 0

# The check on bad inputs, copies of the committed abstracts under
# $(ABSTRACT_BAD): it must fail on each at the item that the damage touches,
# pass a moved pin that is listed, and stop where it cannot run.
ABSTRACT_BAD := $(ABSTRACT_CHECK_BUILD)/bad
ABSTRACT_BAD_MOVED_PIN := bk_ce[1]
ABSTRACT_BAD_LAYER_PIN := bk_addr[2]
ABSTRACT_BAD_STILL_PIN := bk_rdata[0]
ABSTRACT_BAD_LISTED := $(ABSTRACT_BAD_MOVED_PIN),$(ABSTRACT_BAD_STILL_PIN)

# The pin's rectangle one track east, and a line that no port has
ABSTRACT_BAD_SHIFT = if ($$1 == "RECT") $$0 = sprintf("        RECT  %.3f %s %.3f %s ;", $$2 + 0.144, $$3, $$4 + 0.144, $$5)
ABSTRACT_BAD_UNPARSED = if ($$1 == "RECT") $$0 = $$0 "\n        WIDTH 0.024 ;"

# $(call abstract_pin_edit,PIN,AWK ACTION ON THE PIN'S LINES,IN,OUT)
abstract_pin_edit = awk -v pin='$(1)' '$$1 == "PIN" { inpin = ($$2 == pin) } inpin { $(2) } \
    $$1 == "END" && $$2 == pin { inpin = 0 } { print }' $(3) > $(4)

check-abstracts-bad:
	rm -rf $(ABSTRACT_BAD)
	mkdir -p $(ABSTRACT_BAD)
	@echo "== 1: $(ABSTRACT_BAD_MOVED_PIN) moved by one track, 0.144 um in x"
	$(call abstract_pin_edit,$(ABSTRACT_BAD_MOVED_PIN),$(ABSTRACT_BAD_SHIFT),$(ABSTRACT_CHECK_COMMITTED_lane),$(ABSTRACT_BAD)/moved.lef)
	test "$$(diff $(ABSTRACT_CHECK_COMMITTED_lane) $(ABSTRACT_BAD)/moved.lef | grep -c '^>')" = 1
	! $(call compare_abstract,$(ABSTRACT_CHECK_COMMITTED_lane),$(ABSTRACT_BAD)/moved.lef,vtm_lane,$(ABSTRACT_BAD)/moved.txt)
	grep -F 'FAIL  $(ABSTRACT_BAD_MOVED_PIN)  place  committed M5 31.344 108.996 31.368 109.08  built M5 31.488 108.996 31.512 109.08' \
	    $(ABSTRACT_BAD)/moved.txt
	grep -F 'compare_abstracts: FAIL vtm_lane, 1 difference,' $(ABSTRACT_BAD)/moved.txt
	@echo "== 2: $(ABSTRACT_BAD_LAYER_PIN) on M5 instead of M3"
	$(call abstract_pin_edit,$(ABSTRACT_BAD_LAYER_PIN),if ($$1 == "LAYER") $$0 = "      LAYER M5 ;",$(ABSTRACT_CHECK_COMMITTED_lane),$(ABSTRACT_BAD)/layer.lef)
	test "$$(diff $(ABSTRACT_CHECK_COMMITTED_lane) $(ABSTRACT_BAD)/layer.lef | grep -c '^>')" = 1
	! $(call compare_abstract,$(ABSTRACT_CHECK_COMMITTED_lane),$(ABSTRACT_BAD)/layer.lef,vtm_lane,$(ABSTRACT_BAD)/layer.txt)
	grep -F 'FAIL  $(ABSTRACT_BAD_LAYER_PIN)  layer  committed M3 21.168 109.042 21.186 109.08  built M5 21.168 109.042 21.186 109.08' \
	    $(ABSTRACT_BAD)/layer.txt
	grep -F 'compare_abstracts: FAIL vtm_lane, 1 difference,' $(ABSTRACT_BAD)/layer.txt
	@echo "== 3: $(ABSTRACT_BAD_STILL_PIN) listed as moved, which did not move"
	! $(call compare_abstract,$(ABSTRACT_CHECK_COMMITTED_lane),$(ABSTRACT_BAD)/moved.lef,vtm_lane,$(ABSTRACT_BAD)/stale.txt,--moved '$(ABSTRACT_BAD_LISTED)')
	grep -F 'FAIL  $(ABSTRACT_BAD_STILL_PIN)  listed as moved but did not move' $(ABSTRACT_BAD)/stale.txt
	grep -F 'MOVED  $(ABSTRACT_BAD_MOVED_PIN)  place' $(ABSTRACT_BAD)/stale.txt
	grep -F 'compare_abstracts: FAIL vtm_lane, 1 difference, 1 of 2 listed pins moved' $(ABSTRACT_BAD)/stale.txt
	@echo "== the moved pin listed alone passes, reported as moved and allowed"
	$(call compare_abstract,$(ABSTRACT_CHECK_COMMITTED_lane),$(ABSTRACT_BAD)/moved.lef,vtm_lane,$(ABSTRACT_BAD)/allowed.txt,--moved '$(ABSTRACT_BAD_MOVED_PIN)')
	grep -F 'MOVED  $(ABSTRACT_BAD_MOVED_PIN)  place  committed M5 31.344 108.996 31.368 109.08  built M5 31.488 108.996 31.512 109.08  (moved, allowed)' \
	    $(ABSTRACT_BAD)/allowed.txt
	grep -F 'compare_abstracts: PASS vtm_lane, 0 differences, 1 of 1 listed pins moved' $(ABSTRACT_BAD)/allowed.txt
	@echo "== the top's outline one track wider"
	sed 's/^  SIZE 601.344 BY 297.81 ;$$/  SIZE 601.488 BY 297.81 ;/' $(ABSTRACT_CHECK_COMMITTED_top) > $(ABSTRACT_BAD)/size.lef
	! cmp -s $(ABSTRACT_CHECK_COMMITTED_top) $(ABSTRACT_BAD)/size.lef
	! $(call compare_abstract,$(ABSTRACT_CHECK_COMMITTED_top),$(ABSTRACT_BAD)/size.lef,vtm_top,$(ABSTRACT_BAD)/size.txt)
	grep -F 'FAIL  (outline)  SIZE  committed 601.344 BY 297.81  built 601.488 BY 297.81' $(ABSTRACT_BAD)/size.txt
	@echo "== a line in a port that the check cannot parse, a missing file, a missing macro: it cannot run, so it fails"
	$(call abstract_pin_edit,test_mode,$(ABSTRACT_BAD_UNPARSED),$(ABSTRACT_CHECK_COMMITTED_lane),$(ABSTRACT_BAD)/unparsed.lef)
	! $(call compare_abstract,$(ABSTRACT_CHECK_COMMITTED_lane),$(ABSTRACT_BAD)/unparsed.lef,vtm_lane,$(ABSTRACT_BAD)/unparsed.txt)
	grep -F "cannot parse 'WIDTH 0.024 ;' in the port of pin test_mode" $(ABSTRACT_BAD)/unparsed.txt
	grep -Fx 'compare_abstracts: FAIL, the check could not run' $(ABSTRACT_BAD)/unparsed.txt
	! $(call compare_abstract,$(ABSTRACT_CHECK_COMMITTED_lane),$(ABSTRACT_BAD)/absent.lef,vtm_lane,$(ABSTRACT_BAD)/absent.txt)
	grep -F 'absent.lef: no such file' $(ABSTRACT_BAD)/absent.txt
	! $(call compare_abstract,$(ABSTRACT_CHECK_COMMITTED_lane),$(ABSTRACT_CHECK_COMMITTED_top),vtm_lane,$(ABSTRACT_BAD)/macro.txt)
	grep -F 'macro vtm_lane not found' $(ABSTRACT_BAD)/macro.txt
	@echo "the abstract check failed on each bad input at the pin or outline that the damage touches"
