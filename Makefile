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

FLOW_COMMON := flow/common.tcl flow/settings.tcl constraints/func.sdc constraints/flow.sdc

.PHONY: synth floorplan place report check-floorplan check-final ci-place clean-flow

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

# The same checks on the routed database, utilization reported only
check-final: $(FLOW_BUILD)/final.odb
	CHECK_DB=$< CHECK_STAGE=final CHECK_REPORT=check_final $(call OPENROAD,check_final,scripts/check_floorplan.tcl)
	cat $(REPORT_DIR)/check_final.rpt

# Synthesis through global placement and stitching, held to the constraints, macros and supplies
ci-place: $(FLOW_BUILD)/8_scan_stitch.odb
	SDC_FILE=constraints/func.sdc  $(call OPENROAD,ci_func,flow/ci_checks.tcl)
	SDC_FILE=constraints/shift.sdc $(call OPENROAD,ci_shift,flow/ci_checks.tcl)
	cat $(REPORT_DIR)/ci_func.rpt $(REPORT_DIR)/ci_shift.rpt

clean-flow:
	rm -rf $(FLOW_BUILD)

# ===========================================================================
# Back end: clock tree, routing, final layout, views and sign-off
# ===========================================================================
BACKEND_COMMON := $(FLOW_COMMON) flow/backend.tcl
VIEW_DIR       := $(FLOW_BUILD)/views
VIEW_CORNERS   := SS TT FF
VIEW_MODES     := func shift
VIEW_LAYOUT    := $(addprefix $(VIEW_DIR)/op_cache,.lef .v _physical.v _pins.txt .spef)
SIGNOFF_CONFIG ?= signoff/op_cache.toml
SIGNOFF_JOBS   ?= $(THREADS)
# --record writes the run's main figures to runs/signoff.csv, to be committed with the run record.
SIGNOFF_ARGS   ?=

.PHONY: cts route final views compare-views report-final signoff

cts:          $(FLOW_BUILD)/10_cts.odb
route:        $(FLOW_BUILD)/12_route.odb
final:        $(FLOW_BUILD)/final.gds
views:        $(FLOW_BUILD)/final.gds $(VIEW_LAYOUT) $(VIEW_DIR)/op_cache_pin_order.txt \
              $(VIEW_CORNERS:%=$(VIEW_DIR)/op_cache_%.spef) $(VIEW_CORNERS:%=$(VIEW_DIR)/op_cache_%.lib) \
              $(VIEW_MODES:%=$(VIEW_DIR)/op_cache_%.sdc)
report-final: $(REPORT_DIR)/final_summary.rpt

$(FLOW_BUILD)/10_cts.odb: $(FLOW_BUILD)/9_place.odb flow/cts.tcl $(BACKEND_COMMON)
	$(call OPENROAD,10_cts,flow/cts.tcl)

$(FLOW_BUILD)/11_global_route.odb: $(FLOW_BUILD)/10_cts.odb flow/global_route.tcl
	$(call OPENROAD,11_global_route,flow/global_route.tcl)

$(FLOW_BUILD)/12_detail_route.odb: $(FLOW_BUILD)/11_global_route.odb flow/detail_route.tcl
	$(call OPENROAD,12_detail_route,flow/detail_route.tcl)

# The last setup, hold and slew misses are mended on the routed block by swapping flavours, which
# leaves every wire as it is.
$(FLOW_BUILD)/12_eco.odb: $(FLOW_BUILD)/12_detail_route.odb flow/eco.tcl flow/eco_apply.tcl flow/eco_common.tcl
	$(call OPENROAD,12_eco_choose,flow/eco.tcl)
	$(call OPENROAD,12_eco,flow/eco_apply.tcl)

# Hold misses that no swap could mend get buffers at their endpoints, which are then placed and
# routed. Without a miss the database is copied through.
$(FLOW_BUILD)/12_eco_hold.odb: $(FLOW_BUILD)/12_eco.odb flow/eco_hold.tcl flow/eco_common.tcl
	$(call OPENROAD,12_eco_hold,flow/eco_hold.tcl)

$(FLOW_BUILD)/12_route.odb: $(FLOW_BUILD)/12_eco_hold.odb flow/fill.tcl
	$(call OPENROAD,12_route,flow/fill.tcl)

# final.odb, final.def and final.v come with the GDS.
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/12_route.odb flow/final.tcl
	$(call OPENROAD,final,flow/final.tcl)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.gds

# Views: abstract, netlists, placed pins and parasitics in one session, then one session for each
# corner's timing model and each mode's constraints
$(VIEW_LAYOUT) &: $(FLOW_BUILD)/final.gds flow/views.tcl
	mkdir -p $(VIEW_DIR)
	VIEW_STEP=layout $(call OPENROAD,views_layout,flow/views.tcl)

# The kit has one set of extraction rules, so every corner's SPEF is the same extraction.
$(VIEW_CORNERS:%=$(VIEW_DIR)/op_cache_%.spef): $(VIEW_DIR)/op_cache.spef
	cp $< $@

# write_timing_model counts the clock port's driving cell into every arc, so the models are written
# from the functional constraints without set_driving_cell.
$(VIEW_DIR)/op_cache_model.sdc: constraints/func.sdc
	mkdir -p $(VIEW_DIR)
	grep -v '^ *set_driving_cell ' $< > $@

