# ---------------------------------------------------------------------------
# Makefile  Build flow for the grignan block
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------
FLOW_HOME    ?= /opt/orfs/flow
PYTHON_EXE   ?= python3
NUM_CORES    ?= 4
# The detailed route holds its memory per batch of workers, not per thread,
# so it runs on more threads than the other stages, pinned for repeatability
ROUTE_CORES  ?= 8
# Timing-driven global placement takes hours in its rebuffering passes here
GPL_TIMING_DRIVEN ?= 0
BUILD        ?= build

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DESIGN_DIR   := $(BUILD)/grignan
LOG_DIR      := $(DESIGN_DIR)/logs
ORFS_WORK    := $(DESIGN_DIR)/orfs

include flow/config.mk

# Libraries for the project's own stages, slow corner, in the synthesis order
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS      := $(patsubst %VT,%,$(ASAP7_USE_VT))

export PROJECT_ROOT DESIGN_DIR NUM_CORES GPL_TIMING_DRIVEN
export TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS    := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SRAM_LEFS  := $(ADDITIONAL_LEFS)
export LIB_FILES  := $(foreach vt,$(ASAP7_USE_VT),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
                     $(ADDITIONAL_LIBS)
export TT_LIB_FILES := $(foreach vt,$(ASAP7_USE_VT),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))) \
                     $(ADDITIONAL_LIBS)
# The kit holds two dates of the RVT simple cells at FF; the platform's flow
# uses the older one, and so does this flow.
export FF_LIB_FILES := $(filter-out %_250407.lib.gz,$(foreach vt,$(ASAP7_USE_VT),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*)))) \
                     $(ADDITIONAL_LIBS)

OPENROAD     := stdbuf -oL openroad -no_init -no_splash -exit -threads $(NUM_CORES)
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

