# Vestry-MRC build

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include tools/tools.mk
include flow/branch.mk
include flow/top.mk
include flow/ci.mk
include flow/checks.mk

.PHONY: all cases designs sim ci signoff place pictures clean

all: place

# Test cases and design descriptions
cases:
	python3 model/make_cases.py

designs:
	python3 scripts/make_designs.py

# Placement of both levels
place: branch-synth branch-floorplan branch-place branch-picture branch-abstract top-views top-synth top-floorplan top-place top-picture

# Continuous integration
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/mrc_branch build/mrc_top build/signoff build/ci

# Small pictures of the placed levels for the documents
pictures:
	$(MAKE) --no-print-directory branch-picture BRANCH_PICTURE_PIXELS=600
	$(MAKE) --no-print-directory top-picture TOP_PICTURE_PIXELS=600
	cp build/mrc_branch/3_place.png doc/images/mrc_branch_placed.png
	cp build/mrc_top/3_place.png doc/images/mrc_top_placed.png
