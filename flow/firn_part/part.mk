# firn_part: synthesis, layout stages and views
# Each stage saves its database, and restarts from the one before it.

PART := $(BUILD)/firn_part
PART_SOURCES ?= $(RTL_COMMON) $(sort $(wildcard rtl/part/*.sv)) rtl/firn_part.sv
PART_MACROS := fakeram7_256x32 fakeregfile_128x64
PART_SDC := constraints/firn_part/part.sdc
PART_SDC_FILES := $(PART_SDC) constraints/firn_part/budgets.tcl
PART_MODE_SDC := constraints/firn_part/func.sdc constraints/firn_part/shift.sdc constraints/firn_part/bist.sdc
PART_LIBRARY := flow/firn_part/setup.tcl flow/lib/kit.tcl flow/lib/pins.tcl flow/lib/report.tcl flow/lib/scan.tcl \
  flow/lib/reroute.tcl flow/lib/spares.tcl
PART_ENV := LEVEL_DIR=$(PART) NETLIST=$(PART)/synth/firn_part.v PLATFORM_DIR=$(PLATFORM_DIR)

LEVELS += part
CLEAN_DIRS += $(PART)

.PHONY: part part_synth part_floorplan part_place part_cts part_grt part_route part_closure part_final part_views \
  part_check part_flowcheck

part: part_final part_views
part_synth: $(PART)/synth/firn_part.v
part_floorplan: $(PART)/1_floorplan.odb
part_place: $(PART)/2_place.odb
part_cts: $(PART)/3_cts.odb
part_grt: $(PART)/4_grt.odb
part_route: $(PART)/5_route.odb
part_closure: $(PART)/5_1_closure.odb
part_final: $(PART)/6_final.gds $(PART)/6_final.png
part_views: $(PART)/views/firn_part.lef

# $(call part_layout,STAGE SCRIPT)
define part_layout
	@mkdir -p $(PART)/logs
	$(PART_ENV) $(PNR) flow/firn_part/$(1).tcl > $(PART)/logs/$(1).log 2>&1
endef

# synthesis
$(PART)/synth.sum: FORCE
	$(call stamp,$(PART_SOURCES) $(SYNTH_SCRIPT) $(PART_SDC_FILES) /opt/signoff/sdc.tcl,$(SYNTH_VT) $(SYNTH_EFFORT) $(PART_MACROS))

$(PART)/synth/firn_part.v: $(PART)/synth.sum
	@mkdir -p $(@D)
	printf '%s\n' $(PART_SOURCES) > $(@D)/sources.f
	SYNTH_LEVEL=firn_part SYNTH_OUT=$(@D) SYNTH_FILES=$(@D)/sources.f SYNTH_SDC=$(PART_SDC) \
	  SYNTH_MACROS="$(PART_MACROS)" SYNTH_VT="$(SYNTH_VT)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH) > $(@D)/synth.log 2>&1

# floorplan, scan flops and power grid
$(PART)/1_floorplan.sum: $(PART)/synth/firn_part.v FORCE
	$(call stamp,$< flow/firn_part/floorplan.tcl flow/firn_part/pdn.tcl flow/firn_part/pins.txt $(PART_LIBRARY) $(PART_SDC_FILES),)

$(PART)/1_floorplan.odb: $(PART)/1_floorplan.sum
	$(call part_layout,floorplan)

# placement and scan chains
$(PART)/2_place.sum: $(PART)/1_floorplan.odb FORCE
	$(call stamp,$< flow/firn_part/place.tcl $(PART_LIBRARY) $(PART_SDC_FILES),)

$(PART)/2_place.odb: $(PART)/2_place.sum
	$(call part_layout,place)

# clock trees and timing repair
$(PART)/3_cts.sum: $(PART)/2_place.odb FORCE
	$(call stamp,$< flow/firn_part/cts.tcl $(PART_LIBRARY) $(PART_SDC_FILES),)

$(PART)/3_cts.odb: $(PART)/3_cts.sum
	$(call part_layout,cts)

# global route
$(PART)/4_grt.sum: $(PART)/3_cts.odb FORCE
	$(call stamp,$< flow/firn_part/grt.tcl $(PART_LIBRARY) $(PART_SDC_FILES),)

$(PART)/4_grt.odb: $(PART)/4_grt.sum
	$(call part_layout,grt)

# detailed route
$(PART)/5_route.sum: $(PART)/4_grt.odb FORCE
	$(call stamp,$< flow/firn_part/route.tcl $(PART_LIBRARY) $(PART_SDC_FILES),)

$(PART)/5_route.odb: $(PART)/5_route.sum
	$(call part_layout,route)

# timing repair on extracted wires, and the changed nets routed again
$(PART)/5_1_closure.sum: $(PART)/5_route.odb FORCE
	$(call stamp,$< flow/firn_part/closure.tcl $(PART_LIBRARY) $(PART_SDC_FILES),)

$(PART)/5_1_closure.odb: $(PART)/5_1_closure.sum
	$(call part_layout,closure)

# fill, netlist, DEF
$(PART)/6_final.sum: $(PART)/5_1_closure.odb FORCE
	$(call stamp,$< flow/firn_part/final.tcl $(PART_LIBRARY) $(PART_SDC_FILES),)

$(PART)/6_final.def: $(PART)/6_final.sum
	$(call part_layout,final)

$(PART)/6_final.gds: $(PART)/6_final.def flow/lib/merge_gds.py
	$(GDS_MERGE) -r flow/lib/merge_gds.py -rd def_file=$< -rd out=$@ \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(PART_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	  -rd gds="$(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyt > $(PART)/logs/gds.log 2>&1

$(PART)/6_final.png: $(PART)/6_final.def flow/lib/picture.tcl
	LEVEL_DIR=$(PART) PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ VTS="$(SYNTH_VT)" MACROS="$(PART_MACROS)" \
	  $(VIEWER) flow/lib/picture.tcl > $(PART)/logs/picture.log 2>&1

# abstract and a timing view for each corner
$(PART)/views.sum: $(PART)/6_final.def FORCE
	$(call stamp,$(PART)/6_final.odb flow/firn_part/views.tcl $(PART_LIBRARY) $(PART_SDC_FILES),)

$(PART)/views/firn_part.lef: $(PART)/views.sum
	@mkdir -p $(@D) $(PART)/logs
	$(PART_ENV) VIEW_CORNER=none $(PNR) flow/firn_part/views.tcl > $(PART)/logs/views.log 2>&1
	for corner in SS TT FF; do \
	  $(PART_ENV) VIEW_CORNER=$$corner $(PNR) flow/firn_part/views.tcl > $(PART)/logs/views_$$corner.log 2>&1; \
	done

# floorplan and scan targets on the placed partition
part_check: $(PART)/2_place.odb
	python3 scripts/check_floorplan.py --level firn_part --def $(PART)/2_place.def

# CI checks of the routed partition, with the constraint gaps of each mode
part_flowcheck: $(PART)/5_1_closure.odb
	for sdc in $(PART_MODE_SDC); do \
	  mode=$$(basename $$sdc .sdc); \
	  $(PART_ENV) LEVEL_SETUP=flow/firn_part/setup.tcl STAGE=5_1_closure MODE=$$mode MODE_SDC=$$sdc \
	    $(PNR) flow/lib/gaps.tcl > $(PART)/logs/gaps_$$mode.log 2>&1; \
	done
	python3 scripts/check_flow.py --level firn_part_1500mhz --figures $(PART)/reports/5_1_closure.figures \
	  $(patsubst constraints/firn_part/%.sdc,--gaps $(PART)/reports/5_1_closure.%.gaps,$(PART_MODE_SDC)) --pending tb/pending
