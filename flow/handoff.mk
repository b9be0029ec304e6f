# Hand-off views of the signed-off layouts

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(HANDOFF_ROOT)/tools/tools.mk

# Layouts and sign-off runs to take the views from
HANDOFF_BRANCH_BUILD ?= $(HANDOFF_ROOT)/build/mrc_branch
HANDOFF_TOP_BUILD ?= $(HANDOFF_ROOT)/build/mrc_top
HANDOFF_SIGNOFF ?= $(HANDOFF_ROOT)/build/signoff
HANDOFF_BRANCH_DB ?= $(HANDOFF_BRANCH_BUILD)/results/ihp-sg13g2/mrc_branch/base/6_final.odb
HANDOFF_TOP_DB ?= $(HANDOFF_TOP_BUILD)/orfs/results/ihp-sg13g2/mrc_top/base/6_final.odb
HANDOFF_BRANCH_VIEWS ?= $(HANDOFF_BRANCH_BUILD)/abstract
HANDOFF_OUT ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_WORK ?= $(HANDOFF_OUT)-work
HANDOFF_PYTHON ?= python3
# Set to 1 to hand off a layout whose sources have changed since its sign-off. The manifest
# then lists every changed source.
HANDOFF_ALLOW_CHANGED_SOURCES ?= 0

# Kit views
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift
handoff_sram_corner = $(if $(filter fast%,$(1)),fast_1p32V_m55C,$(1))
HANDOFF_BRANCH_LIBS = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(1).lib $(HANDOFF_SRAM_LIB)_$(call handoff_sram_corner,$(1)).lib
HANDOFF_TOP_LIBS = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(HANDOFF_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(HANDOFF_ROOT)/flow/mrc_top/bondpad_70x70.lib $(HANDOFF_OUT)/lib/mrc_branch_slow.lib

# Files that sign-off read, by the names in signoff/*.toml
HANDOFF_TOP_GDS = $(HANDOFF_TOP_BUILD)/final.gds
HANDOFF_TOP_DEF = $(HANDOFF_TOP_BUILD)/final.def
HANDOFF_BRANCH_GDS = $(HANDOFF_BRANCH_BUILD)/final.gds
HANDOFF_BRANCH_DEF = $(HANDOFF_BRANCH_BUILD)/final.def
HANDOFF_REPORT_branch = $(HANDOFF_SIGNOFF)/mrc_branch/report.json
HANDOFF_REPORT_top = $(HANDOFF_SIGNOFF)/mrc_top/report.json
HANDOFF_SPEF = $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(2).spef
HANDOFF_TOP_SDC_func = mrc_top.sdc
HANDOFF_TOP_SDC_shift = mrc_top_shift.sdc

HANDOFF_INPUTS = $(HANDOFF_BRANCH_DB) $(HANDOFF_TOP_DB) $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_DEF) \
  $(HANDOFF_BRANCH_GDS) $(HANDOFF_BRANCH_DEF) $(HANDOFF_REPORT_branch) $(HANDOFF_REPORT_top) \
  $(HANDOFF_BRANCH_VIEWS)/mrc_branch.lef \
  $(foreach corner,slow typ fast,$(HANDOFF_BRANCH_VIEWS)/mrc_branch_$(corner).lib) \
  $(foreach level,mrc_branch mrc_top,$(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_SPEF,$(level),$(corner))))

# Copy one view and give it its row
# $(1) source, $(2) file in the hand-off, $(3) stage, $(4) sign-off records that must match it
define handoff_copy
	cp $(1) $(HANDOFF_OUT)/$(2)
	echo "view $(HANDOFF_OUT)/$(2) $(3) $(1) $(4)" >> $(HANDOFF_WORK)/rows.txt

endef

# One router session of handoff_views.tcl
# $(1) log name, $(2) settings
define handoff_session
	@echo "handoff: $(1)"
	@$(2) $(PNR_EXE) -exit $(HANDOFF_ROOT)/flow/scripts/handoff_views.tcl > $(HANDOFF_WORK)/$(1).log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/$(1).log; echo "handoff: FAIL in $(1), log $(HANDOFF_WORK)/$(1).log"; exit 1; }
	@grep -h "^handoff_views: .* matches" $(HANDOFF_WORK)/$(1).log || true

endef

HANDOFF_STAGES = handoff-inputs handoff-layouts handoff-abstract handoff-parasitics handoff-netlists \
  handoff-pg-netlists handoff-constraints handoff-pins handoff-manifest
HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/Makefile

.PHONY: handoff handoff-bad $(HANDOFF_STAGES)

handoff:
	@for stage in $(HANDOFF_STAGES); do $(HANDOFF_MAKE) $$stage || exit 1; done
	@echo "handoff: $(HANDOFF_OUT), $$(find $(HANDOFF_OUT) -type f | wc -l) files with the manifest"

# Every input present, then an empty hand-off folder
handoff-inputs:
	@missing=""; for file in $(HANDOFF_INPUTS); do test -f $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff: FAIL, missing inputs:$$missing"; exit 1; fi
	rm -rf $(HANDOFF_OUT) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_WORK) $(foreach folder,gds lef lib verilog spef sdc pins,$(HANDOFF_OUT)/$(folder))

# Layouts, the chip's with its seal ring and fill
# The DEFs are not handed off, but the netlists are checked against them.
handoff-layouts:
	$(call handoff_copy,$(HANDOFF_TOP_GDS),gds/mrc_top.gds,top-gds,mrc_top:build/mrc_top/final.gds)
	$(call handoff_copy,$(HANDOFF_BRANCH_GDS),gds/mrc_branch.gds,branch-gds,mrc_branch:build/mrc_branch/final.gds mrc_top:build/mrc_branch/final.gds)
	echo "input $(HANDOFF_TOP_DEF) top-final $(HANDOFF_TOP_DEF) mrc_top:build/mrc_top/final.def" >> $(HANDOFF_WORK)/rows.txt
	echo "input $(HANDOFF_BRANCH_DEF) branch-gds $(HANDOFF_BRANCH_DEF) mrc_branch:build/mrc_branch/final.def" >> $(HANDOFF_WORK)/rows.txt

# The partition's abstract, as the chip's sign-off read it
# A view written before the clock tree has no core_clk tree delay and is refused.
handoff-abstract:
	$(call handoff_copy,$(HANDOFF_BRANCH_VIEWS)/mrc_branch.lef,lef/mrc_branch.lef,branch-abstract,mrc_top:build/mrc_branch/abstract/mrc_branch.lef)
	$(foreach corner,slow typ fast,$(call handoff_copy,$(HANDOFF_BRANCH_VIEWS)/mrc_branch_$(corner).lib,lib/mrc_branch_$(corner).lib,branch-abstract,mrc_top:build/mrc_branch/abstract/mrc_branch_$(corner).lib))
	@for corner in slow typ fast; do \
	  latency=$$($(HANDOFF_PYTHON) $(HANDOFF_ROOT)/flow/mrc_top/view_latency.py --report $(HANDOFF_OUT)/lib/mrc_branch_$$corner.lib) || exit 1; \
	  echo "handoff: mrc_branch_$$corner.lib has $$latency ns of core_clk tree"; \
	  if [ "$$latency" = "0.000" ]; then echo "handoff: FAIL, mrc_branch_$$corner.lib was written without the clock tree"; exit 1; fi; \
	done

# Parasitics that sign-off extracted
handoff-parasitics:
	$(foreach level,mrc_branch mrc_top,$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(call HANDOFF_SPEF,$(level),$(corner)),spef/$(level)_$(corner).spef,signoff)))

# Netlists from the routed databases, each database checked against the DEF that sign-off read
handoff-netlists:
	$(call handoff_session,mrc_branch_netlists,DB_IN=$(HANDOFF_BRANCH_DB) LIB_FILES="" \
	  DEF_CHECK=$(HANDOFF_BRANCH_DEF) DEF_OUT=$(HANDOFF_WORK)/mrc_branch.def \
	  NETLIST_OUT=$(HANDOFF_OUT)/verilog/mrc_branch.v PG_NETLIST_OUT=$(HANDOFF_OUT)/verilog/mrc_branch.pg.v)
	$(call handoff_session,mrc_top_netlists,DB_IN=$(HANDOFF_TOP_DB) LIB_FILES="" \
	  DEF_CHECK=$(HANDOFF_TOP_DEF) DEF_OUT=$(HANDOFF_WORK)/mrc_top.def \
	  NETLIST_OUT=$(HANDOFF_OUT)/verilog/mrc_top.v PG_NETLIST_OUT=$(HANDOFF_OUT)/verilog/mrc_top.pg.v)
	@for suffix in v pg.v; do \
	  echo "view $(HANDOFF_OUT)/verilog/mrc_branch.$$suffix handoff $(HANDOFF_BRANCH_DB)" >> $(HANDOFF_WORK)/rows.txt; \
	  echo "view $(HANDOFF_OUT)/verilog/mrc_top.$$suffix handoff $(HANDOFF_TOP_DB)" >> $(HANDOFF_WORK)/rows.txt; \
	done

