# Equivalence checking

ifndef EQUIV_MK_INCLUDED
EQUIV_MK_INCLUDED := 1

EQUIV_TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
EQUIV_EXE ?= eqcheck
EQUIV_REF_EXE ?= gatesyn
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 900

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved working folder with the inputs one below.
# With more than one clock it can't judge pulses on clocks and resets, so its
# control rule is off and the crossings are left to sign-off. Only exit 0 is a
# proof: 2 means no answer, which can hide a real difference.
equiv_join = $(subst $(EQUIV_SPACE),$(EQUIV_COMMA) ,$(strip $(1)))
equiv_quote = $(call equiv_join,$(foreach item,$(1),'$(item)'))
equiv_map = $(subst =,: ,$(call equiv_join,$(1)))
EQUIV_COMMA := ,
EQUIV_EMPTY :=
EQUIV_SPACE := $(EQUIV_EMPTY) $(EQUIV_EMPTY)

define EQUIV_RUN
$(if $(EQUIV_DIR),,$(error EQUIV_DIR is not set))
@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
@echo "equiv: writing the reference of $(EQUIV_TOP)"
@cd $(EQUIV_DIR) && real=$$(pwd -P) && cd $$real && \
  $(EQUIV_REF_EXE) ref --top $(EQUIV_TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
  $(foreach setting,$(EQUIV_PARAMETERS),-G $(setting)) $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) \
  --findings in/findings.txt -o in/ref.v $(EQUIV_RTL) > ref.log 2>&1 \
  || { tail -20 ref.log; echo "equiv: FAIL, no reference"; exit 1; }
@cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
@sed -e "s|@TOP@|$(EQUIV_TOP)|" -e "s|@LIBS@|$(call equiv_quote,$(EQUIV_LIBS))|" \
  -e "s|@CLOCKS@|$(call equiv_quote,$(EQUIV_CLOCKS))|" -e "s|@CONSTANTS@|$(call equiv_map,$(EQUIV_CONSTANTS))|" \
  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
  $(EQUIV_TOOLS_DIR)/equiv_job.yaml > $(EQUIV_DIR)/job.yaml
@echo "equiv: proving $(notdir $(EQUIV_NETLIST)) against the RTL, at most $(EQUIV_WALL_S) s"
@cd $(EQUIV_DIR) && real=$$(pwd -P) && cd $$real && \
  { $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
    grep -h "Verdict" run.log | sed -e 's/^.*\] //' | cut -c1-400; \
    if [ $$status -ne 0 ]; then tail -20 run.log; echo "equiv: FAIL, exit $$status (see $$real/run.log)"; exit 1; fi; }
@echo "equiv: passed"
endef

endif
