# Engineering changes on a routed level
# Release 2.1 is a metal-only change of the routed 2.0 top: the patches in
# eco/ are applied to a copy of the RTL, the models and the benches, and the
# top's ECO stage maps the new logic onto the top's spare cells. The
# partition stays release 2.0's. flow/eco/eco.tcl holds the procs that the
# edits use on a routed database (the plan's Spare cells section).

ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES := rtl tb tests model
TOP_ECO := $(BUILD)/firn_top_eco

ECO_TOP_SOURCES = $(patsubst %,$(ECO_SRC)/%,$(TOP_SOURCES))

CLEAN_DIRS += $(BUILD)/eco $(TOP_ECO)

.PHONY: eco eco_src top_eco top_eco_synth eco_flowcheck eco_equiv_top spare_pictures

eco: top_eco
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

# firn_top: the patched RTL synthesized with the partition as a black box of
# its 2.0 views, then the ECO stage on the 2.0 final database. The patched
# netlist shows the cones that the edits map onto spares.
TOP_ECO_ENV := LEVEL_DIR=$(TOP_ECO) START_DIR=$(TOP) NETLIST=$(TOP_ECO)/synth/firn_top.v PLATFORM_DIR=$(PLATFORM_DIR) \
  PART_LEF=$(TOP_PART_LEF) PART_LIB=$(TOP_PART_LIB)
TOP_ECO_PART_LIBS := $(foreach corner,SS TT FF,$(TOP_PART_VIEWS)/firn_part_$(corner).lib)
TOP_ECO_SPARES := $(TOP_ECO)/reports/spares.txt

top_eco: $(TOP_ECO)/6_final.gds $(TOP_ECO)/6_final.png $(TOP_ECO)/6_final_eco.png $(TOP_ECO)/reports/cones.txt
top_eco_synth: $(TOP_ECO)/synth/firn_top.v

$(TOP_ECO)/synth.sum: $(ECO_SRC)/applied $(TOP_PART_LEF) FORCE
	$(call stamp,$(ECO_TOP_SOURCES) $(SYNTH_SCRIPT) $(TOP_SDC_ALL) $(TOP_PART_SLOW) /opt/signoff/sdc.tcl,$(SYNTH_VT) $(SYNTH_EFFORT))

$(TOP_ECO)/synth/firn_top.v: $(TOP_ECO)/synth.sum
	@mkdir -p $(@D)
	printf '%s\n' $(ECO_TOP_SOURCES) > $(@D)/sources.f
	SYNTH_LEVEL=firn_top SYNTH_OUT=$(@D) SYNTH_FILES=$(@D)/sources.f SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_MACROS= SYNTH_BLACKBOX=firn_part SYNTH_BLOCK_LIBS=$(TOP_PART_SLOW) \
	  SYNTH_VT="$(SYNTH_VT)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH) > $(@D)/synth.log 2>&1

