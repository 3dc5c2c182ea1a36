# Monsoon-NoC build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD_DIR := build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

PORT_DIR := $(BUILD_DIR)/monsoon_port
NOC_DIR := $(BUILD_DIR)/monsoon_noc

# Prove the last netlist of the partition's flow
PORT_EQUIV_NETLIST := $(PORT_DIR)/place/monsoon_port.v

include tools/tools.mk

PORT_MACROS := fakeregfile_128x64
NOC_MACROS := fakeram_256x64 fakeram7_256x32
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: all floorplan place floorplan-port place-port floorplan-noc place-noc pictures \
    check-floorplan check-floorplan-port check-floorplan-noc check-floorplan-bad \
    bench early early-port early-noc test signoff model own-checks clean FORCE

all: place pictures

# Stamp a stage's inputs by content
# The stamp is rewritten only when a hash changes, so a stage reruns when the content of an
# input changes and not when a file is merely touched or rebuilt the same.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "inputs changed: $@"; fi
endef

# Run one layout stage
# $(1) script, $(2) level directory, $(3) stage, then variables for the script
define run_stage
	@mkdir -p $(2)/$(3)
	@echo "stage $(3) of $(notdir $(2)): $(1)"
	@if [ -z "$(PNR_CMD)" ]; then echo "no layout tool: tools/tools.mk sets no PNR_CMD"; exit 1; fi
	@env FLOW_DIR=$(CURDIR)/flow OUT_DIR=$(2)/$(3) $(4) $(PNR_CMD) flow/$(1) > $(2)/$(3)/stage.log 2>&1 \
	    || { tail -40 $(2)/$(3)/stage.log; echo "stage $(3) of $(notdir $(2)) failed, see $(2)/$(3)/stage.log"; exit 1; }
	@grep -E '^(floorplan|utilization|threshold|scan|worst|tns|constraints|macros|every|supplies|top|place|FLOW CHECK)' \
	    $(2)/$(3)/stage.log || true
endef

COMMON_SCRIPTS := flow/settings.tcl flow/common/libraries.tcl flow/common/checks.tcl
PORT_VARIABLES := MACROS="$(PORT_MACROS)" SDC=constraints/monsoon_port.func.sdc

# Partition floorplan
PORT_FLOORPLAN_INPUTS := $(PORT_SYNTH_NETLIST) constraints/monsoon_port.func.sdc $(COMMON_SCRIPTS) \
    flow/common/reports.tcl flow/common/scan_swap.tcl flow/port/floorplan.tcl flow/port/pdn.tcl

$(PORT_DIR)/floorplan/inputs.sha256: $(PORT_FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(PORT_FLOORPLAN_INPUTS))

$(PORT_DIR)/floorplan/monsoon_port.odb $(PORT_DIR)/floorplan/monsoon_port.def &: $(PORT_DIR)/floorplan/inputs.sha256
	$(call run_stage,port/floorplan.tcl,$(PORT_DIR),floorplan,$(PORT_VARIABLES) NETLIST=$(PORT_SYNTH_NETLIST))

# Partition placement
PORT_PLACE_INPUTS := $(PORT_DIR)/floorplan/monsoon_port.def constraints/monsoon_port.func.sdc \
    $(COMMON_SCRIPTS) flow/common/reports.tcl flow/common/scan_stitch.tcl flow/port/place.tcl

$(PORT_DIR)/place/inputs.sha256: $(PORT_PLACE_INPUTS) FORCE
	$(call stamp,$(PORT_PLACE_INPUTS))

PORT_PLACED := $(addprefix $(PORT_DIR)/place/monsoon_port,.odb .def .v .lef _slow.lib)
$(PORT_PLACED) &: $(PORT_DIR)/place/inputs.sha256
	$(call run_stage,port/place.tcl,$(PORT_DIR),place,$(PORT_VARIABLES) IN_DIR=$(PORT_DIR)/floorplan)

# Top floorplan, on the partition's abstract
NOC_BLOCK_VIEWS := $(PORT_DIR)/place/monsoon_port.lef $(PORT_DIR)/place/monsoon_port_slow.lib
NOC_FLOORPLAN_INPUTS := $(NOC_SYNTH_NETLIST) $(NOC_BLOCK_VIEWS) constraints/monsoon_noc.func.sdc \
    $(COMMON_SCRIPTS) flow/common/scan_swap.tcl flow/top/floorplan.tcl flow/top/pdn.tcl

$(NOC_DIR)/floorplan/inputs.sha256: $(NOC_FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(NOC_FLOORPLAN_INPUTS))

NOC_BLOCK_VARIABLES = MACROS="$(NOC_MACROS)" BLOCK_LEFS=$(word 1,$(NOC_BLOCK_VIEWS)) \
    BLOCK_LIBS=$(word 2,$(NOC_BLOCK_VIEWS)) SDC=constraints/monsoon_noc.func.sdc

$(NOC_DIR)/floorplan/monsoon_noc.odb $(NOC_DIR)/floorplan/monsoon_noc.def &: $(NOC_DIR)/floorplan/inputs.sha256
	$(call run_stage,top/floorplan.tcl,$(NOC_DIR),floorplan,$(NOC_BLOCK_VARIABLES) NETLIST=$(NOC_SYNTH_NETLIST))

# Top placement
NOC_PLACE_INPUTS := $(NOC_DIR)/floorplan/monsoon_noc.def $(NOC_BLOCK_VIEWS) constraints/monsoon_noc.func.sdc \
    $(COMMON_SCRIPTS) flow/common/reports.tcl flow/common/scan_stitch.tcl flow/top/place.tcl

