# Timing exceptions and their endpoints

EXCEPTIONS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

EXCEPTIONS_EXE ?= openroad
EXCEPTIONS_PYTHON ?= python3
EXCEPTIONS_SCRIPT = $(EXCEPTIONS_ROOT)/flow/scripts/exception_endpoints.tcl
EXCEPTIONS_BUILD ?= $(EXCEPTIONS_ROOT)/build/exceptions
EXCEPTIONS_LISTING ?= $(EXCEPTIONS_ROOT)/runs/exceptions.rst
EXCEPTIONS_BAD = $(EXCEPTIONS_ROOT)/tests/cases/exceptions_bad

# Routed layouts of the last sign-off run
# The chip takes the partition's slow view, as sign-off does, so a reset or
# crossing path ends at a partition pin.
EXCEPTIONS_SIGNOFF ?= $(EXCEPTIONS_ROOT)/build/signoff
EXCEPTIONS_BRANCH_DB ?= $(EXCEPTIONS_SIGNOFF)/mrc_branch/layout/final.odb
EXCEPTIONS_TOP_DB ?= $(EXCEPTIONS_SIGNOFF)/mrc_top/layout/final.odb
EXCEPTIONS_BRANCH_VIEW ?= $(EXCEPTIONS_ROOT)/build/mrc_top/branch/mrc_branch_slow.lib
EXCEPTIONS_SOURCE ?= the last sign-off run

# Slow Liberty
EXCEPTIONS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
EXCEPTIONS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EXCEPTIONS_LIBS = $(EXCEPTIONS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(EXCEPTIONS_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(EXCEPTIONS_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
EXCEPTIONS_LIBS_branch = $(EXCEPTIONS_LIBS)
EXCEPTIONS_LIBS_top = $(EXCEPTIONS_LIBS) $(EXCEPTIONS_ROOT)/flow/mrc_top/bondpad_70x70.lib $(EXCEPTIONS_BRANCH_VIEW)
EXCEPTIONS_DB_branch = $(EXCEPTIONS_BRANCH_DB)
EXCEPTIONS_DB_top = $(EXCEPTIONS_TOP_DB)
EXCEPTIONS_SDC_branch_func = $(EXCEPTIONS_ROOT)/constraints/mrc_branch.sdc
EXCEPTIONS_SDC_branch_shift = $(EXCEPTIONS_ROOT)/constraints/mrc_branch.sdc
EXCEPTIONS_SDC_top_func = $(EXCEPTIONS_ROOT)/constraints/mrc_top.sdc
EXCEPTIONS_SDC_top_shift = $(EXCEPTIONS_ROOT)/constraints/mrc_top_shift.sdc
EXCEPTIONS_RUNS = branch_func branch_shift top_func top_shift

.PHONY: exceptions exceptions-bad

# One session for a level and mode
# $(1) level, $(2) mode, $(3) constraints, $(4) report stem
define exceptions_session
	LIB_FILES="$(EXCEPTIONS_LIBS_$(1))" DB_IN=$(EXCEPTIONS_DB_$(1)) SDC_FILE=$(3) SIGNOFF_MODE=$(2) \
	REPORT_OUT=$(4).tsv $(EXCEPTIONS_EXE) -no_splash -no_init -exit $(EXCEPTIONS_SCRIPT) > $(4).log 2>&1
endef

# Every level and mode, then the listing
# Each session runs even when an earlier one fails, and the listing is only
# written when all of them passed.
exceptions:
	@rm -rf $(EXCEPTIONS_BUILD) && mkdir -p $(EXCEPTIONS_BUILD)
	@failed=""; for run in $(EXCEPTIONS_RUNS); do \
	  level=$${run%_*}; mode=$${run#*_}; \
	  echo "exceptions: $$level in mode $$mode"; \
	  $(MAKE) --no-print-directory -f $(EXCEPTIONS_ROOT)/flow/exceptions.mk exceptions-session \
	    EXCEPTIONS_LEVEL=$$level EXCEPTIONS_MODE=$$mode || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "exceptions: FAIL in$$failed (logs in $(EXCEPTIONS_BUILD))"; exit 1; fi
	@$(EXCEPTIONS_PYTHON) $(EXCEPTIONS_ROOT)/scripts/exceptions_listing.py --root $(EXCEPTIONS_ROOT) \
	  --out $(EXCEPTIONS_LISTING) --signoff $(EXCEPTIONS_SIGNOFF) \
	  $(foreach run,$(EXCEPTIONS_RUNS),--run $(run)=$(EXCEPTIONS_BUILD)/$(run).tsv) \
	  --database mrc_branch=$(EXCEPTIONS_BRANCH_DB) --database mrc_top=$(EXCEPTIONS_TOP_DB) \
	  --database mrc_branch_view=$(EXCEPTIONS_BRANCH_VIEW) --source "$(EXCEPTIONS_SOURCE)"
	@echo "exceptions: PASS, listing in $(EXCEPTIONS_LISTING)"

.PHONY: exceptions-session
exceptions-session:
	@$(call exceptions_session,$(EXCEPTIONS_LEVEL),$(EXCEPTIONS_MODE),$(EXCEPTIONS_SDC_$(EXCEPTIONS_LEVEL)_$(EXCEPTIONS_MODE)),$(EXCEPTIONS_BUILD)/$(EXCEPTIONS_LEVEL)_$(EXCEPTIONS_MODE)); \
	status=$$?; grep -h "^exception_endpoints: .*endpoints\|FAIL\|PASS\|not run" $(EXCEPTIONS_BUILD)/$(EXCEPTIONS_LEVEL)_$(EXCEPTIONS_MODE).log \
	  | sed 's/^exception_endpoints: /  /'; \
	grep -q "^exception_endpoints: PASS" $(EXCEPTIONS_BUILD)/$(EXCEPTIONS_LEVEL)_$(EXCEPTIONS_MODE).log && test $$status -eq 0

# Bad constraints, each of which must fail
# $(1) case, $(2) text that its failure prints
define exceptions_expect_fail
	@echo "exceptions-bad: $(1)"
	@$(call exceptions_session,branch,func,$(EXCEPTIONS_BAD)/$(1).sdc,$(EXCEPTIONS_BUILD)/bad/$(1)); status=$$?; \
	if [ $$status -ne 0 ] && grep -q "$(2)" $(EXCEPTIONS_BUILD)/bad/$(1).log; then \
	  echo "  fails as required: $$(grep -m1 "$(2)" $(EXCEPTIONS_BUILD)/bad/$(1).log)"; \
	else echo "  MISSED: exit $$status without '$(2)'"; exit 1; fi
endef

exceptions-bad:
	@rm -rf $(EXCEPTIONS_BUILD)/bad && mkdir -p $(EXCEPTIONS_BUILD)/bad
	$(call exceptions_expect_fail,no_match,FAIL .*matches no endpoint)
	$(call exceptions_expect_fail,unknown_option,FAIL .*option '-datapath_only' is not understood)
	$(call exceptions_expect_fail,no_reason,FAIL .*has no written reason)
	@echo "exceptions-bad: every bad input fails"
