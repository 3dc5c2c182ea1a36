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

# Partition stage whose abstract and slow view the top reads
# The release flow reads the routed partition's views. NOC_BLOCK_STAGE=place reads those that the
# partition's placement writes, so that the top can be floorplanned and placed before the
# partition is routed. The top then stops after placement, because its clock tree and routing
# must stand on the routed partition.
NOC_BLOCK_STAGE ?= views
ifeq ($(filter views place,$(NOC_BLOCK_STAGE)),)
$(error NOC_BLOCK_STAGE is views or place, not '$(NOC_BLOCK_STAGE)')
endif
NOC_BLOCK_DIR := $(PORT_DIR)/$(NOC_BLOCK_STAGE)

# Prove the last netlist of the partition's flow
PORT_EQUIV_NETLIST := $(PORT_DIR)/place/monsoon_port.v

include tools/tools.mk

# Stage hooks of the layout tool, named by the make include
PNR_HOOKS ?=

PORT_MACROS := fakeregfile_128x64
NOC_MACROS := fakeram_256x64 fakeram7_256x32
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
VIEW_CORNERS := slow typical fast

# Memory abstracts with their supply bars clear of the signal pins
MACRO_LEF_DIR := $(BUILD_DIR)/macros
$(MACRO_LEF_DIR)/%.lef: $(PLATFORM_LEF)/%.lef flow/common/macro_lef.py
	@mkdir -p $(@D)
	python3 flow/common/macro_lef.py $< $@

# Abstracts that each level reads
PORT_LEFS := $(addprefix $(MACRO_LEF_DIR)/,$(addsuffix .lef,$(PORT_MACROS)))
NOC_LEFS := $(addprefix $(MACRO_LEF_DIR)/,$(addsuffix .lef,$(NOC_MACROS))) $(NOC_BLOCK_DIR)/monsoon_port.lef

