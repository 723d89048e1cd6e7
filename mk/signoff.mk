# Sign-off of every level, rebuilt from the checkout

SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-lane signoff-top signoff-scripts

signoff: signoff-scripts
	@echo "signoff: both levels run and every project script passed"

# The lane first, under its default folder, where the top's run reads its report
signoff-lane: lane-final lane-views
	signoff run signoff/rohcd_lane.toml -j $(SIGNOFF_JOBS)

signoff-top: signoff-lane top-final
	signoff run signoff/rohcd.toml -j $(SIGNOFF_JOBS)

# Targets that the command does not measure, on the layouts and netlists that it judged. Each runs to its verdict,
# and the target fails at the end if any of them failed.
SIGNOFF_SCRIPTS := check-timing-flat check-clock-flat check-slvt check-floorplan check-xcheck netlist-sim bumps-check ir-instances
.PHONY: $(SIGNOFF_SCRIPTS)

signoff-scripts: signoff-top
	$(MAKE) -k $(SIGNOFF_SCRIPTS)

# OpenSTA alone, since OpenROAD's read_verilog needs a technology LEF (ORD-2010) that a netlist-only session lacks
check-timing-flat:
	sta -no_init -exit scripts/timing_flat.tcl

check-clock-flat:
	sta -no_init -exit scripts/clock_flat.tcl

# Both levels run to their verdicts, and the target fails if either failed: a lane miss left the top unchecked
check-slvt:
	@status=0; \
	python3 scripts/slvt_share.py rohcd_lane $(BUILD)/rohcd_lane/final.odb || status=1; \
	python3 scripts/slvt_share.py rohcd $(BUILD)/rohcd/final.odb || status=1; \
	exit $$status

check-floorplan:
	@status=0; \
	python3 scripts/check_floorplan.py rohcd_lane $(BUILD)/rohcd_lane/final.odb || status=1; \
	python3 scripts/check_floorplan.py rohcd $(BUILD)/rohcd/final.odb || status=1; \
	exit $$status

check-xcheck:
	scripts/xcheck.sh