# The netlists with power pins against those without, pin by pin, with the supply pins from the LEFs
HANDOFF_SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
HANDOFF_PG_CHECK = $(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/check_pg_netlist.py
HANDOFF_PG_BRANCH = --lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef $(HANDOFF_SRAM_LEF) --power VDD --ground VSS
HANDOFF_PG_TOP = --lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef $(HANDOFF_PLATFORM)/lef/sg13g2_io.lef \
  $(HANDOFF_PLATFORM)/lef/bondpad_70x70.lef $(HANDOFF_OUT)/lef/mrc_branch.lef --power VDD IOVDD --ground VSS IOVSS

handoff-pg-netlists:
	$(HANDOFF_PG_CHECK) --netlist $(HANDOFF_OUT)/verilog/mrc_branch.v --pg $(HANDOFF_OUT)/verilog/mrc_branch.pg.v $(HANDOFF_PG_BRANCH)
	$(HANDOFF_PG_CHECK) --netlist $(HANDOFF_OUT)/verilog/mrc_top.v --pg $(HANDOFF_OUT)/verilog/mrc_top.pg.v $(HANDOFF_PG_TOP)

# Constraints resolved for each mode
# The partition's port budgets refer to its mean clock arrival, which differs by corner, so it
# gets one file for each corner.
handoff-constraints:
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,mrc_branch_$(mode)_$(corner),\
	  DB_IN=$(HANDOFF_BRANCH_DB) LIB_FILES="$(call HANDOFF_BRANCH_LIBS,$(corner))" \
	  SPEF_IN=$(call HANDOFF_SPEF,mrc_branch,$(corner)) SIGNOFF_MODE=$(mode) \
	  SDC_FILE=$(HANDOFF_ROOT)/constraints/mrc_branch.sdc SDC_OUT=$(HANDOFF_OUT)/sdc/mrc_branch_$(mode)_$(corner).sdc)))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_session,mrc_top_$(mode),\
	  DB_IN=$(HANDOFF_TOP_DB) LIB_FILES="$(HANDOFF_TOP_LIBS)" SIGNOFF_MODE=$(mode) \
	  SDC_FILE=$(HANDOFF_ROOT)/constraints/$(HANDOFF_TOP_SDC_$(mode)) SDC_OUT=$(HANDOFF_OUT)/sdc/mrc_top_$(mode).sdc))
	@for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "view $(HANDOFF_OUT)/sdc/mrc_branch_$${mode}_$$corner.sdc handoff $(HANDOFF_ROOT)/constraints/mrc_branch.sdc" >> $(HANDOFF_WORK)/rows.txt; \
	  done; \
	done
	@echo "view $(HANDOFF_OUT)/sdc/mrc_top_func.sdc handoff $(HANDOFF_ROOT)/constraints/$(HANDOFF_TOP_SDC_func)" >> $(HANDOFF_WORK)/rows.txt
	@echo "view $(HANDOFF_OUT)/sdc/mrc_top_shift.sdc handoff $(HANDOFF_ROOT)/constraints/$(HANDOFF_TOP_SDC_shift)" >> $(HANDOFF_WORK)/rows.txt

# Pads in bonding order
handoff-pins:
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/handoff_pins.py $(HANDOFF_TOP_DEF) $(HANDOFF_OUT)/pins/mrc_top_pins.csv
	@echo "view $(HANDOFF_OUT)/pins/mrc_top_pins.csv handoff $(HANDOFF_TOP_DEF)" >> $(HANDOFF_WORK)/rows.txt

# Manifest, once every file is checked against the sign-off records
handoff-manifest:
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/handoff_manifest.py --root $(HANDOFF_ROOT) --out $(HANDOFF_OUT) \
	  --rows $(HANDOFF_WORK)/rows.txt --report mrc_branch=$(HANDOFF_REPORT_branch) --report mrc_top=$(HANDOFF_REPORT_top) \
	  $(if $(filter 1,$(HANDOFF_ALLOW_CHANGED_SOURCES)),--allow-changed-sources)

