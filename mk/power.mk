# Bump map and IR drop per lane instance

TOP_BUMPS := signoff/$(TOP_LEVEL)_bumps.toml

.PHONY: bumps bumps-check ir-instances

# Write the bump map from the top's outline
bumps: $(BUILD)/$(TOP_LEVEL)/floorplan.odb scripts/bump_map.py flow/$(TOP_LEVEL).cfg.tcl flow/$(TOP_LEVEL).pdn.tcl
	python3 scripts/bump_map.py write --odb $< --out $(TOP_BUMPS)

# Hold every source point to a strap of its own net, as pdngen drew the grid, and show that a bad point fails
bumps-check: $(BUILD)/$(TOP_LEVEL)/pdn.odb
	python3 scripts/bump_map.py check --odb $<
	scripts/bump_map_selftest.sh $<

# Add the top's drop at each lane's pins to the lane's own drop, from both levels' signoff runs
ir-instances:
	scripts/ir_instances_selftest.sh
	python3 scripts/ir_instances.py --top $(BUILD)/signoff/$(TOP_LEVEL) --lane $(BUILD)/signoff/$(LANE_LEVEL)