# Streams of the kit's cells
# The memories have no stream in the kit and stay as their abstracts.
PYTHON_EXE ?= python3
CELL_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
    $(foreach flavor,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
CELL_GDS := $(foreach flavor,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
LAYER_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
ABSTRACT_ONLY := fakeregfile_* fakeram*

# Write a stream from a DEF
# $(1) DEF, $(2) stream, $(3) macro LEFs, $(4) streams to take cells from
define stream
	@echo "stream $(2)"
	@env GDS_LEFS="$(CELL_LEFS) $(3)" GDS_FILES="$(4)" GDS_ALLOW_EMPTY="$(ABSTRACT_ONLY)" \
	    $(PYTHON_EXE) flow/common/gds.py $(1) $(2) $(LAYER_TECH) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
	@tail -1 $(2).log
endef

.PHONY: all floorplan place floorplan-port place-port floorplan-noc place-noc pictures \
    cts-port route-port final-port views-port cts-noc route-noc final-noc views-noc gds \
    check-floorplan check-floorplan-port check-floorplan-noc check-floorplan-bad \
    check-spares check-spares-port check-spares-noc check-spares-trial check-spares-bad \
    placed-slack-port placed-slack-noc placed-slack-bad routed-partition \
    bench function links-open-bad early early-port early-noc test test-layout flat-timing-% clock-figures-% clock-figures-bad check-targets check-block-ports check-block-ports-bad area-count area-count-bad hold-cells phase reset-x stage-trace stage-trace-bad reset-axi reset-axi-bad base check-outline check-outline-bad outline-port scan-shift scan-shift-bad proof-axi proof-axi-bad proof-rx-drop proof-rx-drop-bad timing-sim timing-sim-bad signoff model own-checks clean FORCE

all: gds pictures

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
	@grep -E '^(floorplan|utilization|threshold|scan|worst|tns|constraints|macros|every|supplies|top|place|clock|slack|route|final|views|hook|patch|spares|FLOW CHECK)' \
	    $(2)/$(3)/stage.log || true
endef

# Run a further step of a stage in its own session, on the stage's database
# $(1) script, $(2) stage directory, $(3) log name, then variables for the script
define run_step
	@echo "step $(3) of $(2): $(1)"
	@env FLOW_DIR=$(CURDIR)/flow OUT_DIR=$(2) $(4) $(PNR_CMD) flow/$(1) > $(2)/$(3).log 2>&1 \
	    || { tail -40 $(2)/$(3).log; echo "step $(3) of $(2) failed, see $(2)/$(3).log"; exit 1; }
	@grep -E '^(clock|slack|tns|utilization|route|final)' $(2)/$(3).log || true
endef

COMMON_SCRIPTS := flow/settings.tcl flow/common/libraries.tcl flow/common/checks.tcl
PORT_VARIABLES := MACROS="$(PORT_MACROS)" SDC=constraints/monsoon_port.func.sdc HOOKS_DIR=$(PNR_HOOKS) \
    MACRO_LEF_DIR=$(MACRO_LEF_DIR)

# Release 1.0 layouts, the partition's outline and pins and the start of the top's patch
# They are rebuilt from the release commit's own files and flow in a folder of their own, so
# both start from the layouts that release 1.0 signed off.
BASE_COMMIT := 63b7a6626840c0d2c58371ff83915d6e11daaf39
BASE_DIR := $(BUILD_DIR)/base
BASE_BUILD := $(abspath $(BASE_DIR))/build
BASE_PORT := $(BASE_BUILD)/monsoon_port/final/monsoon_port
BASE_NOC := $(BASE_BUILD)/monsoon_noc/final/monsoon_noc
BASE_LAYOUTS := $(addprefix $(BASE_PORT),.odb .def .spef) $(addprefix $(BASE_NOC),.odb .def .spef)

$(BASE_DIR)/source/commit: FORCE
	@if [ "$$(cat $@ 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
	    rm -rf $(BASE_DIR)/source; mkdir -p $(BASE_DIR)/source; \
	    git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/source; \
	    echo $(BASE_COMMIT) > $@; echo "base: sources of release 1.0 from $(BASE_COMMIT)"; fi

$(BASE_LAYOUTS) &: $(BASE_DIR)/source/commit FORCE
	@echo "base: release 1.0 layouts in $(BASE_BUILD)"
	@mkdir -p $(BASE_BUILD)
	@$(MAKE) --no-print-directory -C $(BASE_DIR)/source BUILD_DIR=$(BASE_BUILD) $(BASE_LAYOUTS) \
	    > $(BASE_DIR)/build.log 2>&1 || { tail -40 $(BASE_DIR)/build.log; echo "base: failed, see $(BASE_DIR)/build.log"; exit 1; }

base: $(BASE_LAYOUTS)

# The partition's outline file against the release 1.0 layout
check-outline: $(BASE_PORT).def
	python3 flow/common/def_outline.py $< $(PORT_OUTLINE_DEF) --source "$(PORT_OUTLINE_SOURCE)" --check

# A copy of the outline file with its first pin moved 10 um east, which the check must fail
check-outline-bad: $(BASE_PORT).def
	@mkdir -p $(BUILD_DIR)/checks/outline
	sed '0,/+ PLACED ( /s/+ PLACED ( \([0-9]*\)/+ PLACED ( 1\1/' $(PORT_OUTLINE_DEF) > $(BUILD_DIR)/checks/outline/moved.def
	@if python3 flow/common/def_outline.py $< $(BUILD_DIR)/checks/outline/moved.def --source "$(PORT_OUTLINE_SOURCE)" --check; \
	    then echo "check-outline-bad: the check passed an outline with a moved pin"; exit 1; fi
	@echo "check-outline-bad: the check failed the outline with a moved pin, as it must"

# Write the outline file anew from the release 1.0 layout
outline-port: $(BASE_PORT).def
	python3 flow/common/def_outline.py $< $(PORT_OUTLINE_DEF) --source "$(PORT_OUTLINE_SOURCE)"

# Dump a netlist or layout for the patch
# $(1) level, $(2) NETLIST= or LAYOUT= with its file, $(3) dump, then variables
define patch_dump
	@mkdir -p $(dir $(3))
	@env FLOW_DIR=$(CURDIR)/flow DESIGN=$(1) $(2) DUMP_OUT=$(3) $(4) $(PNR_CMD) flow/common/patch_dump.tcl \
	    > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
	@tail -1 $(3).log
endef

# Copy the changed registers' fan-in cones from the synthesized netlist
# $(1) level, $(2) patch folder, $(3) register list
define patch_cones
	python3 flow/common/patch_cones.py --netlist $(2)/netlist.tsv --layout $(2)/layout.tsv --registers $(3) \
	    --out $(2)/edits.tcl --frozen $(2)/frozen.toml
	@if ! cmp -s $(2)/frozen.toml signoff/$(1).frozen.toml; then \
	    echo "patch: the removed cells differ from signoff/$(1).frozen.toml, which sign-off reads"; fi
endef

# Partition floorplan
# The outline and pins are those of the released layout, held in the repository as
# flow/port/monsoon_port.outline.def so that a checkout without the project's history, as CI's
# may be, places the partition on them too. make check-outline rebuilds that file from the
# release 1.0 layout and fails on any difference. An empty PORT_RELEASED_DEF lets the floorplan
# size the partition itself.
PORT_OUTLINE_DEF := flow/port/monsoon_port.outline.def
PORT_OUTLINE_SOURCE := the routed partition of release 1.0, commit $(shell echo $(BASE_COMMIT) | cut -c1-7)
PORT_RELEASED_DEF ?= $(PORT_OUTLINE_DEF)
PORT_FLOORPLAN_INPUTS := $(PORT_SYNTH_NETLIST) constraints/monsoon_port.func.sdc $(COMMON_SCRIPTS) \
    $(addprefix $(MACRO_LEF_DIR)/,$(addsuffix .lef,$(PORT_MACROS))) $(PORT_RELEASED_DEF) \
    flow/common/reports.tcl flow/common/scan_swap.tcl flow/port/floorplan.tcl flow/port/pdn.tcl

$(PORT_DIR)/floorplan/inputs.sha256: $(PORT_FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(PORT_FLOORPLAN_INPUTS))

$(PORT_DIR)/floorplan/monsoon_port.odb $(PORT_DIR)/floorplan/monsoon_port.def &: $(PORT_DIR)/floorplan/inputs.sha256
	$(call run_stage,port/floorplan.tcl,$(PORT_DIR),floorplan,$(PORT_VARIABLES) NETLIST=$(PORT_SYNTH_NETLIST) \
	    RELEASED_DEF=$(PORT_RELEASED_DEF))

# Partition placement
PORT_PLACE_INPUTS := $(PORT_DIR)/floorplan/monsoon_port.def constraints/monsoon_port.func.sdc \
    $(COMMON_SCRIPTS) flow/common/reports.tcl flow/common/scan_stitch.tcl flow/port/place.tcl

$(PORT_DIR)/place/inputs.sha256: $(PORT_PLACE_INPUTS) FORCE
	$(call stamp,$(PORT_PLACE_INPUTS))

PORT_PLACED := $(addprefix $(PORT_DIR)/place/monsoon_port,.odb .def .v .lef _slow.lib)
$(PORT_PLACED) &: $(PORT_DIR)/place/inputs.sha256
	$(call run_stage,port/place.tcl,$(PORT_DIR),place,$(PORT_VARIABLES) IN_DIR=$(PORT_DIR)/floorplan)

# Partition clock tree
CLOCK_SCRIPTS := flow/common/stage.tcl flow/common/routing.tcl flow/common/corners.tcl flow/common/clocks.tcl flow/common/hooks.tcl flow/common/hold_report.tcl \
    $(wildcard $(PNR_HOOKS)/*.tcl)
PORT_CTS_INPUTS := $(PORT_DIR)/place/monsoon_port.def constraints/monsoon_port.func.sdc \
    $(COMMON_SCRIPTS) $(CLOCK_SCRIPTS) flow/common/reports.tcl flow/common/scan_stitch.tcl flow/port/cts.tcl flow/port/die_repair.tcl

$(PORT_DIR)/cts/inputs.sha256: $(PORT_CTS_INPUTS) FORCE
	$(call stamp,$(PORT_CTS_INPUTS))

# Hold in the die is repaired one corner a session, because the loop's latency is one value.
$(addprefix $(PORT_DIR)/cts/monsoon_port,.odb .def .v) &: $(PORT_DIR)/cts/inputs.sha256
	$(call run_stage,port/cts.tcl,$(PORT_DIR),cts,$(PORT_VARIABLES) IN_DIR=$(PORT_DIR)/place)
	$(call run_step,port/die_repair.tcl,$(PORT_DIR)/cts,die_slow,$(PORT_VARIABLES) CORNERS=slow)
	$(call run_step,port/die_repair.tcl,$(PORT_DIR)/cts,die_fast,$(PORT_VARIABLES) CORNERS=fast)

# Partition routing
PORT_ROUTE_INPUTS := $(PORT_DIR)/cts/monsoon_port.def constraints/monsoon_port.func.sdc \
    $(COMMON_SCRIPTS) $(CLOCK_SCRIPTS) flow/common/reports.tcl flow/common/routing.tcl flow/port/route.tcl \
    flow/port/die_repair.tcl flow/port/detail.tcl

$(PORT_DIR)/route/inputs.sha256: $(PORT_ROUTE_INPUTS) FORCE
	$(call stamp,$(PORT_ROUTE_INPUTS))

# Global routing and repair, hold in the die one corner a session, then detailed routing
$(addprefix $(PORT_DIR)/route/monsoon_port,.odb .def .v) &: $(PORT_DIR)/route/inputs.sha256
	$(call run_stage,port/route.tcl,$(PORT_DIR),route,$(PORT_VARIABLES) IN_DIR=$(PORT_DIR)/cts)
	$(call run_step,port/die_repair.tcl,$(PORT_DIR)/route,die_slow,$(PORT_VARIABLES) CORNERS=slow)
	$(call run_step,port/die_repair.tcl,$(PORT_DIR)/route,die_fast,$(PORT_VARIABLES) CORNERS=fast)
	$(call run_step,port/detail.tcl,$(PORT_DIR)/route,detail,$(PORT_VARIABLES))

# Partition timing ECO on the routed layout
PORT_ECO_INPUTS := $(PORT_DIR)/route/monsoon_port.def constraints/monsoon_port.func.sdc \
    $(COMMON_SCRIPTS) $(CLOCK_SCRIPTS) flow/common/reports.tcl flow/common/routing.tcl flow/port/eco.tcl

$(PORT_DIR)/eco/inputs.sha256: $(PORT_ECO_INPUTS) FORCE
	$(call stamp,$(PORT_ECO_INPUTS))

$(addprefix $(PORT_DIR)/eco/monsoon_port,.odb .def .v) &: $(PORT_DIR)/eco/inputs.sha256
	$(call run_stage,port/eco.tcl,$(PORT_DIR),eco,$(PORT_VARIABLES) IN_DIR=$(PORT_DIR)/route)

# Partition spare cells, placed into the routed layout with every start cell in place
SPARE_SCRIPTS := flow/common/spares.tcl flow/spare_plan.tcl
PORT_SPARES_INPUTS := $(PORT_DIR)/eco/monsoon_port.def constraints/monsoon_port.func.sdc \
    $(COMMON_SCRIPTS) $(CLOCK_SCRIPTS) flow/common/reports.tcl flow/common/routing.tcl $(SPARE_SCRIPTS)

$(PORT_DIR)/spares/inputs.sha256: $(PORT_SPARES_INPUTS) FORCE
	$(call stamp,$(PORT_SPARES_INPUTS))

$(addprefix $(PORT_DIR)/spares/monsoon_port,.odb .def .v) $(PORT_DIR)/spares/spares.csv &: $(PORT_DIR)/spares/inputs.sha256
	$(call run_stage,common/spares.tcl,$(PORT_DIR),spares,$(PORT_VARIABLES) LEVEL=port IN_DIR=$(PORT_DIR)/eco)

# Partition final: parasitics, timing, netlist and stream
PORT_FINAL_INPUTS := $(PORT_DIR)/spares/monsoon_port.def constraints/monsoon_port.func.sdc \
    $(COMMON_SCRIPTS) $(CLOCK_SCRIPTS) flow/common/reports.tcl flow/common/routing.tcl flow/port/final.tcl \
    flow/port/die_check.tcl

$(PORT_DIR)/final/inputs.sha256: $(PORT_FINAL_INPUTS) FORCE
	$(call stamp,$(PORT_FINAL_INPUTS))

PORT_FINAL := $(addprefix $(PORT_DIR)/final/monsoon_port,.odb .def .v .spef)
$(PORT_FINAL) &: $(PORT_DIR)/final/inputs.sha256
	$(call run_stage,port/final.tcl,$(PORT_DIR),final,$(PORT_VARIABLES) IN_DIR=$(PORT_DIR)/spares)
	$(call run_step,port/die_check.tcl,$(PORT_DIR)/final,die_slow,$(PORT_VARIABLES) CORNERS=slow)
	$(call run_step,port/die_check.tcl,$(PORT_DIR)/final,die_fast,$(PORT_VARIABLES) CORNERS=fast)

$(PORT_DIR)/final/monsoon_port.gds: $(PORT_DIR)/final/monsoon_port.def flow/common/gds.py
	$(call stream,$<,$@,$(PORT_LEFS),$(CELL_GDS))

# Partition hand-off views, each corner's timing view in a session of its own
PORT_VIEWS_DIR := $(PORT_DIR)/views
PORT_VIEWS := $(PORT_VIEWS_DIR)/monsoon_port.lef \
    $(foreach corner,$(VIEW_CORNERS),$(PORT_VIEWS_DIR)/monsoon_port_$(corner).lib)
PORT_VIEW_INPUTS := $(PORT_DIR)/final/monsoon_port.def $(PORT_DIR)/final/monsoon_port.spef \
    constraints/monsoon_port.func.sdc $(COMMON_SCRIPTS) flow/common/corners.tcl flow/port/views.tcl

$(PORT_VIEWS_DIR)/inputs.sha256: $(PORT_VIEW_INPUTS) FORCE
	$(call stamp,$(PORT_VIEW_INPUTS))

$(PORT_VIEWS) &: $(PORT_VIEWS_DIR)/inputs.sha256
	@for corner in $(VIEW_CORNERS); do \
	    echo "views of monsoon_port: $$corner"; \
	    env FLOW_DIR=$(CURDIR)/flow OUT_DIR=$(PORT_VIEWS_DIR) IN_DIR=$(PORT_DIR)/final CORNERS=$$corner \
	        $(PORT_VARIABLES) $(PNR_CMD) flow/port/views.tcl > $(PORT_VIEWS_DIR)/$$corner.log 2>&1 \
	        || { tail -20 $(PORT_VIEWS_DIR)/$$corner.log; exit 1; }; \
	done

# Copy the rest of the hand-off beside the views
PORT_HANDOFF := $(PORT_VIEWS) $(addprefix $(PORT_VIEWS_DIR)/monsoon_port,.gds .v .spef) \
    $(PORT_VIEWS_DIR)/monsoon_port.func.sdc $(PORT_VIEWS_DIR)/monsoon_port.shift.sdc \
    $(PORT_VIEWS_DIR)/monsoon_port.spares.csv
$(PORT_VIEWS_DIR)/monsoon_port.spares.csv: $(PORT_DIR)/spares/spares.csv
	@mkdir -p $(@D)
	cp $< $@
$(PORT_VIEWS_DIR)/monsoon_port.%: $(PORT_DIR)/final/monsoon_port.%
	cp $< $@
$(PORT_VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Top floorplan, on the partition's abstract and slow view
NOC_BLOCK_VIEWS := $(NOC_BLOCK_DIR)/monsoon_port.lef $(NOC_BLOCK_DIR)/monsoon_port_slow.lib
NOC_FLOORPLAN_INPUTS := $(NOC_SYNTH_NETLIST) $(NOC_BLOCK_VIEWS) constraints/monsoon_noc.func.sdc \
    $(addprefix $(MACRO_LEF_DIR)/,$(addsuffix .lef,$(NOC_MACROS))) \
    $(COMMON_SCRIPTS) flow/common/scan_swap.tcl flow/top/floorplan.tcl flow/top/pdn.tcl

$(NOC_DIR)/floorplan/inputs.sha256: $(NOC_FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(NOC_FLOORPLAN_INPUTS))

NOC_BLOCK_VARIABLES = MACROS="$(NOC_MACROS)" BLOCK_LEFS=$(word 1,$(NOC_BLOCK_VIEWS)) \
    BLOCK_LIBS=$(word 2,$(NOC_BLOCK_VIEWS)) SDC=constraints/monsoon_noc.func.sdc HOOKS_DIR=$(PNR_HOOKS) \
    MACRO_LEF_DIR=$(MACRO_LEF_DIR)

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

# Stop the top after placement unless the partition is routed
# The clock tree and the patch list this first among their inputs, so that make stops before it
# builds the release 1.0 layouts that the patch starts from.
NOC_ROUTED_GUARD := $(if $(filter place,$(NOC_BLOCK_STAGE)),routed-partition)
routed-partition:
	@echo "the top's clock tree and patch need the routed partition's views, not NOC_BLOCK_STAGE=$(NOC_BLOCK_STAGE)"
	@exit 1

# Top clock tree
NOC_CTS_INPUTS := $(NOC_DIR)/place/monsoon_noc.def $(NOC_BLOCK_VIEWS) constraints/monsoon_noc.func.sdc \
    $(COMMON_SCRIPTS) $(CLOCK_SCRIPTS) flow/common/reports.tcl flow/common/scan_stitch.tcl flow/top/cts.tcl

$(NOC_DIR)/cts/inputs.sha256: $(NOC_ROUTED_GUARD) $(NOC_CTS_INPUTS) FORCE
	$(call stamp,$(NOC_CTS_INPUTS))

$(addprefix $(NOC_DIR)/cts/monsoon_noc,.odb .def .v) &: $(NOC_DIR)/cts/inputs.sha256
	$(call run_stage,top/cts.tcl,$(NOC_DIR),cts,$(NOC_BLOCK_VARIABLES) IN_DIR=$(NOC_DIR)/place)

# Top routing
NOC_ROUTE_INPUTS := $(NOC_DIR)/cts/monsoon_noc.def $(NOC_BLOCK_VIEWS) constraints/monsoon_noc.func.sdc \
    $(COMMON_SCRIPTS) $(CLOCK_SCRIPTS) flow/common/reports.tcl flow/common/routing.tcl flow/top/route.tcl

$(NOC_DIR)/route/inputs.sha256: $(NOC_ROUTE_INPUTS) FORCE
	$(call stamp,$(NOC_ROUTE_INPUTS))

$(addprefix $(NOC_DIR)/route/monsoon_noc,.odb .def .v) &: $(NOC_DIR)/route/inputs.sha256
	$(call run_stage,top/route.tcl,$(NOC_DIR),route,$(NOC_BLOCK_VARIABLES) IN_DIR=$(NOC_DIR)/cts)

# Top functional patch on the release 1.0 layout, with the partition's views
NOC_PATCH_DIR := $(NOC_DIR)/patch
$(NOC_PATCH_DIR)/netlist.tsv: $(NOC_SYNTH_NETLIST) $(NOC_LEFS) flow/common/patch_dump.tcl
	$(call patch_dump,monsoon_noc,NETLIST=$<,$@,$(NOC_BLOCK_VARIABLES))

$(NOC_PATCH_DIR)/layout.tsv: $(BASE_NOC).odb flow/common/patch_dump.tcl
	$(call patch_dump,monsoon_noc,LAYOUT=$<,$@,)

$(NOC_PATCH_DIR)/edits.tcl $(NOC_PATCH_DIR)/frozen.toml &: $(NOC_PATCH_DIR)/netlist.tsv $(NOC_PATCH_DIR)/layout.tsv \
    flow/top/patch_registers.txt flow/common/patch_cones.py
	$(call patch_cones,monsoon_noc,$(NOC_PATCH_DIR),flow/top/patch_registers.txt)

NOC_PATCH_INPUTS := $(NOC_PATCH_DIR)/edits.tcl $(BASE_NOC).def $(BASE_NOC).spef $(NOC_BLOCK_VIEWS) \
    constraints/monsoon_noc.func.sdc $(COMMON_SCRIPTS) $(CLOCK_SCRIPTS) flow/common/reports.tcl flow/common/routing.tcl \
    flow/common/patch.tcl

$(NOC_PATCH_DIR)/inputs.sha256: $(NOC_ROUTED_GUARD) $(NOC_PATCH_INPUTS) FORCE
	$(call stamp,$(NOC_PATCH_INPUTS))

$(addprefix $(NOC_PATCH_DIR)/monsoon_noc,.odb .def .v) &: $(NOC_PATCH_DIR)/inputs.sha256
	$(call run_stage,common/patch.tcl,$(NOC_DIR),patch,$(NOC_BLOCK_VARIABLES) DESIGN=monsoon_noc \
	    BASE_LAYOUT=$(BASE_NOC).odb BASE_SPEF=$(BASE_NOC).spef PATCH_EDITS=$(NOC_PATCH_DIR)/edits.tcl)

# Top spare cells, placed into the patched layout with every start cell in place
NOC_SPARES_INPUTS := $(NOC_PATCH_DIR)/monsoon_noc.def $(NOC_BLOCK_VIEWS) constraints/monsoon_noc.func.sdc \
    $(COMMON_SCRIPTS) $(CLOCK_SCRIPTS) flow/common/reports.tcl flow/common/routing.tcl $(SPARE_SCRIPTS)

$(NOC_DIR)/spares/inputs.sha256: $(NOC_SPARES_INPUTS) FORCE
	$(call stamp,$(NOC_SPARES_INPUTS))

$(addprefix $(NOC_DIR)/spares/monsoon_noc,.odb .def .v) $(NOC_DIR)/spares/spares.csv &: $(NOC_DIR)/spares/inputs.sha256
	$(call run_stage,common/spares.tcl,$(NOC_DIR),spares,$(NOC_BLOCK_VARIABLES) LEVEL=top IN_DIR=$(NOC_PATCH_DIR))

# Top final, with the partition's stream merged into the top's
NOC_FINAL_INPUTS := $(NOC_DIR)/spares/monsoon_noc.def $(NOC_BLOCK_VIEWS) constraints/monsoon_noc.func.sdc \
    $(COMMON_SCRIPTS) $(CLOCK_SCRIPTS) flow/common/reports.tcl flow/common/routing.tcl flow/top/final.tcl

$(NOC_DIR)/final/inputs.sha256: $(NOC_FINAL_INPUTS) FORCE
	$(call stamp,$(NOC_FINAL_INPUTS))

NOC_FINAL := $(addprefix $(NOC_DIR)/final/monsoon_noc,.odb .def .v .spef)
$(NOC_FINAL) &: $(NOC_DIR)/final/inputs.sha256
	$(call run_stage,top/final.tcl,$(NOC_DIR),final,$(NOC_BLOCK_VARIABLES) IN_DIR=$(NOC_DIR)/spares \
	    SESSION_DIR=$(BASE_BUILD)/monsoon_noc)

$(NOC_DIR)/final/monsoon_noc.gds: $(NOC_DIR)/final/monsoon_noc.def $(PORT_VIEWS_DIR)/monsoon_port.gds flow/common/gds.py
	$(call stream,$<,$@,$(NOC_LEFS),$(CELL_GDS) $(PORT_VIEWS_DIR)/monsoon_port.gds)

NOC_HANDOFF := $(addprefix $(NOC_DIR)/views/monsoon_noc,.gds .v .spef .func.sdc .shift.sdc .spares.csv)
$(NOC_DIR)/views/monsoon_noc.spares.csv: $(NOC_DIR)/spares/spares.csv
	@mkdir -p $(@D)
	cp $< $@
$(NOC_DIR)/views/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@
$(NOC_DIR)/views/monsoon_noc.%: $(NOC_DIR)/final/monsoon_noc.%
	@mkdir -p $(@D)
	cp $< $@

floorplan-port: $(PORT_DIR)/floorplan/monsoon_port.def
place-port: $(PORT_DIR)/place/monsoon_port.def
floorplan-noc: $(NOC_DIR)/floorplan/monsoon_noc.def
place-noc: $(NOC_DIR)/place/monsoon_noc.def
floorplan: floorplan-port floorplan-noc
place: place-port place-noc
cts-port: $(PORT_DIR)/cts/monsoon_port.def
route-port: $(PORT_DIR)/route/monsoon_port.def
final-port: $(PORT_FINAL) $(PORT_DIR)/final/monsoon_port.gds $(PORT_DIR)/final/monsoon_port.png
views-port: $(PORT_HANDOFF)
cts-noc: $(NOC_DIR)/cts/monsoon_noc.def
route-noc: $(NOC_DIR)/route/monsoon_noc.def
final-noc: $(NOC_FINAL) $(NOC_DIR)/final/monsoon_noc.gds $(NOC_DIR)/final/monsoon_noc.png
views-noc: $(NOC_HANDOFF)
gds: final-port views-port final-noc views-noc

# Layout pictures

%.png: %.def flow/picture.tcl
	@echo "picture $@"
	@env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	    PICTURE_ROUTED=$(if $(findstring /final/,$@),1,0) \
	    PICTURE_LEFS="$(if $(findstring monsoon_noc,$@),$(NOC_LEFS),$(PORT_LEFS))" \
	    openroad -exit -no_init flow/picture.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(PORT_DIR)/place/monsoon_port.png $(PORT_DIR)/final/monsoon_port.png: PICTURE_RESOLUTION := 0.2
$(NOC_DIR)/place/monsoon_noc.png $(NOC_DIR)/final/monsoon_noc.png: PICTURE_RESOLUTION := 0.5

# Small picture of the routed top, about 600 pixels wide
$(NOC_DIR)/final/monsoon_noc_small.png: $(NOC_DIR)/final/monsoon_noc.def flow/picture.tcl
	@echo "picture $@"
	@env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=1.05 PICTURE_LEFS="$(NOC_LEFS)" PICTURE_ROUTED=1 \
	    openroad -exit -no_init flow/picture.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

pictures: $(PORT_DIR)/place/monsoon_port.png $(NOC_DIR)/place/monsoon_noc.png \
    $(PORT_DIR)/final/monsoon_port.png $(NOC_DIR)/final/monsoon_noc.png $(NOC_DIR)/final/monsoon_noc_small.png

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

check-floorplan: check-floorplan-port check-floorplan-noc check-spares

# Spare cells against the spare plan, on each routed level
# $(1) level, $(2) DEF, $(3) LEFs, $(4) the spare stage's list, $(5) plan to hold the group count
define check_spares
	@echo "check_spares: $(1) on $(2)"
	@env FLOW_DIR=$(CURDIR)/flow CHECK_LEVEL=$(1) CHECK_PARTS=spares CHECK_DEF=$(2) CHECK_LEFS="$(3)" \
	    CHECK_SPARES=$(4) CHECK_SPARE_GROUPS=$(5) \
	    openroad -exit -no_init tests/check_floorplan.tcl 2>&1 | grep -v -E '^(\[INFO ODB|OpenROAD|Features|This program|Components)'
endef

check-spares-port: $(PORT_DIR)/final/monsoon_port.def $(PORT_DIR)/spares/spares.csv $(PORT_LEFS)
	$(call check_spares,port,$<,$(PORT_LEFS),$(PORT_DIR)/spares/spares.csv,plan)

check-spares-noc: $(NOC_DIR)/final/monsoon_noc.def $(NOC_DIR)/spares/spares.csv $(NOC_LEFS)
	$(call check_spares,top,$<,$(NOC_LEFS),$(NOC_DIR)/spares/spares.csv,plan)

check-spares: check-spares-port check-spares-noc

# Spare cells placed into the placed partition, for CI, which does not route
# The floorplan check then runs whole on that layout, spares and scan chains together.
PORT_TRIAL_DIR := $(PORT_DIR)/spares_trial
$(PORT_TRIAL_DIR)/monsoon_port.def $(PORT_TRIAL_DIR)/spares.csv &: $(PORT_DIR)/place/monsoon_port.def \
    $(COMMON_SCRIPTS) $(CLOCK_SCRIPTS) flow/common/reports.tcl flow/common/routing.tcl $(SPARE_SCRIPTS)
	$(call run_stage,common/spares.tcl,$(PORT_DIR),spares_trial,$(PORT_VARIABLES) LEVEL=port IN_DIR=$(PORT_DIR)/place \
	    SPARES_ROUTE=0)

check-spares-trial: $(PORT_TRIAL_DIR)/monsoon_port.def
	@echo "check_floorplan: port on $<, with the spares"
	@env FLOW_DIR=$(CURDIR)/flow CHECK_LEVEL=port CHECK_DEF=$< CHECK_LEFS="$(PORT_LEFS)" CHECK_SPARES=$(PORT_TRIAL_DIR)/spares.csv \
	    openroad -exit -no_init tests/check_floorplan.tcl 2>&1 | grep -v -E '^(\[INFO ODB|OpenROAD|Features|This program|Components)'

# Take one group out of a copy of the trial layout, which the spare check must fail
SPARES_BAD_GROUP := spare_g05
check-spares-bad: $(PORT_TRIAL_DIR)/monsoon_port.def
	@mkdir -p $(PORT_DIR)/check
	python3 tests/spare_group_removed.py $< $(PORT_DIR)/check/group_removed.def --group $(SPARES_BAD_GROUP)
	@if env FLOW_DIR=$(CURDIR)/flow CHECK_LEVEL=port CHECK_PARTS=spares CHECK_DEF=$(PORT_DIR)/check/group_removed.def \
	    CHECK_LEFS="$(PORT_LEFS)" CHECK_SPARES=$(PORT_TRIAL_DIR)/spares.csv \
	    openroad -exit -no_init tests/check_floorplan.tcl > $(PORT_DIR)/check/group_removed.log 2>&1; \
	    then echo "check-spares-bad: the check passed a layout without $(SPARES_BAD_GROUP)"; exit 1; \
	    else grep FAIL $(PORT_DIR)/check/group_removed.log || true; fi
	@grep -q 'FAIL  the layout holds the listed groups' $(PORT_DIR)/check/group_removed.log \
	    || { echo "check-spares-bad: the check did not find the group missing"; exit 1; }
	@echo "check-spares-bad: the check failed the layout without $(SPARES_BAD_GROUP), as it must"

# Worst setup slack by clock at placement, from the stage's own reports
placed-slack-port: $(PORT_DIR)/place/monsoon_port.def
	python3 tests/placed_slack.py $(PORT_DIR)/place --sdc constraints/monsoon_port.func.sdc

placed-slack-noc: $(NOC_DIR)/place/monsoon_noc.def
	python3 tests/placed_slack.py $(NOC_DIR)/place --sdc constraints/monsoon_noc.func.sdc

# Show that the reader fails on a cut endpoint line and on a missing report
PLACED_SLACK_BAD := $(BUILD_DIR)/checks/placed_slack
placed-slack-bad: $(PORT_DIR)/place/monsoon_port.def
	@mkdir -p $(PLACED_SLACK_BAD)/cut $(PLACED_SLACK_BAD)/missing
	@cp $(PORT_DIR)/place/worst_path.rpt $(PLACED_SLACK_BAD)/cut/
	@sed -E '0,/ \((MET|VIOLATED)\)$$/s///' $(PORT_DIR)/place/worst_endpoints.rpt > $(PLACED_SLACK_BAD)/cut/worst_endpoints.rpt
	@cp $(PORT_DIR)/place/worst_endpoints.rpt $(PLACED_SLACK_BAD)/missing/
	@for case in cut missing; do \
	    if python3 tests/placed_slack.py $(PLACED_SLACK_BAD)/$$case --sdc constraints/monsoon_port.func.sdc \
	        > $(PLACED_SLACK_BAD)/$$case.log; [ $$? -ne 2 ]; then \
	        cat $(PLACED_SLACK_BAD)/$$case.log; echo "placed-slack-bad: the $$case report was not refused"; exit 1; fi; \
	    tail -1 $(PLACED_SLACK_BAD)/$$case.log; \
	done
	@grep -q 'unparsed line' $(PLACED_SLACK_BAD)/cut.log && grep -q 'worst_path.rpt: no such report' $(PLACED_SLACK_BAD)/missing.log
	@echo "placed-slack-bad: both broken reports refused, as they must be"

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
	signoff run signoff/monsoon_noc.toml --only lock,design,bench --out $(BUILD_DIR)/signoff/bench

# Bench, coverage and mutants
function:
	signoff run signoff/monsoon_noc.toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/function

# Run the reset case on the RTL and on a copy with the partition's mutant 4
# In the simulator only the whole reset into mode shift shows that mutant at the link pins, so
# test=reset_core must pass on the RTL and fail on the copy, at the check of the links leaving reset.
links-open-bad:
	LINKS_OPEN_BUILD=$(BUILD_DIR)/checks/links-open-bad bash tests/links_open_bad.sh drawn

early-port: $(PORT_DIR)/place/monsoon_port.def
	signoff run signoff/monsoon_port.toml --early $< --out $(BUILD_DIR)/signoff/monsoon_port.early

early-noc: $(NOC_SYNTH_NETLIST)
	signoff run signoff/monsoon_noc.toml --early $< --out $(BUILD_DIR)/signoff/monsoon_noc.early

early: early-port early-noc

# CI sequence
# The function checks and the partition's flow share no files, so they run side by side.
test:
	$(MAKE) --no-print-directory -j 2 function test-layout links-open-bad reset-axi stage-trace stage-trace-bad

test-layout: place-port equiv-port early check-floorplan-port check-floorplan-bad placed-slack-bad \
    check-spares-trial check-spares-bad

# Full sign-off
# Every level is rebuilt to its stream, the partition first, and every part runs. The target
# fails while any part fails or is missing. The project's own checks run beside the sign-off
# runs, which go one at a time because a whole run takes much of the machine's memory.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run, for a release.
SIGNOFF_FLAGS ?=
signoff:
	@failed=""; \
	for part in bench gds pictures early check-floorplan; do \
	    echo "signoff: $$part"; \
	    $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	mkdir -p $(BUILD_DIR)/signoff; \
	echo "signoff: own-checks, beside the sign-off runs, in $(BUILD_DIR)/signoff/own-checks.log"; \
	{ $(MAKE) -k --no-print-directory own-checks > $(BUILD_DIR)/signoff/own-checks.log 2>&1; \
	    echo $$? > $(BUILD_DIR)/signoff/own-checks.status; } & \
	for level in monsoon_port monsoon_noc; do \
	    if [ ! -f $(BUILD_DIR)/$$level/final/$$level.gds ]; then \
	        echo "signoff: $$level has no routed GDS, so signoff/$$level.toml cannot run whole"; \
	        failed="$$failed $$level-gds"; \
	    else \
	        signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/$$level || failed="$$failed $$level"; \
	    fi; \
	done; \
	wait; \
	grep -E '(PASS|FAIL)' $(BUILD_DIR)/signoff/own-checks.log | grep -v '^\s*$$' | tail -40 || true; \
	if [ "$$(cat $(BUILD_DIR)/signoff/own-checks.status 2>/dev/null)" != 0 ]; then failed="$$failed own-checks"; fi; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED:$$failed"; exit 1; fi; \
	echo "signoff: every part passed"

# Project scripts outside sign-off
own-checks: flat-timing-slow flat-timing-fast clock-figures-slow clock-figures-fast check-targets scan-shift \
    check-outline check-outline-bad \
    check-block-ports phase reset-x reset-axi timing-sim proof-axi equiv-axi-mutant \
    proof-rx-drop proof-rx-drop-bad stage-trace stage-trace-bad

# Divider phase and four-state reset simulations
phase:
	bash tests/run_phase.sh

reset-x:
	bash tests/run_reset_x.sh

# Stage times of a request, a completion and the credit loop, traced inside the die
# The bad variants load the tx beat register one core cycle late and copy the token counts one
# clk_half cycle late, so the check must fail the first on a stage time and the second on the
# credit loops and the one-word streams.
stage-trace:
	STAGE_TRACE_BUILD=$(BUILD_DIR)/checks/stage-trace bash tests/run_stage_trace.sh rtl

stage-trace-bad:
	@if STAGE_TRACE_BUILD=$(BUILD_DIR)/checks/stage-trace bash tests/run_stage_trace.sh late-tx; then \
	    echo "stage-trace-bad: the check passed a tx link that loads its beat register late"; exit 1; fi
	@grep -q "the specification gives t+" $(BUILD_DIR)/checks/stage-trace/late-tx/run.log \
	    || { echo "stage-trace-bad: the late tx link failed, but not on a stage time"; exit 1; }
	@echo "stage-trace-bad: the check failed the late tx link, as it must"
	@if STAGE_TRACE_BUILD=$(BUILD_DIR)/checks/stage-trace bash tests/run_stage_trace.sh late-token; then \
	    echo "stage-trace-bad: the check passed a ring stop that copies the token counts late"; exit 1; fi
	@grep -q "the specification's credit loop gives" $(BUILD_DIR)/checks/stage-trace/late-token/run.log \
	    && grep -q "16 over" $(BUILD_DIR)/checks/stage-trace/late-token/run.log \
	    || { echo "stage-trace-bad: the late token copy failed, but not on the loops and streams"; exit 1; }
	@echo "stage-trace-bad: the check failed the late token copy, as it must"

# AXI and bank resets of the clock unit after a one-cycle synchronizer low in each phase
# The old variant takes the clock unit of release 1.4, which keeps the AXI low only in phases 0
# and 2, so the check must fail it there and pass its bank reset.
reset-axi:
	RESET_AXI_BUILD=$(BUILD_DIR)/checks/reset-axi bash tests/run_reset_axi.sh rtl

reset-axi-bad:
	@if RESET_AXI_BUILD=$(BUILD_DIR)/checks/reset-axi bash tests/run_reset_axi.sh release-1.4; then \
	    echo "reset-axi-bad: the check passed release 1.4's clock unit"; exit 1; fi
	@for phase in 1 3; do \
	    grep -q "^ERROR: AXI synchronizer low taken by the edge that begins phase $$phase: axi_rst_n high" \
	        $(BUILD_DIR)/checks/reset-axi/release-1.4/run.log \
	        || { echo "reset-axi-bad: no AXI reset failure in phase $$phase"; exit 1; }; \
	done
	@if [ "$$(grep -c '^ERROR' $(BUILD_DIR)/checks/reset-axi/release-1.4/run.log)" != 2 ]; then \
	    echo "reset-axi-bad: the old unit failed more than the AXI reset in phases 1 and 3"; exit 1; fi
	@echo "reset-axi-bad: the check failed release 1.4's AXI reset in phases 1 and 3, as it must"

# AXI slave mutant proof
# The surviving mutant of the slave must prove equal to the original from reset, and a
# mutant that changes bvalid must give a counterexample from reset.
proof-axi:
	bash tests/formal/prove_axi.sh rready $(BUILD_DIR)/checks/proof-axi

proof-axi-bad:
	@if bash tests/formal/prove_axi.sh bready $(BUILD_DIR)/checks/proof-axi-bad; then \
	    echo "proof-axi-bad: the proof passed a mutant that changes bvalid"; exit 1; fi
	@test -f $(BUILD_DIR)/checks/proof-axi-bad/axi_miter/engine_0/trace.vcd \
	    || { echo "proof-axi-bad: no counterexample from reset"; exit 1; }
	@echo "proof-axi-bad: the proof failed the bready mutant with a counterexample, as it must"

# Receive link drop proof
# The top's mutant 94 changes the ingress only in a cycle in which a link both drops its open
# completion and offers a completion word, which the proof shows never happens. The bad
# variant offers words while dropping and must give a counterexample.
proof-rx-drop:
	bash tests/formal/prove_rx_drop.sh rtl $(BUILD_DIR)/checks/proof-rx-drop

proof-rx-drop-bad:
	@if bash tests/formal/prove_rx_drop.sh unguarded $(BUILD_DIR)/checks/proof-rx-drop-bad; then \
	    echo "proof-rx-drop-bad: the proof passed a link that offers words while dropping"; exit 1; fi
	@test -f $(BUILD_DIR)/checks/proof-rx-drop-bad/rx_drop_prove/engine_0/trace.vcd \
	    || { echo "proof-rx-drop-bad: no counterexample"; exit 1; }
	@echo "proof-rx-drop-bad: the proof failed the unguarded link with a counterexample, as it must"

# Flat timing across the eight partitions and the top
# The kit has one set of extraction rules, so both corners read the same parasitics.
# The report is kept in build/flat/ as a hand-off view.
flat-timing-%:
	@mkdir -p $(BUILD_DIR)/flat
	env FLOW_DIR=$(CURDIR)/flow FLAT_CORNER=$* \
	    FLAT_TOP_NETLIST=$(NOC_DIR)/final/monsoon_noc.v FLAT_PORT_NETLIST=$(PORT_DIR)/final/monsoon_port.v \
	    FLAT_TOP_SPEF=$(NOC_DIR)/final/monsoon_noc.spef FLAT_PORT_SPEF=$(PORT_DIR)/final/monsoon_port.spef \
	    $(PNR_CMD) tests/flat_timing.tcl | tee $(BUILD_DIR)/flat/flat_timing_$*.rpt

# Insertion delay and skew, flat and in the partition
# Both levels run, and the target fails afterwards if either failed.
CLOCK_FLAT_VARIABLES = FLOW_DIR=$(CURDIR)/flow CLOCK_LEVEL=flat \
    CLOCK_TOP_NETLIST=$(NOC_DIR)/final/monsoon_noc.v CLOCK_PORT_NETLIST=$(PORT_DIR)/final/monsoon_port.v \
    CLOCK_TOP_SPEF=$(NOC_DIR)/final/monsoon_noc.spef CLOCK_PORT_SPEF=$(PORT_DIR)/final/monsoon_port.spef
CLOCK_PORT_VARIABLES = FLOW_DIR=$(CURDIR)/flow CLOCK_LEVEL=port \
    CLOCK_PORT_DEF=$(PORT_DIR)/final/monsoon_port.def CLOCK_PORT_SPEF=$(PORT_DIR)/final/monsoon_port.spef

clock-figures-%:
	@failed=""; \
	env $(CLOCK_FLAT_VARIABLES) CLOCK_CORNER=$* $(PNR_CMD) tests/clock_figures.tcl || failed="$$failed flat"; \
	env $(CLOCK_PORT_VARIABLES) CLOCK_CORNER=$* $(PNR_CMD) tests/clock_figures.tcl || failed="$$failed port"; \
	if [ -n "$$failed" ]; then echo "clock-figures-$*: FAILED:$$failed"; exit 1; fi

# Leave one flop's clock pin open in a copy of the partition netlist
clock-figures-bad:
	@mkdir -p $(BUILD_DIR)/checks/clock
	awk '!done && /^ *SDFH/ && !/u_clocks\./ { open = 1 } open && !done && /\.CLK\(/ { sub(/\.CLK\([^)]*\)/, ".CLK()"); done = 1 } { print }' \
	    $(PORT_DIR)/final/monsoon_port.v > $(BUILD_DIR)/checks/clock/open_clock.v
	! env $(CLOCK_FLAT_VARIABLES) CLOCK_PORT_NETLIST=$(BUILD_DIR)/checks/clock/open_clock.v CLOCK_CORNER=slow \
	    $(PNR_CMD) tests/clock_figures.tcl | tee $(BUILD_DIR)/checks/clock/open_clock.log
	grep -q 'leaves have no clock arrival' $(BUILD_DIR)/checks/clock/open_clock.log

# Utilization, channels, SLVT share and layers of the routed levels
# Both levels run, and the target fails afterwards if either failed.
check-targets:
	@failed=""; \
	env FLOW_DIR=$(CURDIR)/flow TARGETS_LEVEL=port TARGETS_DEF=$(PORT_DIR)/final/monsoon_port.def \
	    TARGETS_LEFS="$(MACRO_LEF_DIR)/fakeregfile_128x64.lef" $(PNR_CMD) tests/check_targets.tcl || failed="$$failed port"; \
	env FLOW_DIR=$(CURDIR)/flow TARGETS_LEVEL=top TARGETS_DEF=$(NOC_DIR)/final/monsoon_noc.def \
	    TARGETS_LEFS="$(MACRO_LEF_DIR)/fakeram_256x64.lef $(MACRO_LEF_DIR)/fakeram7_256x32.lef $(PORT_DIR)/views/monsoon_port.lef" \
	    $(PNR_CMD) tests/check_targets.tcl || failed="$$failed top"; \
	if [ -n "$$failed" ]; then echo "check-targets: FAILED:$$failed"; exit 1; fi

# Shift through every scan chain with the routed delays
# Every level and corner runs, and the target fails afterwards if any failed.
SCAN_VARIABLES = PNR_CMD="$(PNR_CMD)" \
    SCAN_PORT_NETLIST=$(PORT_DIR)/final/monsoon_port.v SCAN_PORT_SPEF=$(PORT_DIR)/final/monsoon_port.spef \
    SCAN_TOP_NETLIST=$(NOC_DIR)/final/monsoon_noc.v SCAN_TOP_SPEF=$(NOC_DIR)/final/monsoon_noc.spef

scan-shift:
	@failed=""; \
	for run in port:fast port:slow noc:fast noc:slow; do \
	    env $(SCAN_VARIABLES) SCAN_CORNER=$${run#*:} bash tests/scan_shift.sh $${run%:*} || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "scan-shift: FAILED:$$failed"; exit 1; fi

# Cut one chain in a copy of the partition netlist
scan-shift-bad:
	@mkdir -p $(BUILD_DIR)/checks/scan
	! env $(SCAN_VARIABLES) SCAN_CUT=1 bash tests/scan_shift.sh port | tee $(BUILD_DIR)/checks/scan/cut.log
	grep -q '^scan_shift: chain 0 FAIL' $(BUILD_DIR)/checks/scan/cut.log

# Run the bench on the die with the routed delays
# The two corners run side by side, each on the threads that TIMED_SIM_CMD gives, and the target
# fails afterwards if any run failed. Each corner writes its delays once for all its runs.
TIMING_RUNS := test=align test=reset_bank test=mailbox test=credit test=reset_core
TIMING_VARIABLES = PNR_CMD="$(PNR_CMD)" SIM_CMD="$(TIMED_SIM_CMD)" SIM_CHECK_REPORT="$(SIM_CHECK_REPORT)" \
    TIMING_PORT_NETLIST=$(PORT_DIR)/final/monsoon_port.v TIMING_PORT_SPEF=$(PORT_DIR)/final/monsoon_port.spef \
    TIMING_TOP_NETLIST=$(NOC_DIR)/final/monsoon_noc.v TIMING_TOP_SPEF=$(NOC_DIR)/final/monsoon_noc.spef

timing-sim:
	@mkdir -p $(BUILD_DIR)/checks/timing
	@start=$$(date +%s); failed=""; \
	for corner in slow fast; do \
	    { status=0; env $(TIMING_VARIABLES) bash tests/timing_sim.sh $$corner $(TIMING_RUNS) > $(BUILD_DIR)/checks/timing/$$corner.log 2>&1 \
	        || status=$$?; echo $$status > $(BUILD_DIR)/checks/timing/$$corner.status; } & \
	done; \
	wait; \
	for corner in slow fast; do \
	    grep -E '^(pin_windows|timing_sim|crossing_monitor)' $(BUILD_DIR)/checks/timing/$$corner.log | grep -v 'timing check failed' || true; \
	    [ "$$(cat $(BUILD_DIR)/checks/timing/$$corner.status)" = 0 ] || failed="$$failed $$corner"; \
	done; \
	echo "timing-sim: $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "timing-sim: FAILED:$$failed"; exit 1; fi

# Put two faults into copies of the partition netlist, each of which the timed run must fail
# The first holds admit_q of link 5 at 0 in the logic reset, the reset half of the partition's
# mutant 4. The second opens the clock gate of a transmit link's head word, so
# that a register behind a clk_bank crossing loads on the capturing edge too.
timing-sim-bad:
	@mkdir -p $(BUILD_DIR)/checks/timing/bad
	python3 tests/timing_fault.py --netlist $(PORT_DIR)/final/monsoon_port.v --out $(BUILD_DIR)/checks/timing/bad/admit_reset.v \
	    --admit-reset 5
	python3 tests/timing_fault.py --netlist $(PORT_DIR)/final/monsoon_port.v --out $(BUILD_DIR)/checks/timing/bad/open_gate.v \
	    --open-gate '\u_gearbox.g_link[2].u_tx.u_words.u_head_gate.u_icg'
	@failed=""; \
	for fault in admit_reset:test=align open_gate:test=align; do \
	    name=$${fault%%:*}; \
	    env $(TIMING_VARIABLES) TIMING_BUILD=$(BUILD_DIR)/checks/timing/bad/$$name \
	        TIMING_PORT_NETLIST=$(BUILD_DIR)/checks/timing/bad/$$name.v TIMING_SDF=$(abspath $(BUILD_DIR))/checks/timing/fast/die.sdf \
	        bash tests/timing_sim.sh fast $${fault#*:} > $(BUILD_DIR)/checks/timing/bad/$$name.log 2>&1 \
	        && failed="$$failed $$name"; \
	    grep -E '^timing_sim: fast .* (PASS|FAIL)' $(BUILD_DIR)/checks/timing/bad/$$name.log || true; \
	    grep -h -E '^(BENCH FAIL|ERROR:)' $(BUILD_DIR)/checks/timing/bad/$$name/fast/$${fault#*=}.log | head -3 || true; \
	    grep -q '^BENCH FAIL' $(BUILD_DIR)/checks/timing/bad/$$name/fast/$${fault#*=}.log || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "timing-sim-bad: the timed run passed:$$failed"; exit 1; fi; \
	echo "timing-sim-bad: every fault failed the timed run, as it must"

# Buffers behind the top's wires kept straight to the partitions
# Sign-off reads a partition at the top as its abstract and sees no buffer behind these ports,
# so this check reads both layouts and stands in for that item.
check-block-ports:
	python3 tests/check_block_ports.py $(NOC_DIR)/final/monsoon_noc.def $(PORT_DIR)/final/monsoon_port.def

# Put a gate behind bank_rx_valid[1] in a copy of the partition
check-block-ports-bad:
	@mkdir -p $(BUILD_DIR)/checks/ports
	@cell=$$(grep -m1 -E '^ +- bank_rx_valid\[1\] \( PIN ' $(PORT_DIR)/final/monsoon_port.def | sed -E 's/.*\) \( ([^ ]+) A \).*/\1/'); \
	    sed -E "s/^( +- $$cell )[A-Za-z0-9_]+ /\1AND2x2_ASAP7_75t_R /" $(PORT_DIR)/final/monsoon_port.def \
	        > $(BUILD_DIR)/checks/ports/gate_behind_pin.def; \
	    echo "check-block-ports-bad: $$cell made an AND2 behind bank_rx_valid[1]"
	! python3 tests/check_block_ports.py $(NOC_DIR)/final/monsoon_noc.def $(BUILD_DIR)/checks/ports/gate_behind_pin.def \
	    | tee $(BUILD_DIR)/checks/ports/gate_behind_pin.log
	grep -q 'bank_rx_valid\[1\] meets AND2x2' $(BUILD_DIR)/checks/ports/gate_behind_pin.log

# Cell area by class, at placement and after routing
# The stage folders are variables, so that the count also runs on release 1.1, whose placement
# lies in the release 1.0 layouts (make base) and whose routed layout is a patch on them.
AREA_PLACE_DIR ?= $(PORT_DIR)/place
AREA_FINAL_DIR ?= $(PORT_DIR)/final
AREA_FLOORPLAN_DIR ?= $(AREA_PLACE_DIR)/../floorplan
AREA_SESSION_DIR ?= $(PORT_DIR)
AREA_HOLD_CELLS ?= $(AREA_FINAL_DIR)/hold_cells.csv
AREA_OUT_DIR ?= $(PORT_DIR)
AREA_LEFS = $(foreach flavor,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) $(PORT_LEFS)
AREA_HOLD_LISTS = $(foreach stage,cts route,$(foreach view,alone die_slow die_fast,$(AREA_SESSION_DIR)/$(stage)/hold_$(view).txt)) \
    $(AREA_SESSION_DIR)/eco/hold_eco.txt

# Count one stage
# $(1) stage folder, $(2) report, then further options
define area_count
	@mkdir -p $(dir $(2))
	python3 tests/area_count.py --def $(1)/monsoon_port.def --netlist $(1)/monsoon_port.v \
	    --floorplan $(AREA_FLOORPLAN_DIR)/monsoon_port.v --placed $(AREA_PLACE_DIR)/monsoon_port.v \
	    --lef $(AREA_LEFS) --settings flow/settings.tcl $(3) | tee $(2)
endef

area-count: $(PORT_LEFS)
	$(call area_count,$(AREA_PLACE_DIR),$(AREA_OUT_DIR)/place/area_count.txt)
	$(call area_count,$(AREA_FINAL_DIR),$(AREA_OUT_DIR)/final/area_count.txt,\
	    --hold-lists $(AREA_HOLD_LISTS) --hold-cells $(AREA_HOLD_CELLS))

# Class each hold buffer of a routed layout without rerunning the final stage
HOLD_CELLS_DIR ?= $(BUILD_DIR)/checks/hold
hold-cells: $(PORT_LEFS)
	@mkdir -p $(HOLD_CELLS_DIR)
	env FLOW_DIR=$(CURDIR)/flow IN_DIR=$(AREA_FINAL_DIR) SESSION_DIR=$(AREA_SESSION_DIR) HOLD_OUT=$(HOLD_CELLS_DIR) \
	    $(PORT_VARIABLES) $(PNR_CMD) tests/hold_cells.tcl > $(HOLD_CELLS_DIR)/hold_cells.log 2>&1 \
	    || { tail -20 $(HOLD_CELLS_DIR)/hold_cells.log; exit 1; }
	grep '^hold' $(HOLD_CELLS_DIR)/hold_cells.log

# Give one register a master that no LEF has, in a copy of the placed partition
area-count-bad: $(PORT_LEFS)
	@mkdir -p $(BUILD_DIR)/checks/area
	sed -E '0,/^( +- [^ ]+ )SDFHx1_ASAP7_75t_R /s//\1NOSUCHCELL_ASAP7_75t_R /' $(AREA_PLACE_DIR)/monsoon_port.def \
	    > $(BUILD_DIR)/checks/area/unknown_master.def
	! python3 tests/area_count.py --def $(BUILD_DIR)/checks/area/unknown_master.def --netlist $(AREA_PLACE_DIR)/monsoon_port.v \
	    --floorplan $(AREA_FLOORPLAN_DIR)/monsoon_port.v --lef $(AREA_LEFS) --settings flow/settings.tcl \
	    | tee $(BUILD_DIR)/checks/area/unknown_master.log
	grep -q 'master NOSUCHCELL_ASAP7_75t_R is in no LEF' $(BUILD_DIR)/checks/area/unknown_master.log

model:
	bash model/run_models.sh

clean:
	rm -rf $(foreach stage,floorplan place cts route eco final views check,$(PORT_DIR)/$(stage) $(NOC_DIR)/$(stage))

FORCE:
