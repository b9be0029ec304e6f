# Vestry-MRC build

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include tools/tools.mk
include flow/branch.mk
include flow/top.mk
include flow/ci.mk
include flow/checks.mk
include flow/exceptions.mk
include flow/handoff.mk
include flow/proofs.mk
include flow/timing_sim.mk

.PHONY: all cases designs sim ci signoff signoff-build place pictures clean

all: place

# Test cases and design descriptions
cases:
	python3 model/make_cases.py

designs:
	python3 scripts/make_designs.py

# Placement of both levels
place: branch-synth branch-floorplan branch-place branch-picture branch-abstract top-views top-synth top-floorplan top-place top-picture

# Both levels from a clean checkout to GDS, the sign-off command on each, then the project's checks
# The partition runs whole before the chip, whose level check needs the partition's verdict. Every
# step runs even when an earlier verdict fails, and the target fails if any of them did.
SIGNOFF_CORES ?= 8
SIGNOFF_BUILD = branch-synth branch-floorplan branch-place branch-cts branch-grt branch-route branch-eco branch-final \
  branch-abstract branch-picture top-views top-synth top-floorplan top-place top-cts top-route top-final top-gds top-picture

signoff-build:
	for stage in $(SIGNOFF_BUILD); do $(MAKE) --no-print-directory $$stage || exit 1; done

signoff: signoff-build
	@failed=""; \
	signoff run signoff/mrc_branch.toml -j $(SIGNOFF_CORES) --out build/signoff/mrc_branch || failed="$$failed mrc_branch"; \
	signoff run signoff/mrc_top.toml -j $(SIGNOFF_CORES) --out build/signoff/mrc_top || failed="$$failed mrc_top"; \
	$(MAKE) --no-print-directory checks CHECKS_STAGE=final || failed="$$failed checks"; \
	echo "signoff: failed:$${failed:- none}"; \
	test -z "$$failed"

# Continuous integration
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/mrc_branch build/mrc_top build/signoff build/ci build/handoff build/handoff-work build/handoff-work-bad

# Small pictures of the placed and routed levels for the documents
pictures:
	$(MAKE) --no-print-directory branch-picture BRANCH_PICTURE_PIXELS=600
	$(MAKE) --no-print-directory top-picture TOP_PICTURE_PIXELS=600
	cp build/mrc_branch/3_place.png doc/images/mrc_branch_placed.png
	cp build/mrc_top/3_place.png doc/images/mrc_top_placed.png
	$(MAKE) --no-print-directory branch-picture BRANCH_PICTURE_PIXELS=600 BRANCH_PICTURE_STAGE=final
	$(MAKE) --no-print-directory top-picture TOP_PICTURE_PIXELS=600 TOP_PICTURE_STAGE=final
	cp build/mrc_branch/final.png doc/images/mrc_branch_routed.png
	cp build/mrc_top/final.png doc/images/mrc_top_routed.png
