# Release 1.1: an engineering change on the routed 1.0 databases
# The 1.0 sources stay as they are. The patches in eco/ are applied to a copy
# of the RTL, the models and the benches, which the new synthesis, the
# proofs and the ECO configurations of sign-off read. Each level's ECO stage
# edits its 1.0 final database and writes the ECO level's final files under
# the same names, in a folder of its own. The ECO adds no flop, so each ECO
# level keeps its 1.0 scan chain report, which the scan check then holds the
# ECO netlist to.

ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES := rtl tb tests model
PART_ECO := $(BUILD)/firn_part_eco
TOP_ECO := $(BUILD)/firn_top_eco

ECO_PART_SOURCES = $(patsubst %,$(ECO_SRC)/%,$(PART_SOURCES))
ECO_TOP_SOURCES = $(patsubst %,$(ECO_SRC)/%,$(TOP_SOURCES))

CLEAN_DIRS += $(BUILD)/eco $(PART_ECO) $(TOP_ECO)

.PHONY: eco eco_src part_eco part_eco_synth part_eco_views top_eco top_eco_synth eco_equiv eco_equiv_top eco_flowcheck

eco: part_eco top_eco
eco_src: $(ECO_SRC)/applied

# patched copy of the sources
$(BUILD)/eco/src.sum: FORCE
	$(call stamp,$(ECO_PATCHES) $(shell find $(ECO_TREES) -type f | sort),)

$(ECO_SRC)/applied: $(BUILD)/eco/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward < $$patch; \
	done
	touch $@

# firn_part: the patched RTL synthesized for the proofs, then the ECO stage
# on the 1.0 final database, GDS, picture and views
PART_ECO_ENV := LEVEL_DIR=$(PART_ECO) START_DIR=$(PART) PLATFORM_DIR=$(PLATFORM_DIR)

part_eco: $(PART_ECO)/6_final.gds $(PART_ECO)/6_final.png $(PART_ECO)/6_final_eco.png part_eco_views
part_eco_synth: $(PART_ECO)/synth/firn_part.v
part_eco_views: $(PART_ECO)/views/firn_part.lef

$(PART_ECO)/synth.sum: $(ECO_SRC)/applied FORCE
	$(call stamp,$(ECO_PART_SOURCES) $(SYNTH_SCRIPT) $(PART_SDC_FILES) /opt/signoff/sdc.tcl,$(SYNTH_VT) $(SYNTH_EFFORT) $(PART_MACROS))

$(PART_ECO)/synth/firn_part.v: $(PART_ECO)/synth.sum
	@mkdir -p $(@D)
	printf '%s\n' $(ECO_PART_SOURCES) > $(@D)/sources.f
	SYNTH_LEVEL=firn_part SYNTH_OUT=$(@D) SYNTH_FILES=$(@D)/sources.f SYNTH_SDC=$(PART_SDC) \
	  SYNTH_MACROS="$(PART_MACROS)" SYNTH_VT="$(SYNTH_VT)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH) > $(@D)/synth.log 2>&1

