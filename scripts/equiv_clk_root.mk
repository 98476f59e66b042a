# Sequential proof that the clock root's outputs equal release 2.1's from
# reset on (Yosys and SymbiYosys, abc pdr)

CLK_ROOT_EQUIV_DIR ?= $(BUILD)/equiv_clk_root
CLK_ROOT_EQUIV_RTL ?= rtl/spine/clk_root.sv

.PHONY: unit_equiv clk_root_equiv
unit_equiv: clk_root_equiv

# The same job must find a counterexample on a copy of the spine's enable
# that leaves out the wake term, or the proof could pass with nothing
# compared.
clk_root_equiv:
	@mkdir -p $(CLK_ROOT_EQUIV_DIR)
	@result=$$(sh tests/equiv/clk_root/prove.sh $(CLK_ROOT_EQUIV_RTL) $(CLK_ROOT_EQUIV_DIR)/proof) \
	  || { echo "clk_root_equiv: FAIL, $$result, see $(CLK_ROOT_EQUIV_DIR)/proof"; exit 1; }; \
	echo "clk_root_equiv: PASS, clk_root equals release 2.1's from reset on"
	@sed 's/^\( *enable_spine\[p\] <= \)enable_next\[p\];/\1clk_req_seen[p] | (hold_count[p] != '"'"'0);/' \
	  $(CLK_ROOT_EQUIV_RTL) > $(CLK_ROOT_EQUIV_DIR)/clk_root_no_wake.sv
	@! cmp -s $(CLK_ROOT_EQUIV_RTL) $(CLK_ROOT_EQUIV_DIR)/clk_root_no_wake.sv \
	  || { echo "clk_root_equiv: FAIL, no copy without the wake term could be made"; exit 1; }
	@result=$$(sh tests/equiv/clk_root/prove.sh $(CLK_ROOT_EQUIV_DIR)/clk_root_no_wake.sv $(CLK_ROOT_EQUIV_DIR)/no_wake || true); \
	if [ "$$result" = FAIL ]; then \
	  echo "clk_root_equiv: PASS, the copy without the wake term fails as it must"; \
	else \
	  echo "clk_root_equiv: FAIL, the copy without the wake term gave $$result, see $(CLK_ROOT_EQUIV_DIR)/no_wake/sby.log"; exit 1; \
	fi
