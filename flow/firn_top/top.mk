# firn_top: synthesis with the partition as a black box, layout stages, GDS
# Each stage saves its database, and restarts from the one before it.

TOP := $(BUILD)/firn_top
TOP_SOURCES ?= $(RTL_COMMON) $(sort $(wildcard rtl/spine/*.sv)) rtl/firn_part.sv rtl/firn_top.sv
TOP_SDC := constraints/firn_top/func.sdc
TOP_MODE_SDC := $(TOP_SDC) constraints/firn_top/shift.sdc constraints/firn_top/bist.sdc
TOP_SDC_ALL := $(TOP_MODE_SDC) constraints/firn_top/top.sdc constraints/firn_part/budgets.tcl
TOP_LIBRARY := flow/firn_top/setup.tcl $(sort $(wildcard flow/lib/*.tcl))

# The partition's views come from its own flow. TOP_PART_VIEWS may point at
# another folder holding firn_part.lef and firn_part_<corner>.lib.
TOP_PART_VIEWS ?= $(PART)/views
TOP_PART_LEF := $(TOP_PART_VIEWS)/firn_part.lef
TOP_PART_LIB := $(TOP_PART_VIEWS)/firn_part_CORNER.lib
TOP_PART_SLOW := $(TOP_PART_VIEWS)/firn_part_SS.lib
TOP_PART_GDS ?= $(PART)/6_final.gds
TOP_ENV := LEVEL_DIR=$(TOP) NETLIST=$(TOP)/synth/firn_top.v PLATFORM_DIR=$(PLATFORM_DIR) \
  PART_LEF=$(TOP_PART_LEF) PART_LIB=$(TOP_PART_LIB)

LEVELS += top
CLEAN_DIRS += $(TOP)

.PHONY: top top_synth top_floorplan top_place top_cts top_grt top_route top_closure top_final top_check top_congestion \
  top_modes top_flowcheck

top: top_final
top_synth: $(TOP)/synth/firn_top.v
top_floorplan: $(TOP)/1_floorplan.odb
top_place: $(TOP)/2_place.odb
top_cts: $(TOP)/3_cts.odb
top_grt: $(TOP)/4_grt.odb
top_congestion: $(TOP)/4_grt.congestion.png
top_route: $(TOP)/5_route.odb
top_closure: $(TOP)/5_1_closure.odb
top_final: $(TOP)/6_final.gds $(TOP)/6_final.png

# $(call top_layout,STAGE)
define top_layout
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) $(PNR) flow/firn_top/$(1).tcl > $(TOP)/logs/$(1).log 2>&1
endef

# synthesis
$(TOP)/synth.sum: $(TOP_PART_LEF) FORCE
	$(call stamp,$(TOP_SOURCES) $(SYNTH_SCRIPT) $(TOP_SDC_ALL) $(TOP_PART_SLOW) /opt/signoff/sdc.tcl,$(SYNTH_VT) $(SYNTH_EFFORT))

$(TOP)/synth/firn_top.v: $(TOP)/synth.sum
	@mkdir -p $(@D)
	printf '%s\n' $(TOP_SOURCES) > $(@D)/sources.f
	SYNTH_LEVEL=firn_top SYNTH_OUT=$(@D) SYNTH_FILES=$(@D)/sources.f SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_MACROS= SYNTH_BLACKBOX=firn_part SYNTH_BLOCK_LIBS=$(TOP_PART_SLOW) \
	  SYNTH_VT="$(SYNTH_VT)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH) > $(@D)/synth.log 2>&1

# floorplan, scan flops, pins and power grid
$(TOP)/1_floorplan.sum: $(TOP)/synth/firn_top.v $(TOP_PART_LEF) FORCE
	$(call stamp,$< $(TOP_PART_LEF) $(TOP_PART_SLOW) flow/firn_top/floorplan.tcl flow/firn_top/scan_ports.tcl \
	  flow/firn_top/pins.tcl flow/firn_top/pdn.tcl $(TOP_LIBRARY) $(TOP_SDC_ALL),)

$(TOP)/1_floorplan.odb: $(TOP)/1_floorplan.sum
	$(call top_layout,floorplan)

# placement and the spine's scan chains
$(TOP)/2_place.sum: $(TOP)/1_floorplan.odb FORCE
	$(call stamp,$< flow/firn_top/place.tcl $(TOP_LIBRARY) $(TOP_SDC_ALL),)

$(TOP)/2_place.odb: $(TOP)/2_place.sum
	$(call top_layout,place)

# clock trunk, branches and the spine's tree, then timing repair
$(TOP)/3_cts.sum: $(TOP)/2_place.odb FORCE
	$(call stamp,$< flow/firn_top/cts.tcl $(TOP_LIBRARY) $(TOP_SDC_ALL),)

$(TOP)/3_cts.odb: $(TOP)/3_cts.sum
	$(call top_layout,cts)

# global route
$(TOP)/4_grt.sum: $(TOP)/3_cts.odb FORCE
	$(call stamp,$< flow/firn_top/grt.tcl $(TOP_LIBRARY) $(TOP_SDC_ALL),)

$(TOP)/4_grt.odb: $(TOP)/4_grt.sum
	$(call top_layout,grt)

# routing demand over the die from the global route's guides
$(TOP)/4_grt.congestion.png: $(TOP)/4_grt.odb flow/firn_top/congestion_map.py
	python3 flow/firn_top/congestion_map.py --def $(TOP)/4_grt.def --guides $(TOP)/4_grt.guide \
	  --lef $(TOP_PART_LEF) --out $@ > $(TOP)/reports/4_grt.congestion.txt

# detailed route
$(TOP)/5_route.sum: $(TOP)/4_grt.odb FORCE
	$(call stamp,$< flow/firn_top/route.tcl $(TOP_LIBRARY) $(TOP_SDC_ALL),)

$(TOP)/5_route.odb: $(TOP)/5_route.sum
	$(call top_layout,route)

# timing repair on extracted wires, and the changed nets routed again: hold
# in shift mode, then setup and hold in the functional mode, each mode in a
# session of its own
$(TOP)/5_1_closure.sum: $(TOP)/5_route.odb FORCE
	$(call stamp,$< flow/firn_top/closure_shift.tcl flow/firn_top/closure.tcl $(TOP_LIBRARY) $(TOP_SDC_ALL),)

$(TOP)/5_1_closure.odb: $(TOP)/5_1_closure.sum
	$(call top_layout,closure_shift)
	$(call top_layout,closure)

# fill, netlist, DEF
$(TOP)/6_final.sum: $(TOP)/5_1_closure.odb FORCE
	$(call stamp,$< flow/firn_top/final.tcl $(TOP_LIBRARY) $(TOP_SDC_ALL),)

$(TOP)/6_final.def: $(TOP)/6_final.sum
	$(call top_layout,final)

# The partitions' own layout is merged under their abstracts.
$(TOP)/6_final.gds: $(TOP)/6_final.def $(TOP_PART_GDS) flow/lib/merge_gds.py
	$(GDS_MERGE) -r flow/lib/merge_gds.py -rd def_file=$< -rd out=$@ \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_PART_LEF)" \
	  -rd gds="$(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_PART_GDS)" \
	  -rd blocks=firn_part \
	  -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyt > $(TOP)/logs/gds.log 2>&1

$(TOP)/6_final.png: $(TOP)/6_final.def flow/firn_top/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$(abspath $@) VTS="$(SYNTH_VT)" PART_LEF=$(TOP_PART_LEF) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/firn_top/picture.tcl \
	  > $(TOP)/logs/picture.log 2>&1

# every mode's timing of a saved stage (TOP_STAGE, default the global
# route), one session for each mode
TOP_STAGE ?= 4_grt
top_modes: $(TOP)/$(TOP_STAGE).odb
	for sdc in $(TOP_MODE_SDC); do \
	  mode=$$(basename $$sdc .sdc); \
	  $(TOP_ENV) STAGE=$(TOP_STAGE) MODE=$$mode MODE_SDC=$$sdc \
	    $(PNR) flow/firn_top/modes.tcl > $(TOP)/logs/modes_$(TOP_STAGE)_$$mode.log 2>&1; \
	done

# floorplan and scan targets on the placed top
top_check: $(TOP)/2_place.def
	python3 scripts/check_top_floorplan.py --def $(TOP)/2_place.def --lef $(TOP_PART_LEF) \
	  --chains $(TOP)/reports/scan_chains.txt --setup flow/firn_top/setup.tcl

$(TOP)/2_place.def: $(TOP)/2_place.odb

# CI checks of the routed top, with the constraint gaps of each mode
top_flowcheck: $(TOP)/5_1_closure.odb
	for sdc in $(TOP_MODE_SDC); do \
	  mode=$$(basename $$sdc .sdc); \
	  $(TOP_ENV) LEVEL_SETUP=flow/firn_top/setup.tcl STAGE=5_1_closure MODE=$$mode MODE_SDC=$$sdc \
	    $(PNR) flow/lib/gaps.tcl > $(TOP)/logs/gaps_$$mode.log 2>&1; \
	done
	python3 scripts/check_flow.py --level firn_top_1500mhz --figures $(TOP)/reports/5_1_closure.figures \
	  $(patsubst constraints/firn_top/%.sdc,--gaps $(TOP)/reports/5_1_closure.%.gaps,$(TOP_MODE_SDC)) --pending tb/pending
