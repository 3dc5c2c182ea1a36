# Synthesis and equivalence recipes
#
# Variables:
#   SYNTH_CMD            synthesis script, run as $(SYNTH_CMD) -top T -files LIST -sdc SDC -out DIR [-blackbox M]
#   PNR_CMD              layout tool, run as $(PNR_CMD) SCRIPT
#   SIM_CMD              four-state simulator, exported, run as $$SIM_CMD -f LIST --top TOP [options]
#   TIMED_SIM_CMD        the same on three threads, for timed runs that go side by side
#   UNIT_SIM_CMD         exported, the same on one thread, for the small simulations of single units
#   CELL_SIM_CMD         exported, the same on four threads with the kit's cell models read without
#                        their timing, for the four-state reset simulation
#   SIM_CACHE_OPTION     exported, the option that keeps compiled sources in the folder named next
#   SIM_CHECK_REPORT     exported, options that turn a failed timing check into X and list every one
#                        in the file named next, one a row: time in ps, instance, cell, check
#   EQUIV_CMD            equivalence script, run as $(EQUIV_CMD) -top T -clocks LIST -files LIST -netlist V -stages DIR -out DIR
#   PNR_HOOKS            folder of layout-tool options sourced by the stages (repair, tree)
#   PORT_RTL_FILES       RTL of the partition
#   NOC_RTL_FILES        RTL of the top; monsoon_port stays a black box in it
#   PORT_SYNTH_NETLIST   build/monsoon_port/synth/monsoon_port.v
#   NOC_SYNTH_NETLIST    build/monsoon_noc/synth/monsoon_noc.v
#   PORT_EQUIV_NETLIST   netlist that equiv-port proves, the synthesized one unless the flow sets it
#   NOC_EQUIV_NETLIST    the same for the top
# Targets:
#   synth-port, synth-noc, synth    synthesis at the slow corner
#   equiv-port, equiv-noc, equiv    equivalence of PORT_EQUIV_NETLIST and NOC_EQUIV_NETLIST with the RTL
#   equiv-axi-mutant, equiv-axi-mutant-bad    the AXI slave's mutants against the RTL from reset, through synthesis

BUILD_DIR ?= build

SYNTH_CMD ?= gatesyn tools/synth.tcl
PNR_CMD ?= laypnr -no_init -no_splash -exit -threads 4
SIM_CMD ?= poppy sim
export SIM_CMD
TIMED_SIM_CMD ?= $(SIM_CMD) --threads 3
UNIT_SIM_CMD ?= $(SIM_CMD) --threads 1 --build-threads 1
export UNIT_SIM_CMD
CELL_SIM_CMD ?= $(SIM_CMD) --timescale 1ns/1ps -nospecify --threads 4
export CELL_SIM_CMD
SIM_CACHE_OPTION ?= --cache
export SIM_CACHE_OPTION
SIM_CHECK_REPORT ?= -tchk_xgen -tchk_report_limit 100000000 -tchk_report
export SIM_CHECK_REPORT
EQUIV_CMD ?= tclsh tools/equiv.tcl
PNR_HOOKS ?= tools/hooks

PORT_RTL_FILES ?= $(sort $(wildcard rtl/cells/*.v)) $(sort $(wildcard rtl/port/*.v))
NOC_RTL_FILES ?= $(sort $(wildcard rtl/cells/*.v)) $(sort $(wildcard rtl/port/*.v)) $(sort $(wildcard rtl/top/*.v))

PORT_SYNTH_DIR := $(BUILD_DIR)/monsoon_port/synth
NOC_SYNTH_DIR := $(BUILD_DIR)/monsoon_noc/synth
PORT_SYNTH_NETLIST := $(PORT_SYNTH_DIR)/monsoon_port.v
NOC_SYNTH_NETLIST := $(NOC_SYNTH_DIR)/monsoon_noc.v
PORT_EQUIV_NETLIST ?= $(PORT_SYNTH_NETLIST)
NOC_EQUIV_NETLIST ?= $(NOC_SYNTH_NETLIST)

.PHONY: synth synth-port synth-noc equiv equiv-port equiv-noc equiv-axi-mutant equiv-axi-mutant-bad

synth: synth-port synth-noc
synth-port: $(PORT_SYNTH_NETLIST)
synth-noc: $(NOC_SYNTH_NETLIST)

# Write the file lists
$(PORT_SYNTH_DIR)/files.f: $(PORT_RTL_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(PORT_RTL_FILES) > $@

$(NOC_SYNTH_DIR)/files.f: $(NOC_RTL_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(NOC_RTL_FILES) > $@

# Synthesize each level
$(PORT_SYNTH_NETLIST): $(PORT_SYNTH_DIR)/files.f constraints/monsoon_port.func.sdc tools/synth.tcl
	{ $(SYNTH_CMD) -top monsoon_port -files $< -sdc constraints/monsoon_port.func.sdc \
	    -out $(PORT_SYNTH_DIR); echo $$? > $(PORT_SYNTH_DIR)/synth.status; } 2>&1 | tee $(PORT_SYNTH_DIR)/synth.log
	exit $$(cat $(PORT_SYNTH_DIR)/synth.status)

$(NOC_SYNTH_NETLIST): $(NOC_SYNTH_DIR)/files.f constraints/monsoon_noc.func.sdc tools/synth.tcl
	{ $(SYNTH_CMD) -top monsoon_noc -blackbox monsoon_port -files $< -sdc constraints/monsoon_noc.func.sdc \
	    -out $(NOC_SYNTH_DIR); echo $$? > $(NOC_SYNTH_DIR)/synth.status; } 2>&1 | tee $(NOC_SYNTH_DIR)/synth.log
	exit $$(cat $(NOC_SYNTH_DIR)/synth.status)

# Prove the netlists against the RTL
equiv: equiv-port equiv-noc

equiv-port: $(PORT_SYNTH_NETLIST) $(PORT_EQUIV_NETLIST)
	$(EQUIV_CMD) -top monsoon_port -clocks 'clk_core clk_half_i clk_bank_i' -files $(PORT_SYNTH_DIR)/files.f -netlist $(PORT_EQUIV_NETLIST) \
	    -stages $(PORT_SYNTH_DIR)/stages -out $(BUILD_DIR)/monsoon_port/equiv

equiv-noc: $(NOC_SYNTH_NETLIST) $(NOC_EQUIV_NETLIST)
	$(EQUIV_CMD) -top monsoon_noc -clocks 'clk_core clk_scan' -blackbox monsoon_port -files $(NOC_SYNTH_DIR)/files.f \
	    -netlist $(NOC_EQUIV_NETLIST) -stages $(NOC_SYNTH_DIR)/stages -out $(BUILD_DIR)/monsoon_noc/equiv

# Prove the AXI slave's surviving mutant from reset
# The bready mutant changes bvalid, so the check must find a difference there.
equiv-axi-mutant:
	bash tools/equiv_mutant.sh rready $(BUILD_DIR)/checks/equiv-axi-mutant

equiv-axi-mutant-bad:
	@if bash tools/equiv_mutant.sh bready $(BUILD_DIR)/checks/equiv-axi-mutant-bad; then \
	    echo "equiv-axi-mutant-bad: the check passed a mutant that changes bvalid"; exit 1; fi
	@grep -q 'Found difference for PO: bvalid' $(BUILD_DIR)/checks/equiv-axi-mutant-bad/run.log \
	    || { echo "equiv-axi-mutant-bad: no difference found at bvalid"; exit 1; }
	@echo "equiv-axi-mutant-bad: the check found bvalid different in the bready mutant, as it must"