$(TOP_ECO)/6_final.sum: $(TOP)/6_final.def $(TOP_PART_LEF) $(TOP_ECO)/synth/firn_top.v FORCE
	$(call stamp,$(TOP)/6_final.odb $(TOP_PART_LEF) $(TOP_ECO_PART_LIBS) $(TOP_ECO)/synth/firn_top.v \
	  flow/firn_top/eco.tcl flow/eco/eco.tcl $(sort $(wildcard eco/firn_top/*.tcl)) $(TOP_LIBRARY) $(TOP_SDC_ALL),)

# The spare flops keep their places in the chains, so the ECO level keeps
# the 2.0 chain report, which the scan check holds the ECO netlist to.
$(TOP_ECO)/6_final.def: $(TOP_ECO)/6_final.sum
	@mkdir -p $(TOP_ECO)/logs $(TOP_ECO)/reports
	$(TOP_ECO_ENV) $(PNR) flow/firn_top/eco.tcl > $(TOP_ECO)/logs/eco.log 2>&1
	@for file in $(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.v $(TOP_ECO)/6_final.spef $(TOP_ECO_SPARES); do \
	  test -s $$file || { echo "top_eco: the stage wrote no $$file, see $(TOP_ECO)/logs/eco.log"; exit 1; }; \
	done
	cp $(TOP)/reports/scan_chains.txt $(TOP_ECO)/reports/scan_chains.txt

$(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.v $(TOP_ECO)/6_final.spef $(TOP_ECO_SPARES): $(TOP_ECO)/6_final.def

# registers whose logic the change touches, from both synthesized netlists
$(TOP_ECO)/reports/cones.txt: $(TOP)/synth/firn_top.v $(TOP_ECO)/synth/firn_top.v flow/eco/cones.py
	@mkdir -p $(@D)
	python3 flow/eco/cones.py --start $(TOP)/synth/firn_top.v --patched $(TOP_ECO)/synth/firn_top.v > $@

# the 2.0 partition's layout merged under its abstract
$(TOP_ECO)/6_final.gds: $(TOP_ECO)/6_final.def $(TOP_PART_GDS) flow/lib/merge_gds.py
	$(GDS_MERGE) -r flow/lib/merge_gds.py -rd def_file=$< -rd out=$@ \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_PART_LEF)" \
	  -rd gds="$(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_PART_GDS)" \
	  -rd blocks=firn_part \
	  -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyt > $(TOP_ECO)/logs/gds.log 2>&1

$(TOP_ECO)/6_final.png: $(TOP_ECO)/6_final.def flow/firn_top/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$(abspath $@) VTS="$(SYNTH_VT)" PART_LEF=$(TOP_PART_LEF) \
	  $(VIEWER) flow/firn_top/picture.tcl > $(TOP_ECO)/logs/picture.log 2>&1

# the layout with the spares that the change uses framed in red
$(TOP_ECO)/6_final_eco.png: $(TOP_ECO)/6_final.gds $(TOP_ECO)/6_final.def $(TOP_ECO_SPARES) flow/eco/picture.py flow/eco/new_cells.py
	klayout -zz -r flow/eco/picture.py -rd gds=$(TOP_ECO)/6_final.gds -rd def_file=$(TOP_ECO)/6_final.def \
	  -rd used=$(TOP_ECO_SPARES) -rd out=$@ -rd width=700 > $(TOP_ECO)/logs/picture_eco.log 2>&1

# CI: the ECO top routed with no open net and no router violation, and the
# constraint gaps of each mode
eco_flowcheck: top_eco
	for sdc in $(TOP_MODE_SDC); do \
	  mode=$$(basename $$sdc .sdc); \
	  $(TOP_ECO_ENV) LEVEL_SETUP=flow/firn_top/setup.tcl STAGE=6_final MODE=$$mode MODE_SDC=$$sdc \
	    $(PNR) flow/lib/gaps.tcl > $(TOP_ECO)/logs/gaps_$$mode.log 2>&1; \
	done
	python3 scripts/check_flow.py --level firn_top_eco --figures $(TOP_ECO)/reports/6_final.figures \
	  $(patsubst constraints/firn_top/%.sdc,--gaps $(TOP_ECO)/reports/6_final.%.gaps,$(TOP_MODE_SDC)) --pending signoff/pending

# Our proof of the ECO netlist against the patched RTL, with the patched
# synthesis' stages as hints. A used spare flop keeps its spare name, which
# nothing links to its RTL register, and the proof then finds no relation
# between the registers. The proof therefore reads a copy in which those
# flops take their registers' names from the patched synthesis.
ECO_EQUIV_NET := $(BUILD)/equiv_eco/net

eco_equiv_top: top_eco eco_src
	@mkdir -p $(ECO_EQUIV_NET)
	python3 flow/eco/spare_names.py --netlist $(TOP_ECO)/6_final.v --synth $(TOP_ECO)/synth/firn_top.v \
	  --spares $(TOP_ECO_SPARES) > $(ECO_EQUIV_NET)/6_final.v
	$(MAKE) --no-print-directory top_equiv EQUIV_DIR=$(BUILD)/equiv_eco EQUIV_TOP=$(ECO_EQUIV_NET) \
	  EQUIV_TOP_SOURCES="$(ECO_TOP_SOURCES)" EQUIV_TOP_STAGES=$(TOP_ECO)/synth/stages

# the layout of each level with its spare cells framed in red
spare_pictures: $(PART)/6_final_spares.png $(TOP)/6_final_spares.png

%/6_final_spares.png: %/6_final.gds %/6_final.def flow/eco/picture.py flow/eco/new_cells.py
	klayout -zz -r flow/eco/picture.py -rd gds=$*/6_final.gds -rd def_file=$*/6_final.def -rd prefix=spare_ \
	  -rd out=$@ -rd width=700 > $*/logs/picture_spares.log 2>&1
