# Vestry-MRC build

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include tools/tools.mk
include flow/branch.mk
include flow/top.mk
include flow/ci.mk

.PHONY: all cases designs sim ci signoff place clean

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
