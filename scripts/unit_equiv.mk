# Combinational units changed since release 2.1, proved equal to their copies
# of release 2.1 in tests/cases/release_2_1 (module NAME_2_1) by a miter and SAT

UNIT_EQUIV_UNITS := early_take
UNIT_EQUIV_DIR = $(CHECKS)/unit_equiv
UNIT_EQUIV_REFERENCE := tests/cases/release_2_1

.PHONY: unit_equiv

# A unit with a register fails before the miter, because a combinational
# proof says nothing about its state. Only SAT's success line passes, so a
# missing file, a counterexample or a proof that stops early all fail.
unit_equiv:
	@mkdir -p $(UNIT_EQUIV_DIR)
	@status=0; \
	for unit in $(UNIT_EQUIV_UNITS); do \
	  log=$(UNIT_EQUIV_DIR)/$$unit.log; \
	  rm -f $$log; \
	  yosys -q -l $$log -p "read_slang $(CHECK_SRC)rtl/firn_pkg.sv $(CHECK_SRC)rtl/part/$$unit.sv $(UNIT_EQUIV_REFERENCE)/$$unit.sv --top $$unit --top $${unit}_2_1; \
	    proc; \
	    select -assert-none t:\$$*ff t:\$$*dff* t:\$$*latch* t:\$$mem*; \
	    miter -equiv -flatten -make_assert $${unit}_2_1 $$unit miter; \
	    hierarchy -top miter; \
	    sat -verify -prove-asserts -show-ports miter" > /dev/null 2>&1 || true; \
	  if grep -q 'SAT proof finished - no model found: SUCCESS!' $$log 2>/dev/null; then \
	    echo "unit_equiv: PASS $$unit"; \
	  else \
	    echo "unit_equiv: FAIL $$unit, see $$log"; grep -m 3 -i -e 'error' -e 'FAIL' $$log 2>/dev/null || true; status=1; \
	  fi; \
	done; \
	exit $$status
