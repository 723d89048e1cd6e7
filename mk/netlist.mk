# Scan shift and memory BIST simulations of the final netlists

NETLIST_LANE ?= $(BUILD)/rohcd_lane/final.v
NETLIST_TOP ?= $(BUILD)/rohcd/final.v
SCAN_REPORT_LANE ?= $(BUILD)/rohcd_lane/reports/scan_chains.txt
SCAN_REPORT_TOP ?= $(BUILD)/rohcd/reports/scan_chains.txt
NETLIST_SIM_OUT ?= $(BUILD)/netlist_sim
NETLIST_SIM_THREADS ?= 4
export VERILATOR ?= verilator

.PHONY: netlist-sim netlist-scan-lane netlist-scan-top netlist-bist-top netlist-selftest

# Run the three one after another, each to its verdict, to stay within the thread budget
netlist-sim:
	@status=0; \
	for target in netlist-scan-lane netlist-scan-top netlist-bist-top; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

netlist-scan-lane:
	python3 scripts/scan_shift.py rohcd_lane --netlist $(NETLIST_LANE) --report $(SCAN_REPORT_LANE) \
	  --out $(NETLIST_SIM_OUT) --threads $(NETLIST_SIM_THREADS)

# The top's lane chains run through the lane netlist, held to the lane's own report
netlist-scan-top:
	python3 scripts/scan_shift.py rohcd --netlist $(NETLIST_TOP) --report $(SCAN_REPORT_TOP) \
	  --lane-netlist $(NETLIST_LANE) --lane-report $(SCAN_REPORT_LANE) \
	  --out $(NETLIST_SIM_OUT) --threads $(NETLIST_SIM_THREADS)

netlist-bist-top:
	python3 scripts/bist_netlist.py --netlist $(NETLIST_TOP) --lane-netlist $(NETLIST_LANE) \
	  --out $(NETLIST_SIM_OUT) --threads $(NETLIST_SIM_THREADS)

# Faults in copies of the lane netlist and in the SRAM models, and inputs that are missing
netlist-selftest:
	python3 scripts/netlist_selftest.py --netlist $(NETLIST_TOP) --lane-netlist $(NETLIST_LANE) \
	  --lane-report $(SCAN_REPORT_LANE) --out $(NETLIST_SIM_OUT)/selftest --threads $(NETLIST_SIM_THREADS)
