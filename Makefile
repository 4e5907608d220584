# cambrai-MCE build

SHELL := /bin/bash
.DEFAULT_GOAL := help
SIGNOFF_JOBS ?= 6

include flow/tile.mk
include flow/top.mk
include checks/checks.mk
include flow/handoff.mk

.PHONY: help ci ci-model ci-signoff-tile ci-signoff-top ci-flow ci-early-tile ci-early-top signoff signoff-tile \
  signoff-top signoff-top-build signoff-checks signoff-checks-layout

help:
	@echo "make ci           checks of every landing (model, bench, coverage, mutants, tile placement, early sign-off)"
	@echo "make tile-place   tile through detailed placement; tile-abstract writes its views"
	@echo "make top-place    top through detailed placement, with the tile's views"
	@echo "make check-...    the project's own checks (see doc/checks.rst)"
	@echo "make signoff      both levels to GDS, the sign-off command on every variant, and the own checks (make -j2 signoff"
	@echo "                  runs the tile's sign-off beside the top's flow)"

# Checks of every landing
ci: ci-model ci-signoff-tile ci-signoff-top ci-flow ci-early-tile ci-early-top check-counter

ci-model:
	python3 model/test_mce_model.py

ci-signoff-tile:
	signoff run signoff/mce_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-tile

# Without a routed tile, the top's checks simulate the tile's RTL
CI_TILE_MODEL := -D 'tile_model=rtl/tile/*.sv'
ci-signoff-top:
	signoff run signoff/mce_top.toml $(CI_TILE_MODEL) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-top

# Tile through global placement, held to the floorplan and scan targets
ci-flow: tile-gpl check-floorplan-tile

ci-early-tile: tile-gpl
	signoff run signoff/mce_tile.toml --early build/mce_tile/3_gpl.odb -j $(SIGNOFF_JOBS) --out build/signoff/ci-tile-early

# The top's synthesis report reads a tile view, and CI routes no tile, so it takes the provisional one
ci-early-top:
	$(MAKE) top-stub top-synth TOP_TILE_VIEW=stub
	signoff run signoff/mce_top.toml $(CI_TILE_MODEL) --early build/mce_top/1_synth.v -j $(SIGNOFF_JOBS) --out build/signoff/ci-top-early

# Sign-off of both levels: layouts to GDS, the command on every variant, then the project's own checks.
# Each part runs even when an earlier one reports misses, and the target fails if any did.
SIGNOFF_VARIANTS := func shift
signoff-tile: tile-final tile-abstract
	status=0; for variant in $(SIGNOFF_VARIANTS); do \
	  signoff run signoff/mce_tile.toml -D variant=$$variant -j $(SIGNOFF_JOBS) --out build/signoff/mce_tile-$$variant || status=1; \
	done; exit $$status

# The top's variants run side by side, each with its log beside its folder; the tile's run one after the other
# while the top's flow runs (make -j2 signoff)
signoff-top-build: tile-final tile-abstract
	$(MAKE) --no-print-directory top-final top-bumps

signoff-top: signoff-tile signoff-top-build
	mkdir -p build/signoff; status=0; pids=; for variant in $(SIGNOFF_VARIANTS); do \
	  signoff run signoff/mce_top.toml -D variant=$$variant -j $(SIGNOFF_JOBS) --out build/signoff/mce_top-$$variant \
	    > build/signoff/mce_top-$$variant.log 2>&1 & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || status=1; done; \
	for variant in $(SIGNOFF_VARIANTS); do tail -5 build/signoff/mce_top-$$variant.log; done; exit $$status

SIGNOFF_LAYOUT_CHECKS := check-floorplan-top check-vt check-reset-sim check-scan-tile check-scan-top check-capture-tile \
  check-capture-top
SIGNOFF_TIMING_CHECKS := check-clock check-flat
SIGNOFF_CHECK_NETLISTS := CHECK_TILE_NETLIST=build/mce_tile/6_final.v CHECK_TOP_NETLIST=build/mce_top/6_final.v

signoff-checks:
	$(MAKE) -k $(SIGNOFF_LAYOUT_CHECKS) $(SIGNOFF_TIMING_CHECKS) $(SIGNOFF_CHECK_NETLISTS)

# In make signoff, the checks that read only the final databases run beside the top's sign-off, four at a time;
# the clock-tree and flat-timing checks read its parasitics, so they follow it, side by side
signoff-checks-layout: signoff-top-build
	$(MAKE) -k -j4 $(SIGNOFF_LAYOUT_CHECKS) $(SIGNOFF_CHECK_NETLISTS)

signoff:
	$(MAKE) -k signoff-tile signoff-top signoff-checks-layout; status=$$?; \
	$(MAKE) -k -j2 $(SIGNOFF_TIMING_CHECKS) $(SIGNOFF_CHECK_NETLISTS) || status=1; exit $$status
