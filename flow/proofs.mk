# The project's proofs that two survivors of the chip's mutant draw change no output
#
# Each proof compares an RTL unit with a copy that carries one survivor's change,
# made by tests/formal/mutate.py, from a start of zeros under every input sequence.
# proofs-bad runs the same proofs on changes that do alter the outputs, and passes
# only when each of them ends with a counterexample or an unproven cell.

PROOFS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROOFS_BUILD ?= $(PROOFS_ROOT)/build/proofs
PROOFS_FORMAL = $(PROOFS_ROOT)/tests/formal
PROOFS_TIMEOUT ?= 900
PROOFS_MUTATE = python3 $(PROOFS_FORMAL)/mutate.py

.PHONY: proofs proofs-bad proof-parser-target proof-farrow-clamp proof-parser-target-bad proof-farrow-clamp-bad

proofs: proof-parser-target proof-farrow-clamp
	@echo "proofs: PASS, both changes proved to alter no output"

proofs-bad: proof-parser-target-bad proof-farrow-clamp-bad
	@echo "proofs_bad: PASS, both proofs fail on a change that alters the outputs"

# Survivor 0 of the chip's default draw: the parser accepts a header whose target names no register
# The miter runs through the configuration bus and the branch registers behind their port registers.
PARSER_SOURCE = $(PROOFS_ROOT)/rtl/top/packet_parser.sv
PARSER_LINE = 63
PARSER_OLD = header_ok = 1'b0;
PARSER_NEW = header_ok = 1'b1;
# The check rejects target 4 as well, which must show
PARSER_BAD_LINE = 62
PARSER_BAD_OLD = ctl_word[15:12] > 4'd4
PARSER_BAD_NEW = ctl_word[15:12] > 4'd3

# $(1) folder, $(2) line, $(3) old text, $(4) new text
define parser_proof
	@rm -rf $(1) && mkdir -p $(1)
	$(PROOFS_MUTATE) --source $(PARSER_SOURCE) --line $(2) --old "$(3)" --new "$(4)" \
	  --module packet_parser --rename packet_parser_changed --out $(1)/packet_parser_changed.sv
	@printf '%s\n' '[options]' 'mode prove' '' '[engines]' 'abc pdr' '' '[script]' \
	  'read_slang --top parser_target_miter packet_parser.sv packet_parser_changed.sv config_bus.sv branch_regs.sv parser_target_miter.sv' \
	  'prep -top parser_target_miter' 'async2sync' 'zinit -all' '' '[files]' \
	  $(PARSER_SOURCE) $(1)/packet_parser_changed.sv $(PROOFS_ROOT)/rtl/top/config_bus.sv \
	  $(PROOFS_ROOT)/rtl/branch/branch_regs.sv $(PROOFS_FORMAL)/parser_target_miter.sv > $(1)/proof.sby
	cd $(1) && timeout $(PROOFS_TIMEOUT) sby -f proof.sby > proof.log 2>&1; echo "exit $$?" >> proof.log
	@grep -E "summary: engine|DONE" $(1)/proof.log | sed 's/^SBY [0-9:]* //'
endef

proof-parser-target:
	$(call parser_proof,$(PROOFS_BUILD)/parser_target,$(PARSER_LINE),$(PARSER_OLD),$(PARSER_NEW))
	@grep -q "DONE (PASS, rc=0)" $(PROOFS_BUILD)/parser_target/proof.log && grep -qx "exit 0" $(PROOFS_BUILD)/parser_target/proof.log \
	  || { echo "proof-parser-target: FAIL, not proved (log: $(PROOFS_BUILD)/parser_target/proof.log)"; exit 1; }
	@echo "proof-parser-target: PASS, an accepted header to targets 5 to 14 changes no register and no ctl_ready"

proof-parser-target-bad:
	$(call parser_proof,$(PROOFS_BUILD)/parser_target_bad,$(PARSER_BAD_LINE),$(PARSER_BAD_OLD),$(PARSER_BAD_NEW))
	@grep -q "DONE (FAIL, rc=2)" $(PROOFS_BUILD)/parser_target_bad/proof.log \
	  || { echo "proof-parser-target-bad: FAIL, no counterexample (log: $(PROOFS_BUILD)/parser_target_bad/proof.log)"; exit 1; }
	@echo "proof-parser-target-bad: PASS, the proof finds a counterexample when target 4 is rejected"

# Survivor 11 of the chip's default draw: bit 9 of y_4 stuck at 0 in the interpolator's upper clamp
# Registers match by name, so the equivalence passes of Yosys prove it over the whole unit.
FARROW_SOURCE = $(PROOFS_ROOT)/rtl/branch/farrow_interp.sv
FARROW_LINE = 180
FARROW_OLD = if (y_4 > 19'sd32767)
FARROW_NEW = if (signed'({y_4[18:10], 1'b0, y_4[8:0]}) > 19'sd32767)
# A clamp at 1000 must show
FARROW_BAD_NEW = if (y_4 > 19'sd1000)

# $(1) folder, $(2) new text
define farrow_proof
	@rm -rf $(1) && mkdir -p $(1)
	$(PROOFS_MUTATE) --source $(FARROW_SOURCE) --line $(FARROW_LINE) --old "$(FARROW_OLD)" --new "$(2)" \
	  --module farrow_interp --rename farrow_interp_changed --out $(1)/farrow_interp_changed.sv
	@printf '%s\n' "read_slang $(FARROW_SOURCE) $(1)/farrow_interp_changed.sv --top farrow_interp --top farrow_interp_changed" \
	  'proc' 'opt_clean' 'async2sync' 'equiv_make farrow_interp farrow_interp_changed equiv' 'hierarchy -top equiv' \
	  'equiv_simple -seq 2' 'equiv_induct' 'equiv_status -assert' > $(1)/proof.ys
	cd $(1) && TMPDIR=/tmp timeout $(PROOFS_TIMEOUT) yosys -q -l proof.log proof.ys > /dev/null 2>&1; echo "exit $$?" >> proof.log
	@grep -E "are proven and|unproven .equiv cells in 'equiv_status" $(1)/proof.log | sed 's/^ *//'
endef

proof-farrow-clamp:
	$(call farrow_proof,$(PROOFS_BUILD)/farrow_clamp,$(FARROW_NEW))
	@grep -q "Equivalence successfully proven" $(PROOFS_BUILD)/farrow_clamp/proof.log && grep -qx "exit 0" $(PROOFS_BUILD)/farrow_clamp/proof.log \
	  || { echo "proof-farrow-clamp: FAIL, not proved (log: $(PROOFS_BUILD)/farrow_clamp/proof.log)"; exit 1; }
	@echo "proof-farrow-clamp: PASS, the interpolator with bit 9 of y_4 stuck at 0 in its upper clamp is equal to it"

proof-farrow-clamp-bad:
	$(call farrow_proof,$(PROOFS_BUILD)/farrow_clamp_bad,$(FARROW_BAD_NEW))
	@grep -q "unproven .equiv cells in 'equiv_status -assert'" $(PROOFS_BUILD)/farrow_clamp_bad/proof.log \
	  || { echo "proof-farrow-clamp-bad: FAIL, no unproven cell (log: $(PROOFS_BUILD)/farrow_clamp_bad/proof.log)"; exit 1; }
	@echo "proof-farrow-clamp-bad: PASS, the proof leaves cells unproven when the clamp is at 1000"
