# sign-off's surviving mutants against the checkers of make check-assertions: each mutant of
# scripts/survivor_mutants.py is applied to its own copy of rtl/ and the twelve runs from reset
# values must fail where the mutant is listed as caught and pass where it is listed as surviving;
# the unmodified copy must pass

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build
PYTHON ?= python3
ifndef TOOLS_DIR
include $(ROOT)/tools/tools.mk
endif

SURVIVOR_OUT ?= $(BUILD)/check_survivors
# the copy that the mutants are applied to
SURVIVOR_SOURCE ?= $(ROOT)/rtl
SURVIVOR_NAMES := $(shell $(PYTHON) $(ROOT)/scripts/survivor_mutants.py names)

# a mutant's runs fail on purpose, so the run's status is kept aside and the logs are judged
$(SURVIVOR_OUT)/unmodified/judged: ASSERT_RTL = $(SURVIVOR_OUT)/unmodified/rtl
$(SURVIVOR_OUT)/unmodified/judged: survivors-force
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(SURVIVOR_SOURCE) $(@D)/rtl
	$(check_assertions) --out $(@D)/reset > $(@D)/runs.txt 2>&1 || true
	$(PYTHON) $(ROOT)/scripts/survivor_mutants.py judge unmodified $(@D)/reset $(ASSERT_CHECKERS) > $@.txt; \
	  status=$$?; cat $@.txt; [ $$status -eq 0 ] && mv $@.txt $@

$(SURVIVOR_OUT)/%/judged: ASSERT_RTL = $(SURVIVOR_OUT)/$*/rtl
$(SURVIVOR_OUT)/%/judged: survivors-force
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(SURVIVOR_SOURCE) $(@D)/rtl
	$(PYTHON) $(ROOT)/scripts/survivor_mutants.py apply $* $(@D)/rtl
	$(check_assertions) --out $(@D)/reset > $(@D)/runs.txt 2>&1 || true
	$(PYTHON) $(ROOT)/scripts/survivor_mutants.py judge $* $(@D)/reset $(ASSERT_CHECKERS) > $@.txt; \
	  status=$$?; cat $@.txt; [ $$status -eq 0 ] && mv $@.txt $@

check-survivors: $(SURVIVOR_OUT)/unmodified/judged $(foreach name,$(SURVIVOR_NAMES),$(SURVIVOR_OUT)/$(name)/judged)
	@cat $^

survivors-force:
.PHONY: check-survivors survivors-force