$(VIEW_CORNERS:%=$(VIEW_DIR)/op_cache_%.lib): $(VIEW_DIR)/op_cache_%.lib: $(VIEW_DIR)/op_cache_%.spef \
                                              $(VIEW_DIR)/op_cache_model.sdc flow/views.tcl $(LIB_DIR)/.unpacked
	VIEW_STEP=$* $(call OPENROAD,views_$*,flow/views.tcl)

# Each mode's constraints as read at SS on the final database, with the port budgets' reference
# register named
$(VIEW_MODES:%=$(VIEW_DIR)/op_cache_%.sdc): $(VIEW_DIR)/op_cache_%.sdc: constraints/%.sdc \
                                           $(VIEW_DIR)/op_cache_SS.spef flow/views.tcl $(LIB_DIR)/.unpacked
	VIEW_STEP=$* $(call OPENROAD,views_$*,flow/views.tcl)

$(VIEW_DIR)/op_cache_pin_order.txt: flow/pin_order.txt
	mkdir -p $(VIEW_DIR)
	cp $< $@

# Each timing model against flat timing of the final database at its corner, and the abstract's pins
# against the pin order, into $(REPORT_DIR)/compare_views.rpt
compare-views: views
	scripts/compare_views --threads $(THREADS)

$(REPORT_DIR)/final_summary.rpt: $(FLOW_BUILD)/final.gds flow/report_final.tcl flow/eco_common.tcl
	$(call OPENROAD,report_final,flow/report_final.tcl)

# From a clean checkout: synthesis to GDS, views and reports, then every sign-off group and the
# project's own checks on the final database. Each part runs even when an earlier one fails.
signoff: $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/final.gds views report-final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k check-final checks || status=1; \
	exit $$status

# ===========================================================================
# Continuous integration
# ===========================================================================
CI_JOBS ?= 6

.PHONY: ci ci-function ci-early

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/ci_function

ci-early: ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/8_scan_stitch.odb -j $(CI_JOBS) --out build/signoff/ci_early

# The bench and mutants run beside the flow, which takes most of the time.
ci:
	$(MAKE) -j 2 ci-function ci-early
	$(MAKE) check-floorplan reset-xcheck

# ===========================================================================
# Project checks: reset X check on the RTL, scan shift and BIST on the netlist
# ===========================================================================
# The netlist is the routed one once it exists, else the placed one written here.
CHECK_DIR     := build/checks
CHECK_THREADS ?= 4
PLACE_NETLIST := $(CHECK_DIR)/place.v
NETLIST       ?= $(if $(wildcard $(FLOW_BUILD)/final.v),$(FLOW_BUILD)/final.v,$(PLACE_NETLIST))

export CHECK_THREADS

.PHONY: checks reset-xcheck scan-shift-sim bist-netlist-sim power-ratios

checks: reset-xcheck scan-shift-sim bist-netlist-sim power-ratios $(if $(wildcard $(FLOW_BUILD)/final.v),clock-tree-report)

$(PLACE_NETLIST): $(FLOW_BUILD)/9_place.odb scripts/write_netlist.tcl
	mkdir -p $(CHECK_DIR)
	CHECK_DATABASE=$< CHECK_NETLIST=$@ openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) \
	    scripts/write_netlist.tcl > $(CHECK_DIR)/write_netlist.log 2>&1 || { tail -20 $(CHECK_DIR)/write_netlist.log; exit 1; }

reset-xcheck:
	scripts/reset_xcheck

scan-shift-sim: $(NETLIST)
	scripts/scan_shift_sim --netlist $(NETLIST) --chains $(REPORT_DIR)/scan_chains.rpt

bist-netlist-sim: $(NETLIST)
	scripts/bist_netlist_sim --netlist $(NETLIST)

# The routed netlist is measured with its extracted parasitics, the placed one without.
POWER_SPEF ?= $(if $(filter $(FLOW_BUILD)/final.v,$(NETLIST)),$(REPORT_DIR)/final.spef)

$(REPORT_DIR)/final.spef: $(REPORT_DIR)/final_summary.rpt

# On the routed netlist the hold buffers are classed first, and their power is given by class.
POWER_HOLD ?= $(if $(POWER_SPEF),$(REPORT_DIR)/hold_buffers.txt)

power-ratios: $(NETLIST) $(POWER_SPEF) $(POWER_HOLD)
	scripts/power_ratios --netlist $(NETLIST) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	    $(if $(POWER_HOLD),--hold-classes $(POWER_HOLD))

# Clock network by level (cells, wire, power estimate, insertion delay) and hold buffers by class,
# on the final database with its extraction
.PHONY: clock-tree-report hold-buffer-report

clock-tree-report: $(REPORT_DIR)/final.spef
	TREE_DATABASE=$(FLOW_BUILD)/final.odb TREE_SPEF=$< TREE_REPORT=$(REPORT_DIR)/clock_tree.rpt \
	    $(call OPENROAD,clock_tree_report,scripts/clock_tree_report.tcl)

hold-buffer-report: $(REPORT_DIR)/hold_buffers.txt

$(REPORT_DIR)/hold_buffers.txt: $(REPORT_DIR)/final.spef scripts/hold_buffer_report.tcl
	HOLD_DATABASE=$(FLOW_BUILD)/final.odb HOLD_SPEF=$< HOLD_REPORT=$(REPORT_DIR)/hold_buffers.rpt HOLD_CLASSES=$@ \
	    $(call OPENROAD,hold_buffer_report,scripts/hold_buffer_report.tcl)
