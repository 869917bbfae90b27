# ---------------------------------------------------------------------------
# Makefile  Build flow for the grignan block
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------
FLOW_HOME    ?= /opt/orfs/flow
PYTHON_EXE   ?= python3
NUM_CORES    ?= 4
BUILD        ?= build

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DESIGN_DIR   := $(BUILD)/grignan
LOG_DIR      := $(DESIGN_DIR)/logs
ORFS_WORK    := $(DESIGN_DIR)/orfs

include flow/config.mk

# Libraries for the project's own stages, slow corner, in the synthesis order
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS      := $(patsubst %VT,%,$(ASAP7_USE_VT))

export PROJECT_ROOT DESIGN_DIR NUM_CORES
export TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS    := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SRAM_LEFS  := $(ADDITIONAL_LEFS)
export LIB_FILES  := $(foreach vt,$(ASAP7_USE_VT),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
                     $(ADDITIONAL_LIBS)

OPENROAD     := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
ORFS         := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(abspath $(ORFS_WORK)) \
                NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)"

# Each stage depends on a hash of its inputs' content. The hash file is only
# rewritten when the content changes, so a touched but unchanged input, or
# an unchanged database from the stage before, redoes nothing.
define content_hash
	@mkdir -p $(dir $@) $(LOG_DIR)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

SDC_FILES    := $(wildcard constraints/*.sdc)
RTL_FILES    := $(wildcard rtl/*.sv)

.PHONY: all synth floorplan pdn scan place bumps check-floorplan check-floorplan-bad clean FORCE
all: place

# ---------------------------------------------------------------------------
# Synthesis (OpenROAD-flow-scripts)
# ---------------------------------------------------------------------------
synth: $(DESIGN_DIR)/synth.v

$(DESIGN_DIR)/synth.hash: $(RTL_FILES) flow/config.mk $(SDC_FILES) FORCE
	$(content_hash)

$(DESIGN_DIR)/synth.v: $(DESIGN_DIR)/synth.hash
	@mkdir -p $(LOG_DIR)
	rm -rf $(ORFS_WORK)
	$(ORFS) synth > $(LOG_DIR)/synth.log 2>&1
	cp $(ORFS_WORK)/results/asap7/grignan/base/1_2_yosys.v $@
	grep -A3 'Chip area' $(ORFS_WORK)/reports/asap7/grignan/base/synth_stat.txt | head -4

# ---------------------------------------------------------------------------
# Floorplan, power grid, scan and placement (OpenROAD)
# ---------------------------------------------------------------------------
floorplan: $(DESIGN_DIR)/floorplan.odb
pdn:       $(DESIGN_DIR)/pdn.odb
scan:      $(DESIGN_DIR)/scan.odb
place:     $(DESIGN_DIR)/place.odb

$(DESIGN_DIR)/floorplan.hash: $(DESIGN_DIR)/synth.v flow/floorplan.tcl flow/read_libraries.tcl $(SDC_FILES) FORCE
	$(content_hash)
$(DESIGN_DIR)/pdn.hash: $(DESIGN_DIR)/floorplan.odb flow/pdn.tcl FORCE
	$(content_hash)
$(DESIGN_DIR)/scan.hash: $(DESIGN_DIR)/pdn.odb flow/scan_swap.tcl FORCE
	$(content_hash)
$(DESIGN_DIR)/place.hash: $(DESIGN_DIR)/scan.odb flow/place.tcl flow/scan_stitch.tcl flow/read_libraries.tcl $(SDC_FILES) FORCE
	$(content_hash)

$(DESIGN_DIR)/floorplan.odb: $(DESIGN_DIR)/floorplan.hash
	$(OPENROAD) -log $(LOG_DIR)/floorplan.log flow/floorplan.tcl > /dev/null
$(DESIGN_DIR)/pdn.odb: $(DESIGN_DIR)/pdn.hash
	$(OPENROAD) -log $(LOG_DIR)/pdn.log flow/pdn.tcl > /dev/null
$(DESIGN_DIR)/scan.odb: $(DESIGN_DIR)/scan.hash
	$(OPENROAD) -log $(LOG_DIR)/scan.log flow/scan_swap.tcl > /dev/null
$(DESIGN_DIR)/place.odb: $(DESIGN_DIR)/place.hash
	$(OPENROAD) -log $(LOG_DIR)/place.log flow/place.tcl > /dev/null

# Bump feed points for sign-off, committed; rerun when the outline changes
bumps: $(DESIGN_DIR)/pdn.odb
	$(OPENROAD) -python scripts/bump_sources.py $< signoff/grignan.bumps.toml

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
check-floorplan: $(DESIGN_DIR)/place.odb
	$(OPENROAD) -python scripts/check_floorplan.py $(DESIGN_DIR)/floorplan.odb $(DESIGN_DIR)/place.odb

# A copy of the placed design with the descriptor valid pin moved to the
# south edge must fail the check.
check-floorplan-bad: $(DESIGN_DIR)/place.odb
	MOVE_FROM=$(DESIGN_DIR)/place.odb MOVE_TO=$(DESIGN_DIR)/moved_pin.odb MOVE_PIN=m_desc_tvalid \
	    $(OPENROAD) -log $(LOG_DIR)/moved_pin.log scripts/move_pin.tcl > /dev/null
	if $(OPENROAD) -python scripts/check_floorplan.py $(DESIGN_DIR)/floorplan.odb $(DESIGN_DIR)/moved_pin.odb \
	    > $(LOG_DIR)/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a moved pin"; exit 1; fi
	grep '^FAIL' $(LOG_DIR)/check_floorplan_bad.log

clean:
	rm -rf $(DESIGN_DIR)