$(NOC_DIR)/place/inputs.sha256: $(NOC_PLACE_INPUTS) FORCE
	$(call stamp,$(NOC_PLACE_INPUTS))

$(NOC_DIR)/place/monsoon_noc.odb $(NOC_DIR)/place/monsoon_noc.def $(NOC_DIR)/place/monsoon_noc.v &: \
    $(NOC_DIR)/place/inputs.sha256
	$(call run_stage,top/place.tcl,$(NOC_DIR),place,$(NOC_BLOCK_VARIABLES) IN_DIR=$(NOC_DIR)/floorplan)

floorplan-port: $(PORT_DIR)/floorplan/monsoon_port.def
place-port: $(PORT_DIR)/place/monsoon_port.def
floorplan-noc: $(NOC_DIR)/floorplan/monsoon_noc.def
place-noc: $(NOC_DIR)/place/monsoon_noc.def
floorplan: floorplan-port floorplan-noc
place: place-port place-noc

# Layout pictures
PORT_LEFS := $(addprefix $(PLATFORM_LEF)/,$(addsuffix .lef,$(PORT_MACROS)))
NOC_LEFS := $(addprefix $(PLATFORM_LEF)/,$(addsuffix .lef,$(NOC_MACROS))) $(PORT_DIR)/place/monsoon_port.lef

%.png: %.def flow/picture.tcl
	@echo "picture $@"
	@env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	    PICTURE_LEFS="$(if $(findstring monsoon_noc,$@),$(NOC_LEFS),$(PORT_LEFS))" \
	    openroad -exit -no_init flow/picture.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(PORT_DIR)/place/monsoon_port.png: PICTURE_RESOLUTION := 0.2
$(NOC_DIR)/place/monsoon_noc.png: PICTURE_RESOLUTION := 0.5
pictures: $(PORT_DIR)/place/monsoon_port.png $(NOC_DIR)/place/monsoon_noc.png

# Floorplan and scan check
define check_floorplan
	@echo "check_floorplan: $(1) on $(2)"
	@env FLOW_DIR=$(CURDIR)/flow CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS="$(3)" \
	    openroad -exit -no_init tests/check_floorplan.tcl 2>&1 | grep -v -E '^(\[INFO ODB|OpenROAD|Features|This program|Components)'
endef

check-floorplan-port: $(PORT_DIR)/place/monsoon_port.def
	$(call check_floorplan,port,$<,$(PORT_LEFS))

check-floorplan-noc: $(NOC_DIR)/place/monsoon_noc.def
	$(call check_floorplan,top,$<,$(NOC_LEFS))

check-floorplan: check-floorplan-port check-floorplan-noc

# Show that the check fails on a partition whose ingress buffer faces away from the logic
check-floorplan-bad: $(PORT_DIR)/place/monsoon_port.def
	@mkdir -p $(PORT_DIR)/check
	@sed -E '/^ *- [^ ]*ingress[^ ]* fakeregfile_128x64 /s/ FN ;$$/ N ;/' \
	    $< > $(PORT_DIR)/check/rotated_buffer.def
	@if cmp -s $< $(PORT_DIR)/check/rotated_buffer.def; then echo "check-floorplan-bad: no buffer to rotate"; exit 1; fi
	@if env FLOW_DIR=$(CURDIR)/flow CHECK_LEVEL=port CHECK_DEF=$(PORT_DIR)/check/rotated_buffer.def \
	    CHECK_LEFS="$(PORT_LEFS)" openroad -exit -no_init tests/check_floorplan.tcl > $(PORT_DIR)/check/rotated_buffer.log 2>&1; \
	    then echo "check-floorplan-bad: the check passed a rotated buffer"; exit 1; \
	    else grep FAIL $(PORT_DIR)/check/rotated_buffer.log || true; fi
	@grep -q 'FAIL  buffers face each other' $(PORT_DIR)/check/rotated_buffer.log \
	    || { echo "check-floorplan-bad: the check did not find the rotated buffer"; exit 1; }
	@echo "check-floorplan-bad: the check failed the rotated buffer, as it must"

# Sign-off runs
bench:
	signoff run signoff/monsoon_noc.toml --only lock,design,bench

early-port: $(PORT_DIR)/place/monsoon_port.def
	signoff run signoff/monsoon_port.toml --early $<

early-noc: $(NOC_SYNTH_NETLIST)
	signoff run signoff/monsoon_noc.toml --early $<

early: early-port early-noc

# CI sequence
test: bench place-port equiv-port early check-floorplan-port check-floorplan-bad

# Full sign-off
# Every part runs, and the target fails while any part fails or is missing.
signoff:
	@failed=""; \
	for part in bench place pictures early check-floorplan own-checks; do \
	    echo "signoff: $$part"; \
	    $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	for level in monsoon_port monsoon_noc; do \
	    if [ ! -f $(BUILD_DIR)/$$level/final/$$level.gds ]; then \
	        echo "signoff: $$level has no routed GDS yet, so signoff/$$level.toml cannot run whole"; \
	        failed="$$failed $$level-gds"; \
	    else \
	        signoff run signoff/$$level.toml || failed="$$failed $$level"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED:$$failed"; exit 1; fi; \
	echo "signoff: every part passed"

# Project scripts outside sign-off
own-checks:
	bash tests/run_phase.sh
	bash tests/run_reset_x.sh

model:
	bash model/run_models.sh

clean:
	rm -rf $(PORT_DIR)/floorplan $(PORT_DIR)/place $(PORT_DIR)/check $(NOC_DIR)/floorplan $(NOC_DIR)/place

FORCE:
