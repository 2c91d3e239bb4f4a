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
	signoff run signoff/mhv_top.toml -j 4 --only lock,design,bench,mutants --out $(CI_OUT)/mhv_top

ci-tile-flow: tile-check
	signoff run signoff/mhv_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb --out $(CI_OUT)/mhv_tile.early

ci-top-early: top-synth
	signoff run signoff/mhv_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI_OUT)/mhv_top.early