$(PART_ECO)/6_final.sum: $(PART)/6_final.def FORCE
	$(call stamp,$(PART)/6_final.odb flow/firn_part/eco.tcl flow/eco/eco.tcl $(wildcard eco/firn_part/*.tcl) $(PART_LIBRARY) $(PART_SDC_FILES),)

$(PART_ECO)/6_final.def: $(PART_ECO)/6_final.sum
	@mkdir -p $(PART_ECO)/logs
	$(PART_ECO_ENV) $(PNR) flow/firn_part/eco.tcl > $(PART_ECO)/logs/eco.log 2>&1
	cp $(PART)/reports/scan_chains.txt $(PART_ECO)/reports/scan_chains.txt

$(PART_ECO)/6_final.gds: $(PART_ECO)/6_final.def flow/lib/merge_gds.py
	$(GDS_MERGE) -r flow/lib/merge_gds.py -rd def_file=$< -rd out=$@ \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(PART_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	  -rd gds="$(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyt > $(PART_ECO)/logs/gds.log 2>&1

$(PART_ECO)/6_final.png: $(PART_ECO)/6_final.def flow/lib/picture.tcl
	LEVEL_DIR=$(PART_ECO) PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ VTS="$(SYNTH_VT)" MACROS="$(PART_MACROS)" \
	  $(VIEWER) flow/lib/picture.tcl > $(PART_ECO)/logs/picture.log 2>&1

$(PART_ECO)/views.sum: $(PART_ECO)/6_final.def FORCE
	$(call stamp,$(PART_ECO)/6_final.odb flow/firn_part/views.tcl $(PART_LIBRARY) $(PART_SDC_FILES),)

$(PART_ECO)/views/firn_part.lef: $(PART_ECO)/views.sum
	@mkdir -p $(@D)
	LEVEL_DIR=$(PART_ECO) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=none $(PNR) flow/firn_part/views.tcl > $(PART_ECO)/logs/views.log 2>&1
	for corner in SS TT FF; do \
	  LEVEL_DIR=$(PART_ECO) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$$corner $(PNR) flow/firn_part/views.tcl \
	    > $(PART_ECO)/logs/views_$$corner.log 2>&1; \
	done

# firn_top: the patched RTL synthesized with the partition as a black box,
# then the ECO stage on the 1.0 final database with the partition's ECO
# views, and the GDS with the partition's ECO layout merged in
TOP_ECO_PART_LEF := $(PART_ECO)/views/firn_part.lef
TOP_ECO_PART_SLOW := $(PART_ECO)/views/firn_part_SS.lib
TOP_ECO_ENV := LEVEL_DIR=$(TOP_ECO) START_DIR=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) \
  PART_LEF=$(TOP_ECO_PART_LEF) PART_LIB=$(PART_ECO)/views/firn_part_CORNER.lib

top_eco: $(TOP_ECO)/6_final.gds $(TOP_ECO)/6_final.png $(TOP_ECO)/6_final_eco.png
top_eco_synth: $(TOP_ECO)/synth/firn_top.v

$(TOP_ECO)/synth.sum: $(ECO_SRC)/applied $(TOP_ECO_PART_LEF) FORCE
	$(call stamp,$(ECO_TOP_SOURCES) $(SYNTH_SCRIPT) $(TOP_SDC_ALL) $(TOP_ECO_PART_SLOW) /opt/signoff/sdc.tcl,$(SYNTH_VT) $(SYNTH_EFFORT))

$(TOP_ECO)/synth/firn_top.v: $(TOP_ECO)/synth.sum
	@mkdir -p $(@D)
	printf '%s\n' $(ECO_TOP_SOURCES) > $(@D)/sources.f
	SYNTH_LEVEL=firn_top SYNTH_OUT=$(@D) SYNTH_FILES=$(@D)/sources.f SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_MACROS= SYNTH_BLACKBOX=firn_part SYNTH_BLOCK_LIBS=$(TOP_ECO_PART_SLOW) \
	  SYNTH_VT="$(SYNTH_VT)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH) > $(@D)/synth.log 2>&1

$(TOP_ECO)/6_final.sum: $(TOP)/6_final.def $(TOP_ECO_PART_LEF) FORCE
	$(call stamp,$(TOP)/6_final.odb $(TOP_ECO_PART_LEF) $(TOP_ECO_PART_SLOW) flow/firn_top/eco.tcl flow/eco/eco.tcl \
	  $(wildcard eco/firn_top/*.tcl) $(TOP_LIBRARY) $(TOP_SDC_ALL),)

$(TOP_ECO)/6_final.def: $(TOP_ECO)/6_final.sum
	@mkdir -p $(TOP_ECO)/logs
	$(TOP_ECO_ENV) $(PNR) flow/firn_top/eco.tcl > $(TOP_ECO)/logs/eco.log 2>&1
	cp $(TOP)/reports/scan_chains.txt $(TOP_ECO)/reports/scan_chains.txt

$(TOP_ECO)/6_final.gds: $(TOP_ECO)/6_final.def $(PART_ECO)/6_final.gds flow/lib/merge_gds.py
	$(GDS_MERGE) -r flow/lib/merge_gds.py -rd def_file=$< -rd out=$@ \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_ECO_PART_LEF)" \
	  -rd gds="$(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(PART_ECO)/6_final.gds" \
	  -rd blocks=firn_part \
	  -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyt > $(TOP_ECO)/logs/gds.log 2>&1

$(TOP_ECO)/6_final.png: $(TOP_ECO)/6_final.def flow/firn_top/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$(abspath $@) VTS="$(SYNTH_VT)" PART_LEF=$(TOP_ECO_PART_LEF) \
	  $(VIEWER) flow/firn_top/picture.tcl > $(TOP_ECO)/logs/picture.log 2>&1

# CI: both ECO stages routed with no open net and no router violation, and
# their netlists proved equal to the patched RTL
eco_flowcheck: part_eco top_eco
	for sdc in $(PART_MODE_SDC); do \
	  mode=$$(basename $$sdc .sdc); \
	  $(PART_ECO_ENV) LEVEL_SETUP=flow/firn_part/setup.tcl STAGE=6_final MODE=$$mode MODE_SDC=$$sdc \
	    $(PNR) flow/lib/gaps.tcl > $(PART_ECO)/logs/gaps_$$mode.log 2>&1; \
	done
	python3 scripts/check_flow.py --level firn_part_eco --figures $(PART_ECO)/reports/6_final.figures \
	  $(patsubst constraints/firn_part/%.sdc,--gaps $(PART_ECO)/reports/6_final.%.gaps,$(PART_MODE_SDC)) --pending signoff/pending
	for sdc in $(TOP_MODE_SDC); do \
	  mode=$$(basename $$sdc .sdc); \
	  $(TOP_ECO_ENV) LEVEL_SETUP=flow/firn_top/setup.tcl STAGE=6_final MODE=$$mode MODE_SDC=$$sdc \
	    $(PNR) flow/lib/gaps.tcl > $(TOP_ECO)/logs/gaps_$$mode.log 2>&1; \
	done
	python3 scripts/check_flow.py --level firn_top_eco --figures $(TOP_ECO)/reports/6_final.figures \
	  $(patsubst constraints/firn_top/%.sdc,--gaps $(TOP_ECO)/reports/6_final.%.gaps,$(TOP_MODE_SDC)) --pending signoff/pending

eco_equiv: part_eco eco_src
	$(MAKE) --no-print-directory part_equiv EQUIV_DIR=$(BUILD)/equiv_eco EQUIV_PART=$(PART_ECO) \
	  EQUIV_PART_SOURCES="$(ECO_PART_SOURCES)" EQUIV_PART_STAGES=$(PART)/synth/stages

# The same proof of the top's ECO netlist ends undecided (see runs/r15), so
# CI proves that level with sign-off's equiv and rtl checks instead. This
# target keeps the proof at hand.
eco_equiv_top: top_eco eco_src
	$(MAKE) --no-print-directory top_equiv EQUIV_DIR=$(BUILD)/equiv_eco EQUIV_TOP=$(TOP_ECO) \
	  EQUIV_PART_VIEW=$(PART_ECO)/views/firn_part_SS.lib \
	  EQUIV_TOP_SOURCES="$(ECO_TOP_SOURCES)" EQUIV_TOP_STAGES=$(TOP)/synth/stages

# the layout of each ECO level with its new cells framed in red
%/6_final_eco.png: %/6_final.gds %/6_final.def flow/eco/picture.py flow/eco/new_cells.py
	klayout -zz -r flow/eco/picture.py -rd gds=$*/6_final.gds -rd def_file=$*/6_final.def -rd out=$@ -rd width=700 \
	  > $*/logs/picture_eco.log 2>&1
