# ---------------------------------------------------------------------------
# Makefile  Implementation flow of op_cache
# ---------------------------------------------------------------------------

THREADS    ?= 8
FLOW_BUILD ?= build/flow
FLOW_HOME  ?= /opt/orfs/flow
RTL_FILES  ?= $(wildcard rtl/*_pkg.sv) $(filter-out $(wildcard rtl/*_pkg.sv),$(wildcard rtl/*.sv))

PLATFORM   := $(FLOW_HOME)/platforms/asap7
LIB_DIR    := $(FLOW_BUILD)/lib
LOG_DIR    := $(FLOW_BUILD)/logs
REPORT_DIR := $(FLOW_BUILD)/reports

export FLOW_HOME FLOW_BUILD THREADS RTL_FILES
export QT_QPA_PLATFORM = offscreen

# Each run leaves its log, and its run time and peak memory in a .time file beside it.
OPENROAD = /usr/bin/time -f "%e s %M KB" -o $(LOG_DIR)/$(1).time \
           openroad -no_init -no_splash -exit -threads $(THREADS) $(2) > $(LOG_DIR)/$(1).log 2>&1 \
           || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }

FLOW_COMMON := flow/common.tcl flow/settings.tcl constraints/func.sdc

.PHONY: synth floorplan place report check-floorplan ci-place clean-flow

# ===========================================================================
# Stages
# ===========================================================================
synth:     $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/6_pdn.odb
place:     $(FLOW_BUILD)/9_place.odb
report:    $(REPORT_DIR)/place_summary.rpt

# Liberty views unpacked at run time
$(LIB_DIR)/.unpacked:
	mkdir -p $(LIB_DIR) $(LOG_DIR) $(REPORT_DIR)
	for vt in RVT LVT SLVT; do for corner in SS FF TT; do \
	    for file in $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_$${vt}_$${corner}_nldm_*.lib.gz; do \
	        gunzip -c $$file > $(LIB_DIR)/$$(basename $$file .gz); \
	    done; \
	done; done
	touch $@

$(FLOW_BUILD)/synth.v: $(RTL_FILES) flow/synth.tcl flow/settings.tcl $(LIB_DIR)/.unpacked
	/usr/bin/time -f "%e s %M KB" -o $(LOG_DIR)/1_synth.time \
	    yosys -c flow/synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/synth.v flow/floorplan.tcl $(FLOW_COMMON)
	$(call OPENROAD,2_floorplan,flow/floorplan.tcl)

$(FLOW_BUILD)/3_macros.odb: $(FLOW_BUILD)/2_floorplan.odb flow/macros.tcl
	$(call OPENROAD,3_macros,flow/macros.tcl)

$(FLOW_BUILD)/4_pins.odb: $(FLOW_BUILD)/3_macros.odb flow/pins.tcl flow/pin_order.txt
	$(call OPENROAD,4_pins,flow/pins.tcl)

$(FLOW_BUILD)/5_scan.odb: $(FLOW_BUILD)/4_pins.odb flow/scan_swap.tcl
	$(call OPENROAD,5_scan,flow/scan_swap.tcl)

$(FLOW_BUILD)/6_pdn.odb: $(FLOW_BUILD)/5_scan.odb flow/pdn.tcl
	$(call OPENROAD,6_pdn,flow/pdn.tcl)

$(FLOW_BUILD)/7_global_place.odb: $(FLOW_BUILD)/6_pdn.odb flow/place_global.tcl
	$(call OPENROAD,7_global_place,flow/place_global.tcl)

$(FLOW_BUILD)/8_scan_stitch.odb: $(FLOW_BUILD)/7_global_place.odb flow/scan_stitch.tcl
	$(call OPENROAD,8_scan_stitch,flow/scan_stitch.tcl)

$(FLOW_BUILD)/9_place.odb: $(FLOW_BUILD)/8_scan_stitch.odb flow/place_detail.tcl
	$(call OPENROAD,9_place,flow/place_detail.tcl)

$(REPORT_DIR)/place_summary.rpt: $(FLOW_BUILD)/9_place.odb flow/report_place.tcl
	$(call OPENROAD,report_place,flow/report_place.tcl)

# ===========================================================================
# Checks
# ===========================================================================
check-floorplan: $(FLOW_BUILD)/9_place.odb
	$(call OPENROAD,check_floorplan,scripts/check_floorplan.tcl)
	cat $(REPORT_DIR)/check_floorplan.rpt

# Synthesis through global placement and stitching, held to the constraints, macros and supplies
ci-place: $(FLOW_BUILD)/8_scan_stitch.odb
	SDC_FILE=constraints/func.sdc  $(call OPENROAD,ci_func,flow/ci_checks.tcl)
	SDC_FILE=constraints/shift.sdc $(call OPENROAD,ci_shift,flow/ci_checks.tcl)
	cat $(REPORT_DIR)/ci_func.rpt $(REPORT_DIR)/ci_shift.rpt

clean-flow:
	rm -rf $(FLOW_BUILD)
