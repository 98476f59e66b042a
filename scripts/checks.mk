# Own checks beside sign-off: flat timing, scan and X simulations, and the
# targets that sign-off does not measure. They read the routed levels and
# never rebuild them, so a missing input fails the check.

CHECKS ?= $(BUILD)/checks
CHECK_PART ?= $(BUILD)/firn_part
CHECK_TOP ?= $(BUILD)/firn_top
CHECK_ENV := PART_DIR=$(CHECK_PART) TOP_DIR=$(CHECK_TOP) PLATFORM_DIR=$(PLATFORM_DIR)

FLAT_MODES := func shift bist
FLAT_CORNERS := SS FF
POWER_PERIOD_NS := 0.709

# zero-delay cell models for the netlist simulations
CHECK_MODELS = $(CHECKS)/cells.v

$(CHECK_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --platform $(PLATFORM_DIR) --out $@

scan_shift power_windows bist_netlist: $(CHECK_MODELS)

.PHONY: own_checks flat_timing xcheck scan_shift bist_netlist slvt_share sram_slack idle_power

# Every check runs, and the target fails after the last if any failed.
OWN_CHECKS := flat_timing xcheck scan_shift bist_netlist slvt_share sram_slack idle_power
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
