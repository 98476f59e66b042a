# Sign-off and continuous integration
# `make ci` is the README's test command; `make signoff` rebuilds every
# level from its sources and runs the sign-off command and our own checks.

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_VARS := -D build=$(BUILD)

.PHONY: ci ci_function ci_flow ci_early signoff signoff_part signoff_top tools_check

tools_check:
	@for tool in signoff $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) verilator openroad klayout python3; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# function: lock, design and bench at both levels, mutants at the top
ci_function: tools_check
	signoff run signoff/firn_part.toml $(SIGNOFF_VARS) --only lock,design --out $(SIGNOFF_OUT)/ci_part_function
	signoff run signoff/firn_top.toml $(SIGNOFF_VARS) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci_top_function

# flow at full size through detailed routing, with the flow's own checks,
# then the last netlist of each level proved equal to the RTL
ci_flow: tools_check
	$(MAKE) part_final part_views part_check part_flowcheck
	$(MAKE) top_final top_check top_flowcheck
	$(MAKE) part_equiv top_equiv

# constraints and taps of each placed level
ci_early: ci_flow
	signoff run signoff/firn_part.toml $(SIGNOFF_VARS) -j $(SIGNOFF_JOBS) --early $(PART)/2_place.def --out $(SIGNOFF_OUT)/ci_part_early
	signoff run signoff/firn_top.toml $(SIGNOFF_VARS) -j $(SIGNOFF_JOBS) --early $(TOP)/2_place.def --out $(SIGNOFF_OUT)/ci_top_early

ci: ci_function ci_early

# whole sign-off, partition first
signoff_part: part
	signoff run signoff/firn_part.toml $(SIGNOFF_VARS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/firn_part

signoff_top: top signoff_part
	signoff run signoff/firn_top.toml $(SIGNOFF_VARS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/firn_top

signoff: signoff_top
	$(MAKE) own_checks
