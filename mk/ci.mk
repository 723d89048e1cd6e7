# Checks run on every landing

SIGNOFF_CORES ?= 4
CI_OUT := $(BUILD)/signoff

.PHONY: ci ci-parallel ci-function-lane ci-function-top ci-lane-place ci-proofs ci-early ci-scripts

# The two function runs, the proofs and the lane's placement side by side, then the checks that need the placed lane
ci:
	$(MAKE) -j4 ci-parallel
	$(MAKE) ci-early ci-scripts
	@echo "ci: every check passed"

ci-parallel: ci-function-lane ci-function-top ci-lane-place ci-proofs

# Lock, design, bench, coverage and mutants at both levels
ci-function-lane:
	signoff run signoff/rohcd_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/ci_rohcd_lane

ci-function-top:
	signoff run signoff/rohcd.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/ci_rohcd

# The row bus gate proof and its self-test
ci-proofs: proof-rowbus proof-rowbus-selftest

# The lane through global placement, held to the floorplan and scan targets
ci-lane-place: lane-place
	python3 scripts/check_floorplan.py rohcd_lane $(BUILD)/rohcd_lane/place.odb
	scripts/check_floorplan_selftest.sh rohcd_lane $(BUILD)/rohcd_lane/place.odb

# Constraints and taps of both levels: the placed lane, the synthesized top
ci-early: lane-place top-synth
	signoff run signoff/rohcd_lane.toml --early $(BUILD)/rohcd_lane/place.odb --out $(CI_OUT)/early_rohcd_lane
	signoff run signoff/rohcd.toml --early $(BUILD)/rohcd/synth.v --out $(CI_OUT)/early_rohcd

# Four-state run after reset and the SLVT share, each with its self-test
ci-scripts: lane-place
	scripts/xcheck.sh
	scripts/xcheck.sh --selftest
	python3 scripts/slvt_share.py rohcd_lane $(BUILD)/rohcd_lane/place.odb
	scripts/slvt_share_selftest.sh
