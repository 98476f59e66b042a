# Own checks beside sign-off: flat timing, scan and X simulations, and the
# targets that sign-off does not measure. They read the routed levels and
# never rebuild them, so a missing input fails the check.

CHECKS ?= $(BUILD)/checks
CHECK_PART ?= $(BUILD)/firn_part
CHECK_TOP ?= $(BUILD)/firn_top
CHECK_ENV := PART_DIR=$(CHECK_PART) TOP_DIR=$(CHECK_TOP) PLATFORM_DIR=$(PLATFORM_DIR)

FLAT_MODES := func shift bist
FLAT_CORNERS := SS FF
POWER_PERIOD_NS := 0.666

# zero-delay cell models for the netlist simulations
CHECK_MODELS = $(CHECKS)/cells.v

$(CHECK_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --platform $(PLATFORM_DIR) --out $@

scan_shift power_windows bist_netlist: $(CHECK_MODELS)

.PHONY: own_checks flat_timing xcheck scan_shift bist_netlist slvt_share sram_slack idle_power unit_benches

# Every check runs, and the target fails after the last if any failed.
OWN_CHECKS := flat_timing xcheck scan_shift bist_netlist slvt_share sram_slack idle_power unit_benches unit_equiv
OWN_MAKEFILE := $(firstword $(MAKEFILE_LIST))
own_checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(OWN_MAKEFILE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# flat timing, one session for each mode and corner
flat_timing:
	@mkdir -p $(CHECKS)/flat
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(CHECKS)/flat/$$mode.$$corner.log; \
	    $(CHECK_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_DIR=$(CHECKS)/flat \
	      $(PNR) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -h -e '^FIGURE' -e '^flat_timing: PASS' -e '^flat_timing: FAIL' $$log || { echo "flat_timing: FAIL $$mode $$corner, see $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status

# standard-cell flavours of both levels
slvt_share:
	python3 scripts/slvt_share.py --netlist firn_part=$(CHECK_PART)/6_final.v --netlist firn_top=$(CHECK_TOP)/6_final.v --limit 32

# memory paths of the partition alone, functional mode at the slow corner
sram_slack:
	@mkdir -p $(CHECKS)/sram
	$(CHECK_ENV) SRAM_DIR=$(CHECKS)/sram $(PNR) scripts/sram_slack.tcl > $(CHECKS)/sram/sram_slack.log 2>&1 || { tail -5 $(CHECKS)/sram/sram_slack.log; exit 1; }
	@grep -h -e '^FIGURE' -e '^sram_slack:' $(CHECKS)/sram/sram_slack.log

# Idle against full-load power of the standard cells in both routed levels,
# with the activity of the bench's windows on the netlists
idle_power: power_windows
	for window in idle load; do \
	  python3 scripts/vcd_activity.py --vcd $(CHECKS)/power/$$window.vcd --scope power_tb/bench/dut \
	    --netlist $(CHECK_PART)/6_final.v --netlist $(CHECK_TOP)/6_final.v \
	    --period-ns $(POWER_PERIOD_NS) --out $(CHECKS)/power/$$window.activity.tcl; \
	done
	$(CHECK_ENV) POWER_DIR=$(CHECKS)/power IDLE_ACTIVITY=$(CHECKS)/power/idle.activity.tcl \
	  LOAD_ACTIVITY=$(CHECKS)/power/load.activity.tcl $(PNR) scripts/idle_power.tcl > $(CHECKS)/power/idle_power.log 2>&1 \
	  || { grep -h -e '^FIGURE' -e '^idle_power:' $(CHECKS)/power/idle_power.log; exit 1; }
	@grep -h -e '^FIGURE' -e '^idle_power:' $(CHECKS)/power/idle_power.log

# The developer benches of the partition, the spine, the memory units and the
# register port, on the sources in CHECK_SRC, five groups side by side. A run
# passes only with its UNIT PASS lines and no error line, so a bench that does
# not build fails.
UNIT_PART_TESTS := hot bank uniform stall hotstall bist wake wakerate early overflow dirty clk_req
UNIT_DIR = $(abspath $(CHECKS)/unit)
UNIT_RUNS = $(foreach test,$(UNIT_PART_TESTS),part_$(test):1) spine:1 spine_system:1 memory:2 reg_port:3

unit_benches:
	@rm -rf $(UNIT_DIR) && mkdir -p $(UNIT_DIR)
	@{ for test in $(UNIT_PART_TESTS); do \
	    BUILD=$(UNIT_DIR)/part_count sh $(CHECK_SRC)tests/unit/part_count.sh $$test > $(UNIT_DIR)/part_$$test.log 2>&1 || true; \
	  done; } & \
	{ BUILD=$(UNIT_DIR)/spine sh $(CHECK_SRC)tests/unit/spine_run.sh all > $(UNIT_DIR)/spine.log 2>&1 || true; } & \
	{ BUILD=$(UNIT_DIR)/spine_system sh $(CHECK_SRC)tests/unit/spine_system.sh > $(UNIT_DIR)/spine_system.log 2>&1 || true; } & \
	{ BUILD=$(UNIT_DIR)/memory sh $(CHECK_SRC)tests/unit/memory_units.sh > $(UNIT_DIR)/memory.log 2>&1 || true; } & \
	{ BUILD=$(UNIT_DIR)/reg_port sh $(CHECK_SRC)tests/unit/reg_port.sh > $(UNIT_DIR)/reg_port.log 2>&1 || true; } & \
	wait
	@status=0; \
	for run in $(UNIT_RUNS); do \
	  name=$${run%:*}; log=$(UNIT_DIR)/$$name.log; \
	  found=$$(grep -c '^UNIT PASS' $$log 2>/dev/null || true); \
	  if [ "$$found" = "$${run#*:}" ] && ! grep -q -e '^ERROR' -e 'UNIT FAIL' -e '%Error' $$log; then \
	    echo "unit_benches: PASS $$name"; \
	  else \
	    echo "unit_benches: FAIL $$name, see $$log"; grep -m 5 -e '^ERROR' -e 'FAIL' -e '%Error' $$log 2>/dev/null || true; status=1; \
	  fi; \
	done; \
	exit $$status

# proofs of the units changed since release 2.1
include scripts/unit_equiv.mk
include scripts/equiv_clk_root.mk