# Bad inputs, each of which must stop the hand-off
# $(1) name, $(2) settings, $(3) text that the failure prints
HANDOFF_BAD = $(HANDOFF_WORK)-bad
define handoff_expect_fail
	@echo "handoff-bad: $(1)"
	@$(HANDOFF_MAKE) handoff HANDOFF_OUT=$(HANDOFF_BAD)/$(1) $(2) > $(HANDOFF_BAD)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "$(3)" $(HANDOFF_BAD)/$(1).log; then \
	  echo "  fails as required: $$(grep -m1 "$(3)" $(HANDOFF_BAD)/$(1).log)"; \
	else echo "  MISSED: exit $$status without '$(3)'"; exit 1; fi

endef

handoff-bad:
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/views_untimed $(HANDOFF_BAD)/views_edited
	cp $(HANDOFF_BRANCH_VIEWS)/* $(HANDOFF_BAD)/views_untimed/
	sed -i 's/max_clock_tree_path/min_clock_tree_path/' $(HANDOFF_BAD)/views_untimed/*.lib
	cp $(HANDOFF_BRANCH_VIEWS)/* $(HANDOFF_BAD)/views_edited/
	echo "# edited" >> $(HANDOFF_BAD)/views_edited/mrc_branch.lef
	$(call handoff_expect_fail,missing_parasitics,HANDOFF_SIGNOFF=$(HANDOFF_BAD)/no_signoff,^handoff: FAIL, missing inputs)
	$(call handoff_expect_fail,view_before_tree,HANDOFF_BRANCH_VIEWS=$(HANDOFF_BAD)/views_untimed,written without the clock tree)
	$(call handoff_expect_fail,other_database,HANDOFF_BRANCH_DB=$(HANDOFF_TOP_DB),does not match)
	$(call handoff_expect_fail,edited_view,HANDOFF_BRANCH_VIEWS=$(HANDOFF_BAD)/views_edited,mrc_branch.lef differs from)
	@echo "handoff-bad: netlists with power pins, each with one fault"
	@sed '0,/\.VDD(VDD)/s//.VDD(VSS)/' $(HANDOFF_OUT)/verilog/mrc_branch.pg.v > $(HANDOFF_BAD)/supply_swapped.pg.v
	@sed '0,/^    \.VSS(VSS));/s//    );/' $(HANDOFF_OUT)/verilog/mrc_branch.pg.v > $(HANDOFF_BAD)/supply_open.pg.v
	@sed '0,/\.A(_00007_)/s//.A(VDD)/' $(HANDOFF_OUT)/verilog/mrc_top.pg.v > $(HANDOFF_BAD)/signal_on_supply.pg.v
	@for case in supply_swapped:mrc_branch:is.on.*VSS supply_open:mrc_branch:unconnected signal_on_supply:mrc_top:with.power.pins.and; do \
	  name=$${case%%:*}; rest=$${case#*:}; level=$${rest%%:*}; expect=$${rest#*:}; \
	  if [ $$level = mrc_top ]; then settings="$(HANDOFF_PG_TOP)"; else settings="$(HANDOFF_PG_BRANCH)"; fi; \
	  if cmp -s $(HANDOFF_BAD)/$$name.pg.v $(HANDOFF_OUT)/verilog/$$level.pg.v; then echo "  MISSED: $$name left the netlist unchanged"; exit 1; fi; \
	  $(HANDOFF_PG_CHECK) --netlist $(HANDOFF_OUT)/verilog/$$level.v --pg $(HANDOFF_BAD)/$$name.pg.v $$settings > $(HANDOFF_BAD)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "FAIL" $(HANDOFF_BAD)/$$name.log && grep -q "$$expect" $(HANDOFF_BAD)/$$name.log; then \
	    echo "  $$name fails as required: $$(grep -m1 "$$expect" $(HANDOFF_BAD)/$$name.log)"; \
	  else echo "  MISSED: $$name, exit $$status"; exit 1; fi; \
	done
	@echo "handoff-bad: the partition's DEF as the chip's pad list"
	@$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/handoff_pins.py $(HANDOFF_BRANCH_DEF) $(HANDOFF_BAD)/pins.csv > $(HANDOFF_BAD)/pins.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "handoff_pins: FAIL" $(HANDOFF_BAD)/pins.log; then \
	  echo "  fails as required: $$(grep -m1 "FAIL" $(HANDOFF_BAD)/pins.log)"; \
	else echo "  MISSED: exit $$status"; exit 1; fi
	@echo "handoff-bad: every bad input stops the hand-off"
