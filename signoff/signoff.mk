# Sign-off and continuous integration
# `make ci` is the README's test command; `make signoff` rebuilds every
# level from its sources and runs the sign-off command and our own checks.

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_VARS := -D build=$(BUILD)

.PHONY: ci ci_function ci_flow ci_early signoff signoff_part signoff_top tools_check

tools_check:
	@for tool in signoff $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) verilator openroad klayout python3 tclsh; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# function: the partition's budget entries against their table; lock and
# design at every configuration; bench, mutants and
# coverage of release 1.1 at the top, whose bench tests every partition
# where it stands, and the developer benches, on the patched sources
ci_function: tools_check budgets_check eco_src
	signoff run signoff/firn_part.toml $(SIGNOFF_VARS) --only lock,design --out $(SIGNOFF_OUT)/ci_part_1_0
	signoff run signoff/firn_top.toml $(SIGNOFF_VARS) --only lock,design --out $(SIGNOFF_OUT)/ci_top_1_0
	signoff run signoff/firn_part_eco.toml $(SIGNOFF_VARS) --only lock,design --out $(SIGNOFF_OUT)/ci_part_function
	signoff run signoff/firn_top_eco.toml $(SIGNOFF_VARS) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_top_function
	$(MAKE) --no-print-directory unit_benches CHECK_SRC=$(ECO_SRC)/ CHECKS=$(BUILD)/ci_checks

# flow at full size through detailed routing, with the flow's own checks,
# then the last netlist of each level proved equal to the RTL; then the ECO
# of release 1.1 on the routed levels, its own checks, and its netlists
# proved equal to the patched RTL: the partition's by our proof, the top's
# by sign-off's equiv and rtl checks
ci_flow: tools_check
	$(MAKE) part_final part_views part_check part_flowcheck
	$(MAKE) top_final top_check top_flowcheck
	$(MAKE) part_equiv top_equiv
	$(MAKE) eco_flowcheck
	$(MAKE) eco_equiv top_eco_synth
	signoff run signoff/firn_top_eco.toml $(SIGNOFF_VARS) -j $(SIGNOFF_JOBS) --only equiv,rtl --out $(SIGNOFF_OUT)/ci_top_eco_proof

# constraints and taps of each placed level
ci_early: ci_flow
	signoff run signoff/firn_part.toml $(SIGNOFF_VARS) -j $(SIGNOFF_JOBS) --early $(PART)/2_place.def --out $(SIGNOFF_OUT)/ci_part_early
	signoff run signoff/firn_top.toml $(SIGNOFF_VARS) -j $(SIGNOFF_JOBS) --early $(TOP)/2_place.def --out $(SIGNOFF_OUT)/ci_top_early

ci: ci_function ci_early

# Whole sign-off of release 1.1: the 1.0 levels are built, the ECO is
# applied at both levels, and the ECO configurations are judged, the
# partition's run to its verdict before the top's starts, so the top reads a
# partition GDS that a run of its own has judged. The own checks then run on
# the ECO databases with the patched sources. Every run goes ahead, and the
# target fails after the last if any failed. Each run writes its figures to
# runs/signoff.csv, which a release run then holds the design to.
ECO_CHECKS := $(BUILD)/checks_eco
ECO_CHECK_VARS := CHECK_SRC=$(ECO_SRC)/ CHECK_PART=$(PART_ECO) CHECK_TOP=$(TOP_ECO) CHECKS=$(ECO_CHECKS)

.PHONY: signoff_part_eco signoff_top_eco own_checks_eco signoff_1_0

signoff_part_eco: part_eco
	signoff run signoff/firn_part_eco.toml $(SIGNOFF_VARS) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/firn_part_eco

signoff_top_eco: top_eco top_eco_synth
	signoff run signoff/firn_top_eco.toml $(SIGNOFF_VARS) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/firn_top_eco

# Release 1.1's own checks add the developer benches, whose scripts build
# only against the patched sources.
own_checks_eco: eco_src
	$(MAKE) --no-print-directory own_checks $(ECO_CHECK_VARS) OWN_CHECKS="$(OWN_CHECKS) unit_benches"

signoff: part top part_eco part_eco_synth top_eco top_eco_synth
	@failed=""; \
	$(MAKE) --no-print-directory signoff_part_eco || failed="$$failed firn_part_eco"; \
	$(MAKE) --no-print-directory signoff_top_eco || failed="$$failed firn_top_eco"; \
	$(MAKE) --no-print-directory own_checks_eco || failed="$$failed own_checks"; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; \
	echo "signoff passed at both ECO levels, with the own checks"

# Release 1.0 as it was signed off: the 1.0 configurations and the own
# checks on the 1.0 databases and sources.
signoff_part: part
	signoff run signoff/firn_part.toml $(SIGNOFF_VARS) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/firn_part

signoff_top: top
	signoff run signoff/firn_top.toml $(SIGNOFF_VARS) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/firn_top

signoff_1_0: part top
	@failed=""; \
	$(MAKE) --no-print-directory signoff_part || failed="$$failed firn_part"; \
	$(MAKE) --no-print-directory signoff_top || failed="$$failed firn_top"; \
	$(MAKE) --no-print-directory own_checks || failed="$$failed own_checks"; \
	if [ -n "$$failed" ]; then echo "signoff_1_0 failed:$$failed"; exit 1; fi; \
	echo "signoff_1_0 passed at both levels, with the own checks"

# the top's IR sources: every strap crossing under each 16 um bump pad,
# written from the top floorplan's bump report
TOP_BUMP_PAD_UM := 16
top_bumps: $(TOP)/1_floorplan.odb
	{ echo '# Generated by scripts/bump_sources.py from the top floorplan'"'"'s bump report (make top_bumps); do not edit.'; \
	  echo '[power]'; \
	  python3 scripts/bump_sources.py --pad $(TOP_BUMP_PAD_UM) $(TOP)/reports/bumps.txt; } > signoff/firn_top.bumps.toml