# The flow's stages read the func mode's constraints only; the other modes'
# files are judged by sign-off and would otherwise redo every stage.
FLOW_SDC     := constraints/grignan_func.sdc constraints/grignan_common.sdc
RTL_FILES    := $(wildcard rtl/*.sv)

.PHONY: all synth floorplan pdn scan place cts repair grt route final gds views bumps check-floorplan check-floorplan-bad unit ci power-estimate xcheck signoff clean FORCE
all: place

# ---------------------------------------------------------------------------
# Synthesis (OpenROAD-flow-scripts)
# ---------------------------------------------------------------------------
synth: $(DESIGN_DIR)/synth.v

$(DESIGN_DIR)/synth.hash: $(RTL_FILES) flow/config.mk $(FLOW_SDC) FORCE
	$(content_hash)

$(DESIGN_DIR)/synth.v: $(DESIGN_DIR)/synth.hash
	@mkdir -p $(LOG_DIR)
	rm -rf $(ORFS_WORK)
	$(ORFS) synth > $(LOG_DIR)/synth.log 2>&1
	@if grep -q 'found logic loop' $(LOG_DIR)/synth.log; then \
	    grep -A3 'found logic loop' $(LOG_DIR)/synth.log | head -8; \
	    echo "synthesis found a combinational loop in the RTL"; exit 1; fi
	cp $(ORFS_WORK)/results/asap7/grignan/base/1_2_yosys.v $@
	grep -A3 'Chip area' $(ORFS_WORK)/reports/asap7/grignan/base/synth_stat.txt | head -4

# ---------------------------------------------------------------------------
# Floorplan, power grid, scan and placement (OpenROAD)
# ---------------------------------------------------------------------------
floorplan: $(DESIGN_DIR)/floorplan.odb
pdn:       $(DESIGN_DIR)/pdn.odb
scan:      $(DESIGN_DIR)/scan.odb
place:     $(DESIGN_DIR)/place.odb

$(DESIGN_DIR)/floorplan.hash: $(DESIGN_DIR)/synth.v flow/floorplan.tcl flow/read_libraries.tcl $(FLOW_SDC) FORCE
	$(content_hash)
$(DESIGN_DIR)/pdn.hash: $(DESIGN_DIR)/floorplan.odb flow/pdn.tcl FORCE
	$(content_hash)
$(DESIGN_DIR)/scan.hash: $(DESIGN_DIR)/pdn.odb flow/scan_swap.tcl FORCE
	$(content_hash)
$(DESIGN_DIR)/place.hash: $(DESIGN_DIR)/scan.odb $(DESIGN_DIR)/place.settings flow/place.tcl flow/fanout_tree.tcl flow/buffer_tree.tcl flow/scan_stitch.tcl flow/read_libraries.tcl $(FLOW_SDC) FORCE
	$(content_hash)

$(DESIGN_DIR)/floorplan.odb: $(DESIGN_DIR)/floorplan.hash
	$(OPENROAD) flow/floorplan.tcl > $(LOG_DIR)/floorplan.log 2>&1
$(DESIGN_DIR)/pdn.odb: $(DESIGN_DIR)/pdn.hash
	$(OPENROAD) flow/pdn.tcl > $(LOG_DIR)/pdn.log 2>&1
$(DESIGN_DIR)/scan.odb: $(DESIGN_DIR)/scan.hash
	$(OPENROAD) flow/scan_swap.tcl > $(LOG_DIR)/scan.log 2>&1
# The placement setting joins the stage's inputs, so changing it redoes the stage
$(DESIGN_DIR)/place.settings: FORCE
	@mkdir -p $(dir $@)
	@echo "GPL_TIMING_DRIVEN=$(GPL_TIMING_DRIVEN)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(DESIGN_DIR)/place.odb: $(DESIGN_DIR)/place.hash
	$(OPENROAD) flow/place.tcl > $(LOG_DIR)/place.log 2>&1

# ---------------------------------------------------------------------------
# Clock trees, routing and the final database (OpenROAD)
# ---------------------------------------------------------------------------
cts:   $(DESIGN_DIR)/cts.odb
repair: $(DESIGN_DIR)/repair.odb
grt:   $(DESIGN_DIR)/grt.odb
route: $(DESIGN_DIR)/route.odb
final: $(DESIGN_DIR)/final.odb
gds:   $(DESIGN_DIR)/final.gds

$(DESIGN_DIR)/cts.hash: $(DESIGN_DIR)/place.odb flow/cts.tcl flow/read_corners.tcl $(FLOW_SDC) FORCE
	$(content_hash)
$(DESIGN_DIR)/repair.hash: $(DESIGN_DIR)/cts.odb flow/repair.tcl flow/reset_tree.tcl flow/buffer_tree.tcl flow/read_corners.tcl $(FLOW_SDC) FORCE
	$(content_hash)
$(DESIGN_DIR)/grt.hash: $(DESIGN_DIR)/repair.odb flow/grt.tcl flow/grt_final.tcl flow/grt_setup.tcl flow/read_corners.tcl $(FLOW_SDC) FORCE
	$(content_hash)
$(DESIGN_DIR)/route.hash: $(DESIGN_DIR)/grt.odb flow/route.tcl FORCE
	$(content_hash)
$(DESIGN_DIR)/final.hash: $(DESIGN_DIR)/route.odb flow/final.tcl FORCE
	$(content_hash)

$(DESIGN_DIR)/cts.odb: $(DESIGN_DIR)/cts.hash
	$(OPENROAD) flow/cts.tcl > $(LOG_DIR)/cts.log 2>&1
$(DESIGN_DIR)/repair.odb: $(DESIGN_DIR)/repair.hash
	$(OPENROAD) flow/repair.tcl > $(LOG_DIR)/repair.log 2>&1
# Global route and repair, then the final global route in a session of its own
$(DESIGN_DIR)/grt.odb: $(DESIGN_DIR)/grt.hash
	$(OPENROAD) flow/grt.tcl > $(LOG_DIR)/grt.log 2>&1
	$(OPENROAD) flow/grt_final.tcl > $(LOG_DIR)/grt_final.log 2>&1
$(DESIGN_DIR)/route.odb: $(DESIGN_DIR)/route.hash
	$(subst -threads $(NUM_CORES),-threads $(ROUTE_CORES),$(OPENROAD)) flow/route.tcl > $(LOG_DIR)/route.log 2>&1
$(DESIGN_DIR)/final.odb: $(DESIGN_DIR)/final.hash
	$(OPENROAD) flow/final.tcl > $(LOG_DIR)/final.log 2>&1

# Demand map of the final global route, M2 to M7 (scripts/congestion_map.py)
.PHONY: congestion-map
congestion-map: $(DESIGN_DIR)/grt.odb
	@mkdir -p $(DESIGN_DIR)/reports
	$(OPENROAD) flow/write_guides.tcl > $(LOG_DIR)/write_guides.log 2>&1
	python3 scripts/congestion_map.py $(DESIGN_DIR)/reports/grt.guide $(DESIGN_DIR)/reports/congestion.png

# GDS streamed by KLayout from the final DEF, with the kit's cell layouts.
# The SRAMs have no layout in the kit and stay as empty cells.
KLAYOUT_LYT := $(DESIGN_DIR)/klayout.lyt
CELL_GDS    := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(DESIGN_DIR)/gds.hash: $(DESIGN_DIR)/final.odb FORCE
	$(content_hash)
$(DESIGN_DIR)/final.gds: $(DESIGN_DIR)/gds.hash
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(KLAYOUT_LYT) --lef-files $(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS) --reference-dir $(DESIGN_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=grignan -rd in_def=$(DESIGN_DIR)/final.def \
	    -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(KLAYOUT_LYT) \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/gds.log 2>&1
	tail -3 $(LOG_DIR)/gds.log

# ---------------------------------------------------------------------------
# Hand-off views: LEF, Liberty per corner, SPEF, SDC and netlist
# ---------------------------------------------------------------------------
VIEW_DIR := $(DESIGN_DIR)/views
views: $(VIEW_DIR)/grignan_ss.lib $(VIEW_DIR)/grignan_tt.lib $(VIEW_DIR)/grignan_ff.lib $(DESIGN_DIR)/final.gds

# Each corner in a session of its own; the slow one also writes LEF, SPEF, SDC and netlist
$(VIEW_DIR)/views.hash: $(DESIGN_DIR)/final.odb flow/views.tcl $(FLOW_SDC) FORCE
	$(content_hash)
$(VIEW_DIR)/grignan_ss.lib: $(VIEW_DIR)/views.hash
	VIEW_CORNER=SS VIEW_LIB_FILES="$(LIB_FILES)" $(OPENROAD) flow/views.tcl > $(LOG_DIR)/views_ss.log 2>&1
$(VIEW_DIR)/grignan_tt.lib: $(VIEW_DIR)/grignan_ss.lib
	VIEW_CORNER=TT VIEW_LIB_FILES="$(TT_LIB_FILES)" $(OPENROAD) flow/views.tcl > $(LOG_DIR)/views_tt.log 2>&1
$(VIEW_DIR)/grignan_ff.lib: $(VIEW_DIR)/grignan_ss.lib
	VIEW_CORNER=FF VIEW_LIB_FILES="$(FF_LIB_FILES)" $(OPENROAD) flow/views.tcl > $(LOG_DIR)/views_ff.log 2>&1

# Vectorless estimate of the virus power on the placed design
power-estimate: $(DESIGN_DIR)/place.odb
	$(OPENROAD) flow/power_estimate.tcl > $(LOG_DIR)/power_estimate.log 2>&1
	grep -E '^Total|SRAM model' $(LOG_DIR)/power_estimate.log

# Bump feed points for sign-off, committed; rerun when the outline changes
bumps: $(DESIGN_DIR)/pdn.odb
	$(OPENROAD) -python scripts/bump_sources.py $< signoff/grignan.bumps.toml
	$(OPENROAD) -python scripts/bump_sources.py $< signoff/grignan.bumps.single.toml --single

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
check-floorplan: $(DESIGN_DIR)/place.odb
	$(OPENROAD) -python scripts/check_floorplan.py $(DESIGN_DIR)/floorplan.odb $(DESIGN_DIR)/place.odb

# A copy of the placed design with the descriptor valid pin moved to the
# south edge must fail the check.
check-floorplan-bad: $(DESIGN_DIR)/place.odb
	MOVE_FROM=$(DESIGN_DIR)/place.odb MOVE_TO=$(DESIGN_DIR)/moved_pin.odb MOVE_PIN=m_desc_tvalid \
	    $(OPENROAD) scripts/move_pin.tcl > $(LOG_DIR)/moved_pin.log 2>&1
	if $(OPENROAD) -python scripts/check_floorplan.py $(DESIGN_DIR)/floorplan.odb $(DESIGN_DIR)/moved_pin.odb \
	    > $(LOG_DIR)/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a moved pin"; exit 1; fi
	grep '^FAIL' $(LOG_DIR)/check_floorplan_bad.log

# Scan shift, SLVT share, utilization and power-virus checks
include flow/checks.mk

# ---------------------------------------------------------------------------
# Unit benches and model self-test
# ---------------------------------------------------------------------------
UNIT_DIR  := $(BUILD)/unit
VERILATE  := verilator --binary --timing -j $(NUM_CORES) --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

# A unit bench passes on its PASS line with no FAIL or error anywhere in its log
define unit_run
	$(1) > $(2) 2>&1 || true
	@grep -E '$(3)|FAIL|%Error|[1-9][0-9]* failed' $(2) | head -5
	@grep -Eq '$(3)' $(2) && ! grep -Eq 'FAIL|%Error|[1-9][0-9]* failed' $(2)
endef

CALENDAR_BENCH := rtl/grignan_pkg.sv rtl/grignan_slot_search.sv rtl/grignan_calendar.sv rtl/grignan_release.sv \
                  rtl/grignan_desc_merge.sv tb/unit/stub/grignan_sram_slot.sv rtl/grignan_clock_gate.sv \
                  tb/models/ICGx1_ASAP7_75t_R.sv tb/unit/calendar_tb.sv

unit:
	@mkdir -p $(UNIT_DIR)
	$(PYTHON_EXE) model/test_model.py > $(UNIT_DIR)/model.log
	$(VERILATE) --top-module estimator_tb -Mdir $(UNIT_DIR)/estimator rtl/grignan_pkg.sv rtl/grignan_recip_rom.sv \
	    rtl/grignan_estimator.sv rtl/grignan_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/unit/estimator_tb.sv \
	    > $(UNIT_DIR)/estimator.build.log
	$(call unit_run,$(UNIT_DIR)/estimator/Vestimator_tb,$(UNIT_DIR)/estimator.log,PASS)
	$(VERILATE) --top-module calendar_tb -Mdir $(UNIT_DIR)/calendar $(CALENDAR_BENCH) > $(UNIT_DIR)/calendar.build.log
	$(call unit_run,$(UNIT_DIR)/calendar/Vcalendar_tb,$(UNIT_DIR)/calendar.log,^PASS)
	$(call unit_run,$(UNIT_DIR)/calendar/Vcalendar_tb +test=taken_slot,$(UNIT_DIR)/calendar_taken_slot.log,^PASS)
	$(call unit_run,$(UNIT_DIR)/calendar/Vcalendar_tb +test=deferral_loop,$(UNIT_DIR)/calendar_deferral_loop.log,^PASS)
	$(call unit_run,$(UNIT_DIR)/calendar/Vcalendar_tb +test=base_turn,$(UNIT_DIR)/calendar_base_turn.log,^PASS)
	$(call unit_run,$(UNIT_DIR)/calendar/Vcalendar_tb +test=held_write,$(UNIT_DIR)/calendar_held_write.log,^PASS)
	$(VERILATE) --top-module bank_tb -Mdir $(UNIT_DIR)/bank rtl/grignan_pkg.sv tb/unit/stub/grignan_sram_state.sv \
	    tb/unit/stub/grignan_sram_ring.sv rtl/grignan_write_buffer.sv rtl/grignan_outer_timer.sv rtl/grignan_bank.sv \
	    rtl/grignan_ack_ingress.sv rtl/grignan_req_ingress.sv rtl/grignan_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv \
	    tb/unit/bank_tb.sv > $(UNIT_DIR)/bank.build.log
	$(call unit_run,$(UNIT_DIR)/bank/Vbank_tb,$(UNIT_DIR)/bank.log,^PASS)
	$(VERILATE) --top-module infra_tb -Mdir $(UNIT_DIR)/infra rtl/grignan_pkg.sv rtl/grignan_sync.sv \
	    rtl/grignan_reset_sync.sv rtl/grignan_time_base.sv rtl/grignan_axil.sv rtl/grignan_regs.sv \
	    rtl/grignan_signature.sv rtl/grignan_bist.sv rtl/grignan_jtag_tap.sv rtl/grignan_sram_state.sv \
	    rtl/grignan_sram_ring.sv rtl/grignan_sram_slot.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_256x256.sv \
	    tb/models/fakeram_256x64.sv tb/unit/infra_tb.sv > $(UNIT_DIR)/infra.build.log
	$(call unit_run,$(UNIT_DIR)/infra/Vinfra_tb +sram_fault=5:58:17:0,$(UNIT_DIR)/infra.log,passed. 0 failed)

# ---------------------------------------------------------------------------
# Four-state reset check of the synthesized netlist (Icarus)
# ---------------------------------------------------------------------------
# The run with every reset held released must fail.
xcheck: $(DESIGN_DIR)/synth.v
	scripts/xcheck.sh $(DESIGN_DIR)/synth.v $(BUILD)/xcheck
	if scripts/xcheck.sh $(DESIGN_DIR)/synth.v $(BUILD)/xcheck_bad +no_reset; then \
	    echo "xcheck passed a design that was never reset"; exit 1; fi

# ---------------------------------------------------------------------------
# Continuous integration: function, placement, early sign-off, floorplan rules
# ---------------------------------------------------------------------------
ci:
	signoff run signoff/grignan.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function
	$(MAKE) unit
	$(MAKE) place
	signoff run signoff/grignan.toml --early $(DESIGN_DIR)/place.odb --out $(BUILD)/signoff/early
	$(MAKE) check-floorplan check-floorplan-bad check-floorplan-utilization-bad check-floorplan-notch-bad
	$(MAKE) vt-share vt-share-bad scan-shift scan-shift-bad \
	    VT_DESIGN=$(DESIGN_DIR)/place.v SCAN_NETLIST=$(DESIGN_DIR)/place.v
	$(MAKE) xcheck
	@echo "ci: 8 passed, 0 failed"

# ---------------------------------------------------------------------------
# Sign-off: the whole build, the signoff command and the own checks
# ---------------------------------------------------------------------------
# Every step runs even when one before it fails; the summary gives each
# step's result and the target fails if any step did, or if a step left no
# result. Three lanes run side by side once the views are built: the whole
# signoff run, its IR drop run with one feed point a bump, and the own checks
# one after another (they share intermediate files).
SIGNOFF_DIR   := $(BUILD)/signoff
SIGNOFF_CORES ?= 8
# SIGNOFF_RECORD=1 writes the whole run's figures to runs/signoff.csv, which
# sign-off's record check holds later runs to; commit the file after it.
SIGNOFF_RECORD ?= 0
OWN_CHECKS    := check-floorplan check-floorplan-bad check-floorplan-utilization-bad check-floorplan-notch-bad xcheck \
                 vt-share vt-share-bad scan-shift scan-shift-bad power-runs power-runs-bad

.PHONY: signoff-full signoff-ir-single signoff-own
signoff: views
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/summary*.txt
	-$(MAKE) --no-print-directory -j3 signoff-full signoff-ir-single signoff-own
	@cat $(SIGNOFF_DIR)/summary_full.txt $(SIGNOFF_DIR)/summary_ir.txt $(SIGNOFF_DIR)/summary_own.txt \
	    > $(SIGNOFF_DIR)/summary.txt
	@cat $(SIGNOFF_DIR)/summary.txt
	@! grep -Eq 'exit [1-9]|FAIL' $(SIGNOFF_DIR)/summary.txt

signoff-full:
	-signoff run signoff/grignan.toml -j $(SIGNOFF_CORES) $(if $(filter 1,$(SIGNOFF_RECORD)),--record) \
	    --out $(SIGNOFF_DIR)/full > $(SIGNOFF_DIR)/full.log 2>&1; \
	    echo "signoff run: exit $$?, $$(tail -1 $(SIGNOFF_DIR)/full.log)" > $(SIGNOFF_DIR)/summary_full.txt

signoff-ir-single:
	-signoff run signoff/grignan.toml --only ir -D bump_feed=.single --out $(SIGNOFF_DIR)/ir_single \
	    > $(SIGNOFF_DIR)/ir_single.log 2>&1; \
	    echo "signoff ir, one feed point a bump: exit $$?, $$(tail -1 $(SIGNOFF_DIR)/ir_single.log)" \
	    > $(SIGNOFF_DIR)/summary_ir.txt

signoff-own:
	@rm -f $(SIGNOFF_DIR)/summary_own.txt.new
	@for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check > $(SIGNOFF_DIR)/$$check.log 2>&1; then result=pass; else result=FAIL; fi; \
	    echo "$$check: $$result" >> $(SIGNOFF_DIR)/summary_own.txt.new; \
	done
	@mv $(SIGNOFF_DIR)/summary_own.txt.new $(SIGNOFF_DIR)/summary_own.txt

clean:
	rm -rf $(DESIGN_DIR)
