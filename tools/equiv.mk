# Equivalence of each level's final netlist with its RTL (eqcheck)
# The routed levels are read and never rebuilt, so a missing netlist fails
# the check. Only exit 0 of eqcheck passes.

EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_PART ?= $(BUILD)/firn_part
EQUIV_TOP ?= $(BUILD)/firn_top
EQUIV_PART_VIEW ?= $(EQUIV_PART)/views/firn_part_SS.lib
EQUIV_PART_SOURCES ?= $(PART_SOURCES)
EQUIV_TOP_SOURCES ?= $(TOP_SOURCES)

# Synthesis stages that serve as hints: by default each level's own. A
# netlist changed on a routed database takes the stages of the synthesis
# that it came from.
EQUIV_PART_STAGES ?= $(EQUIV_PART)/synth/stages
EQUIV_TOP_STAGES ?= $(EQUIV_TOP)/synth/stages
EQUIV_WALL_S ?= 1800

# the reference: the RTL as word-level cells, nothing optimised
EQUIV_REF = $(SYNTH_TOOL) ref

# slow corner libraries, as synthesis reads them
EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS = $(foreach vt,$(SYNTH_VT),$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(foreach group,AO OA SIMPLE,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_211120.lib.gz))

# test pins
# The test inputs are static in function, so they are held at 0. The scan
# outputs carry the stitched chains in the netlist and 0 in the RTL, so they
# come off both sides.
EQUIV_HELD := test_scan_en test_mode test_mbist
EQUIV_REMOVED := test_scan_out

# Ports of EQUIV_REMOVED leave the header of the netlist's top module and
# stay behind as wires, so that their drivers keep a load.
EQUIV_STRIP = EQUIV_REMOVED="$(EQUIV_REMOVED)" perl -0pe ' \
  BEGIN { %removed = map { $$_ => 1 } split(" ", $$ENV{EQUIV_REMOVED}); } \
  s{^(module\s+\w+\s*\()([^;]*?)\s*(\)\s*;)}{$$1 . join(", ", grep { !$$removed{$$_} } map { s/^\s+|\s+$$//gr } split(/,/, $$2)) . $$3}me; \
  foreach my $$port (keys %removed) { s/^(\s*)output(\s*\[[^\]]*\])?\s+\Q$$port\E\s*;/$$1wire$$2 $$port;/m; }'

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
# $(call equiv_list,WORDS): a quoted list for the job file
equiv_list = [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(patsubst %,'%',$(strip $(1))))]

# $(call equiv_run,LEVEL,LEVEL_DIR,BOX_LIBS,BOXES,CLOCKS,GOLDEN_X,SOURCES,STAGES)
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with the designs copied into in/.
define equiv_run
	@test -f $(2)/6_final.v -a -d $(8) || { echo "$(1): no final netlist in $(2) or no stages in $(8)"; exit 1; }
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in
	cp $(3) $(EQUIV_DIR)/$(1)/in/
	cp -r $(8) $(EQUIV_DIR)/$(1)/in/stages
	$(EQUIV_STRIP) $(2)/6_final.v > $(EQUIV_DIR)/$(1)/in/net.v
	$(EQUIV_REF) --top $(1) $(addprefix --lib ,$(EQUIV_LIBS) $(addprefix $(EQUIV_DIR)/$(1)/in/,$(notdir $(3)))) \
	  $(addprefix --blackbox ,$(4)) $(addprefix --remove-port ,$(EQUIV_REMOVED)) \
	  --findings $(EQUIV_DIR)/$(1)/in/findings.txt -o $(EQUIV_DIR)/$(1)/in/ref.v $(7) > $(EQUIV_DIR)/$(1)/ref.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: $(call equiv_list,$(EQUIV_LIBS) $(addprefix in/,$(notdir $(3))))"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(6)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call equiv_list,$(5))"; \
	  echo "control_rule: off"; \
	  echo "constants: {$$(printf '%s: 0, ' $(EQUIV_HELD) | sed 's/, $$//')}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(EQUIV_DIR)/$(1)/job.yaml
	@cd "$$(readlink -f $(EQUIV_DIR)/$(1))"; \
	status=0; \
	$(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; \
	sed -n 's/^.*\] Verdict: /$(1): /p' run.log; \
	test $$status -eq 0 || echo "$(1): eqcheck exit $$status, see $(EQUIV_DIR)/$(1)/run.log"; \
	exit $$status
endef

.PHONY: equiv part_equiv top_equiv

equiv: part_equiv top_equiv

# The partition's macros are boxes of their own Liberty, and every x of the
# reference has to be matched by the netlist whatever it holds.
part_equiv:
	$(call equiv_run,firn_part,$(EQUIV_PART),$(foreach macro,$(PART_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib),$(PART_MACROS),clk_core clk_core_gated,free,$(EQUIV_PART_SOURCES),$(EQUIV_PART_STAGES))

# The partition is a box of its slow timing view, and every x of the
# reference has to be matched, as in the partition's proof.
top_equiv:
	$(call equiv_run,firn_top,$(EQUIV_TOP),$(EQUIV_PART_VIEW),firn_part,clk_core clk_reg,free,$(EQUIV_TOP_SOURCES),$(EQUIV_TOP_STAGES))
