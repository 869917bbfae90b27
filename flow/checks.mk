# ---------------------------------------------------------------------------
# checks.mk  Scan, threshold, utilization and power checks
# ---------------------------------------------------------------------------
# Each check has a -bad target that runs it on a damaged copy of its input
# and succeeds only when the check fails.

.PHONY: vt-share vt-share-bad check-floorplan-utilization-bad

VT_DESIGN    ?= $(DESIGN_DIR)/final.v

# ---------------------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------------------
# A database is read through OpenROAD's Python
VT_READER    = $(if $(filter %.odb,$(VT_DESIGN)),$(OPENROAD) -python,$(PYTHON_EXE))

vt-share: $(VT_DESIGN)
	$(VT_READER) scripts/check_vt_share.py $(VT_DESIGN)

# Every RVT cell of the copy is renamed to its SLVT twin
vt-share-bad: $(VT_DESIGN)
	@mkdir -p $(BUILD)/vt_share_bad
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(VT_DESIGN) > $(BUILD)/vt_share_bad/slvt.v
	if $(PYTHON_EXE) scripts/check_vt_share.py $(BUILD)/vt_share_bad/slvt.v > $(BUILD)/vt_share_bad/check.log 2>&1; then \
	    echo "vt_share passed a netlist of mostly SLVT cells"; exit 1; fi
	grep '^FAIL' $(BUILD)/vt_share_bad/check.log

# ---------------------------------------------------------------------------
# Utilization of the notched core
# ---------------------------------------------------------------------------
# check-floorplan judges the utilization; a floorplan copy with a sixth of
# its cells removed must fail that rule.
check-floorplan-utilization-bad: $(DESIGN_DIR)/place.odb
	THIN_FROM=$(DESIGN_DIR)/floorplan.odb THIN_TO=$(DESIGN_DIR)/thinned.odb \
	    $(OPENROAD) -log $(LOG_DIR)/thinned.log scripts/thin_cells.tcl > /dev/null
	if $(OPENROAD) -python scripts/check_floorplan.py $(DESIGN_DIR)/thinned.odb $(DESIGN_DIR)/place.odb \
	    > $(LOG_DIR)/check_floorplan_thinned.log 2>&1; then \
	    echo "check_floorplan passed a thinned floorplan"; exit 1; fi
	grep '^FAIL floorplan: utilization' $(LOG_DIR)/check_floorplan_thinned.log
