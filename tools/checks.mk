# Simulator runs of the own checks (poppy, four states)
# The rules use CHECKS, CHECK_PART, CHECK_TOP and CHECK_MODELS from scripts/checks.mk,
# which also makes the cell models ahead of the netlist runs.

CHECK_SIM = $(SIM) --seed 1 --threads $(THREADS)

# CHECK_SRC is the folder that holds the RTL, benches and models, with its
# trailing slash: empty for the project's own, or another copy of them.
CHECK_SRC ?=
CHECK_RTL_COMMON = $(CHECK_SRC)rtl/firn_pkg.sv $(sort $(wildcard $(CHECK_SRC)rtl/lib/*.sv))

.PHONY: xcheck scan_shift power_windows bist_netlist

# RTL from an unknown start, both resets at their minimum length
XCHECK_SOURCES = $(CHECK_SRC)model/firn_fault_pkg.sv $(CHECK_RTL_COMMON) $(sort $(wildcard $(CHECK_SRC)rtl/part/*.sv)) \
  $(CHECK_SRC)rtl/firn_part.sv $(sort $(wildcard $(CHECK_SRC)rtl/spine/*.sv)) $(CHECK_SRC)rtl/firn_top.sv \
  $(sort $(wildcard $(CHECK_SRC)rtl/macros/*.sv)) $(CHECK_SRC)tb/cells/ICGx2_ASAP7_75t_R.sv $(CHECK_SRC)tests/xcheck/xcheck_tb.sv

xcheck:
	@mkdir -p $(CHECKS)/xcheck
	printf '%s\n' $(XCHECK_SOURCES) > $(CHECKS)/xcheck/files.f
	$(CHECK_SIM) -f $(CHECKS)/xcheck/files.f --top xcheck_tb > $(CHECKS)/xcheck/xcheck.log 2>&1 \
	  || { tail -20 $(CHECKS)/xcheck/xcheck.log; exit 1; }
	@grep -h -e '^xcheck:' -e '^XCHECK' $(CHECKS)/xcheck/xcheck.log

# Both routed levels in shift mode, with cell models made from the kit's
# Liberty. Both runs go ahead before the result is judged.
SCAN_MODELS = $(CHECK_SRC)model/firn_fault_pkg.sv $(sort $(wildcard $(CHECK_SRC)rtl/macros/*.sv)) $(CHECK_MODELS)

scan_shift:
	@mkdir -p $(CHECKS)/scan
	printf '%s\n' $(SCAN_MODELS) $(CHECK_PART)/6_final.v $(CHECK_SRC)tests/scan/scan_tb.sv > $(CHECKS)/scan/part.f
	printf '%s\n' $(SCAN_MODELS) $(CHECK_PART)/6_final.v $(CHECK_TOP)/6_final.v $(CHECK_SRC)tests/scan/scan_tb.sv > $(CHECKS)/scan/top.f
	-$(CHECK_SIM) -nospecify -f $(CHECKS)/scan/part.f --top scan_tb > $(CHECKS)/scan/part.log 2>&1
	-$(CHECK_SIM) -nospecify -D SCAN_TOP -f $(CHECKS)/scan/top.f --top scan_tb > $(CHECKS)/scan/top.log 2>&1
	@grep -h -e 'Error' -e 'error:' -e 'SCAN' $(CHECKS)/scan/part.log $(CHECKS)/scan/top.log | head -40 || true
	python3 scripts/scan_check.py --part-log $(CHECKS)/scan/part.log --top-log $(CHECKS)/scan/top.log \
	  --part-chains $(CHECK_PART)/reports/scan_chains.txt --top-chains $(CHECK_TOP)/reports/scan_chains.txt \
	  --netlist $(CHECK_PART)/6_final.v --netlist $(CHECK_TOP)/6_final.v

# Activity for power: the bench's idle and workload runs on the RTL give the
# windows, and the same runs on both routed netlists dump each window.
POWER_BENCH = $(CHECK_SRC)model/firn_fault_pkg.sv $(CHECK_SRC)model/firn_model_pkg.sv $(sort $(wildcard $(CHECK_SRC)rtl/macros/*.sv)) \
  $(CHECK_MODELS) $(CHECK_PART)/6_final.v $(CHECK_TOP)/6_final.v $(CHECK_SRC)tb/firn_tb.sv $(CHECK_SRC)tests/power/power_tb.sv

# $(call power_window,RUN,WINDOW): dump WINDOW (idle or load) of the bench run RUN, and
# write the run and its window beside the dump for the activity script
define power_window
	rm -f $(CHECKS)/power/$(2).vcd $(CHECKS)/power/$(2).window
	$(CHECK_SIM) -f $(CHECKS)/power/rtl.f --top firn_tb +test=$(1) +period_ns=$(POWER_PERIOD_NS) > $(CHECKS)/power/rtl_$(1).log 2>&1
	from=$$(sed -n 's/^FIGURE $(2)_start_ns //p' $(CHECKS)/power/rtl_$(1).log); \
	to=$$(sed -n 's/^FIGURE $(2)_end_ns //p' $(CHECKS)/power/rtl_$(1).log); \
	test -n "$$from" -a -n "$$to" || { echo "power: no $(2) window in the $(1) run"; exit 1; }; \
	$(CHECK_SIM) -nospecify -f $(CHECKS)/power/netlist.f --top power_tb +test=$(1) +period_ns=$(POWER_PERIOD_NS) \
	  +dump_from_ns=$$from +dump_to_ns=$$to +dump_file=$(CHECKS)/power/$(2).vcd > $(CHECKS)/power/netlist_$(1).log 2>&1 \
	  || { echo "power: the netlist's $(1) run failed, see $(CHECKS)/power/netlist_$(1).log"; exit 1; }; \
	grep -q "^FIGURE $(2)_start_ns $$from$$" $(CHECKS)/power/netlist_$(1).log \
	  || { echo "power: the netlist's $(2) window differs from the RTL's"; exit 1; }; \
	grep -q "^power_tb: dumped" $(CHECKS)/power/netlist_$(1).log \
	  || { echo "power: the netlist's $(1) run ended before its $(2) window did"; exit 1; }; \
	printf 'run test=$(1)\nfrom_ns %s\nto_ns %s\n' "$$from" "$$to" > $(CHECKS)/power/$(2).window
endef

power_windows:
	@mkdir -p $(CHECKS)/power
	printf '%s\n' $(POWER_BENCH) > $(CHECKS)/power/netlist.f
	sed -e '/^\/\//d' -e 's|^|$(CHECK_SRC)|' tb/files.f > $(CHECKS)/power/rtl.f
	$(call power_window,idle,idle)
	$(call power_window,workload,load)

# The bench's bist run, which plants faults in every macro position, on the
# RTL, on the partition's netlist under the RTL top, and on the top's netlist
# with the partition's. Zero delay with the cell models from the kit's
# Liberty. Every level runs before the results are judged, and a level
# passes only with both verdicts and a cycle count within the limit.
BIST_LIMIT ?= 20000
BIST_LEVELS ?= rtl part top
BIST_TIMEOUT ?= 3600
BIST_PLUSARGS ?=
BIST_SIM = $(CHECK_SIM) --build-threads $(THREADS) -nospecify
BIST_BENCH = $(CHECK_SRC)model/firn_fault_pkg.sv $(CHECK_SRC)model/firn_model_pkg.sv
BIST_TB = $(CHECK_SRC)tb/firn_tb.sv $(CHECK_SRC)tests/bist/bist_tb.sv
BIST_MACROS = $(sort $(wildcard $(CHECK_SRC)rtl/macros/*.sv))
BIST_SPINE = $(CHECK_RTL_COMMON) $(sort $(wildcard $(CHECK_SRC)rtl/spine/*.sv)) $(CHECK_SRC)rtl/firn_top.sv
BIST_PART = $(sort $(wildcard $(CHECK_SRC)rtl/part/*.sv)) $(CHECK_SRC)rtl/firn_part.sv

bist_netlist:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(CHECK_MODELS)
	@mkdir -p $(CHECKS)/bist
	printf '%s\n' $(BIST_BENCH) $(BIST_SPINE) $(BIST_PART) $(BIST_MACROS) $(CHECK_SRC)tb/cells/ICGx2_ASAP7_75t_R.sv $(BIST_TB) \
	  > $(CHECKS)/bist/rtl.f
	printf '%s\n' $(BIST_BENCH) $(BIST_SPINE) $(BIST_MACROS) $(CHECK_MODELS) $(CHECK_PART)/6_final.v $(BIST_TB) \
	  > $(CHECKS)/bist/part.f
	printf '%s\n' $(BIST_BENCH) $(BIST_MACROS) $(CHECK_MODELS) $(CHECK_PART)/6_final.v $(CHECK_TOP)/6_final.v $(BIST_TB) \
	  > $(CHECKS)/bist/top.f
	@for level in $(BIST_LEVELS); do \
	  echo "bist_netlist: $$level run"; \
	  status=0; \
	  timeout $(BIST_TIMEOUT) $(BIST_SIM) -f $(CHECKS)/bist/$$level.f --top bist_tb +test=bist $(BIST_PLUSARGS) \
	    > $(CHECKS)/bist/$$level.log 2>&1 || status=$$?; \
	  echo $$status > $(CHECKS)/bist/$$level.status; \
	done
	@failed=""; \
	for level in $(BIST_LEVELS); do \
	  log=$(CHECKS)/bist/$$level.log; \
	  status=$$(cat $(CHECKS)/bist/$$level.status); \
	  cycles=$$(sed -n 's/^FIGURE bist_cycles \([0-9][0-9]*\)$$/\1/p' $$log); \
	  longest=$$(sed -n 's/^FIGURE bist_cycles_max \([0-9][0-9]*\)$$/\1/p' $$log); \
	  runs=$$(sed -n 's/^FIGURE bist_runs \([0-9][0-9]*\)$$/\1/p' $$log); \
	  macros=$$(sed -n 's/^FIGURE bist_macros_reported \([0-9][0-9]*\)$$/\1/p' $$log); \
	  why=""; \
	  if [ "$$status" = 124 ]; then why="no end after $(BIST_TIMEOUT) s"; \
	  elif [ "$$status" != 0 ]; then why="the simulator ended with $$status"; \
	  elif ! grep -q '^BENCH PASS$$' $$log; then why=$$(grep -m1 '^BENCH FAIL' $$log || echo "no bench verdict"); \
	  elif ! grep -q '^bist_tb: PASS$$' $$log; then why=$$(grep -m1 '^bist_tb: FAIL' $$log || echo "no record of the runs"); \
	  elif [ -z "$$cycles" ] || [ -z "$$longest" ]; then why="no cycle count"; \
	  elif [ "$$cycles" -gt $(BIST_LIMIT) ] || [ "$$longest" -gt $(BIST_LIMIT) ]; then \
	    why="runs of $$cycles and at most $$longest cycles, limit $(BIST_LIMIT)"; \
	  fi; \
	  if [ -n "$$why" ]; then \
	    grep -h -m5 -e '^ERROR' -e 'rror:' -e '^bist_tb: run [0-9]*, BIST' $$log || true; \
	    echo "bist_netlist: $$level FAIL, $$why, see $$log"; \
	    failed="$$failed $$level"; \
	  else \
	    echo "FIGURE bist_cycles_$$level $$cycles"; \
	    echo "bist_netlist: $$level PASS, $$cycles cycles from the pin, at most $$longest in $$runs runs," \
	      "$$macros of 96 macros reported faulty when armed, limit $(BIST_LIMIT)"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bist_netlist: FAIL:$$failed"; exit 1; fi
