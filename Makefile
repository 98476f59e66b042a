# Firn-CAE build: synthesis, layout and hand-off views of every level
# BUILD=DIR puts the results in a folder of your own.

BUILD ?= build
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all clean FORCE

all:

include tools/tools.mk

RTL_COMMON := rtl/firn_pkg.sv $(sort $(wildcard rtl/lib/*.sv))

# A stamp holds the checksums of a stage's inputs and its settings, and is
# rewritten only when they change. Stages depend on stamps, so a stage is
# redone when the content of its inputs changes, never for a date alone.
# $(call stamp,FILES,SETTINGS)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LEVELS :=
CLEAN_DIRS :=
include $(sort $(filter-out flow/eco/% flow/handoff/%,$(wildcard flow/*/*.mk)))
include flow/eco/eco.mk
include flow/handoff/handoff.mk
include signoff/signoff.mk
include tools/checks.mk
include scripts/checks.mk

all: $(LEVELS)

clean:
	rm -rf $(CLEAN_DIRS)
