# Hand-off views of both levels and the partition's budgets, gathered in
# $(BUILD)/handoff by make handoff

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift bist
PART_BUDGETS := constraints/firn_part/budgets.tcl
PART_BUDGETS_TOML := signoff/firn_part.budgets.toml
HANDOFF_PART := $(PART)
HANDOFF_TOP := $(TOP)
HANDOFF_PART_ENV := $(PART_ENV)
HANDOFF_TOP_ENV := $(TOP_ENV)
CLEAN_DIRS += $(HANDOFF) $(BUILD)/budgets

HANDOFF_VIEWS := firn_top.gds firn_top.lef $(HANDOFF_CORNERS:%=firn_top_%.lib) firn_top.v firn_top.spef \
  $(HANDOFF_MODES:%=firn_top.%.sdc) firn_top.pins \
  firn_part.lef $(HANDOFF_CORNERS:%=firn_part_%.lib) firn_part.v firn_part.spef \
  $(HANDOFF_MODES:%=firn_part.%.sdc) firn_part.pins firn_part.budgets.toml firn_part.budgets.txt

.PHONY: handoff top_views budgets budgets_check

# The sign-off's port entries are generated from the partition's budget
# table, which its constraints read too. The committed file must equal a
# fresh generation.
budgets:
	tclsh scripts/budgets.tcl toml > $(PART_BUDGETS_TOML)

budgets_check:
	@mkdir -p $(BUILD)/budgets
	tclsh scripts/budgets.tcl toml > $(BUILD)/budgets/firn_part.budgets.toml
	@diff -u $(PART_BUDGETS_TOML) $(BUILD)/budgets/firn_part.budgets.toml || \
	  { echo "$(PART_BUDGETS_TOML) differs from $(PART_BUDGETS): run make budgets"; exit 1; }

# top abstract and a timing view for each corner, from the routed database
top_views: $(HANDOFF_TOP)/views/firn_top.lef

$(HANDOFF_TOP)/views.sum: $(HANDOFF_TOP)/6_final.def FORCE
	$(call stamp,$(HANDOFF_TOP)/6_final.odb flow/firn_top/views.tcl $(TOP_LIBRARY) $(TOP_SDC_ALL) $(TOP_PART_LEF) \
	  $(HANDOFF_CORNERS:%=$(TOP_PART_VIEWS)/firn_part_%.lib),)

$(HANDOFF_TOP)/views/firn_top.lef: $(HANDOFF_TOP)/views.sum
	@mkdir -p $(@D) $(HANDOFF_TOP)/logs
	$(HANDOFF_TOP_ENV) VIEW_CORNER=none $(PNR) flow/firn_top/views.tcl > $(HANDOFF_TOP)/logs/views.log 2>&1
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_TOP_ENV) VIEW_CORNER=$$corner $(PNR) flow/firn_top/views.tcl > $(HANDOFF_TOP)/logs/views_$$corner.log 2>&1; \
	done

# each mode's constraints as read on the final database, a session each
$(HANDOFF_PART)/views/firn_part.%.sdc: $(HANDOFF_PART)/6_final.def constraints/firn_part/%.sdc $(PART_SDC_FILES) flow/handoff/mode_sdc.tcl
	@mkdir -p $(@D) $(dir $(@D))logs
	$(HANDOFF_PART_ENV) LEVEL_SETUP=flow/firn_part/setup.tcl MODE_SDC=constraints/firn_part/$*.sdc VIEW_SDC=$@ \
	  $(PNR) flow/handoff/mode_sdc.tcl > $(HANDOFF_PART)/logs/sdc_$*.log 2>&1

$(HANDOFF_TOP)/views/firn_top.%.sdc: $(HANDOFF_TOP)/6_final.def $(TOP_SDC_ALL) $(TOP_PART_LEF) flow/handoff/mode_sdc.tcl
	@mkdir -p $(@D) $(dir $(@D))logs
	$(HANDOFF_TOP_ENV) LEVEL_SETUP=flow/firn_top/setup.tcl MODE_SDC=constraints/firn_top/$*.sdc VIEW_SDC=$@ \
	  $(PNR) flow/handoff/mode_sdc.tcl > $(HANDOFF_TOP)/logs/sdc_$*.log 2>&1

# pin order
$(HANDOFF_PART)/views/firn_part.pins: $(HANDOFF_PART)/6_final.def flow/handoff/pin_order.tcl
	@mkdir -p $(@D) $(dir $(@D))logs
	$(HANDOFF_PART_ENV) LEVEL_SETUP=flow/firn_part/setup.tcl $(PNR) flow/handoff/pin_order.tcl > $(HANDOFF_PART)/logs/pin_order.log 2>&1

$(HANDOFF_TOP)/views/firn_top.pins: $(HANDOFF_TOP)/6_final.def flow/handoff/pin_order.tcl
	@mkdir -p $(@D) $(dir $(@D))logs
	$(HANDOFF_TOP_ENV) LEVEL_SETUP=flow/firn_top/setup.tcl $(PNR) flow/handoff/pin_order.tcl > $(HANDOFF_TOP)/logs/pin_order.log 2>&1

# The folder is written afresh, so that a view that was not built is seen
# missing rather than left over from an earlier run.
handoff: $(HANDOFF_TOP)/6_final.gds $(HANDOFF_TOP)/views/firn_top.lef $(HANDOFF_MODES:%=$(HANDOFF_TOP)/views/firn_top.%.sdc) \
  $(HANDOFF_TOP)/views/firn_top.pins $(HANDOFF_PART)/views/firn_part.lef $(HANDOFF_MODES:%=$(HANDOFF_PART)/views/firn_part.%.sdc) \
  $(HANDOFF_PART)/views/firn_part.pins budgets_check
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF)/firn_top.gds
	for level in $(HANDOFF_TOP):firn_top $(HANDOFF_PART):firn_part; do \
	  cp $${level%%:*}/6_final.v $(HANDOFF)/$${level##*:}.v; \
	  cp $${level%%:*}/6_final.spef $(HANDOFF)/$${level##*:}.spef; \
	  cp $${level%%:*}/views/* $(HANDOFF)/; \
	done
	cp $(PART_BUDGETS_TOML) $(HANDOFF)/
	tclsh scripts/budgets.tcl table > $(HANDOFF)/firn_part.budgets.txt
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF)/$$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	@ls -l $(HANDOFF)

