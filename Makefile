FLOW_HOME ?= /opt/orfs/flow

include flow/tile/tile.mk
include flow/top/top.mk
include flow/checks.mk

# ci: what every landing runs
CI_OUT = build/signoff-ci

.PHONY: ci ci-model ci-tile-signoff ci-top-signoff ci-tile-flow ci-top-early

ci:
	signoff lock
	$(MAKE) --no-print-directory -j4 ci-model ci-tile-signoff ci-top-signoff ci-tile-flow
	$(MAKE) --no-print-directory ci-top-early

ci-model:
	python3 -m unittest discover -s tests/model -t .
	$(MAKE) --no-print-directory check-selftest check-rtl

ci-tile-signoff:
	signoff run signoff/mhv_tile.toml -j 3 --only lock,design,bench,coverage,mutants --out $(CI_OUT)/mhv_tile

ci-top-signoff:
	signoff run signoff/mhv_top.toml -j 4 --only lock,design,bench,coverage,mutants --out $(CI_OUT)/mhv_top

ci-tile-flow: tile-check
	$(MAKE) --no-print-directory check-scan-enable-tile TILE_CHECK_ODB=$(TILE_RESULTS)/3_3_place_gp.odb
	signoff run signoff/mhv_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb --out $(CI_OUT)/mhv_tile.early

# the top reads the tile's views, written here from the placed tile
ci-top-early:
	$(MAKE) --no-print-directory tile-views
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/mhv_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI_OUT)/mhv_top.early
	$(MAKE) --no-print-directory top-check
	$(MAKE) --no-print-directory check-scan-enable-top TOP_CHECK_ODB=$(TOP_RESULTS)/3_2_place_iop.odb
	$(MAKE) --no-print-directory check-selftest-layout

# signoff: every level from a clean checkout to GDS, then the sign-off command and the own checks
# Every step runs even when an earlier one fails, so that one run lists every miss. The target
# fails if any step failed.
SIGNOFF_OUT = build/signoff
SIGNOFF_STEPS = signoff-tile signoff-top checks check-flat-timing check-clock-tree tile-slice-figure \
	check-mutant-survivors

.PHONY: signoff signoff-build signoff-tile signoff-top top-bumps

signoff-build:
	$(MAKE) --no-print-directory tile-final
	$(MAKE) --no-print-directory tile-views
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory top-views

signoff-tile:
	signoff run signoff/mhv_tile.toml -j 8 --out $(SIGNOFF_OUT)/mhv_tile

# the top's feed points follow its M9 straps, so they are rewritten from the database first
BUMPS_ODB ?= build/mhv_top/results/asap7/mhv_top/base/2_floorplan.odb

top-bumps:
	BUMPS_ODB=$(BUMPS_ODB) BUMPS_CONFIG=signoff/mhv_top.toml openroad -no_init -no_splash -exit scripts/bumps.tcl

signoff-top: top-bumps
	signoff run signoff/mhv_top.toml -j 8 --out $(SIGNOFF_OUT)/mhv_top

signoff: signoff-build
	failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi
