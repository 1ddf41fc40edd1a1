FLOW_HOME ?= /opt/orfs/flow
FLOW_OUT := build/flow
OPENROAD_RUN := openroad -no_init -threads 8 -exit
# the detailed routes run alone (about 36 GB of 48), on 14 threads
ROUTE_RUN := openroad -no_init -threads 14 -exit
RTL_FILES := design.json $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODE_SDC := constraints/func_hi.sdc constraints/func_lo.sdc constraints/shift.sdc constraints/functional.sdc
STAGE := flow/stage.sh
export FLOW_HOME

# timing of a stage's database in every mode, at the corners given, the sessions side by side
define stage_timing
	mkdir -p $(FLOW_OUT)/reports
	status=0; \
	for corner in $(2); do for mode in func_hi func_lo shift; do \
	  $(STAGE) timing_$(1)_$${mode}_$$corner $(FLOW_OUT)/reports/$(1)_$${mode}_$$corner.txt $(FLOW_OUT)/$(1).odb \
	    flow/setup.tcl flow/parasitics.tcl flow/report_timing.tcl $(MODE_SDC) -- \
	    env MODE=$$mode STAGE=$(1) CORNER=$$corner $(OPENROAD_RUN) flow/report_timing.tcl & \
	done; done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for corner in $(2); do for mode in func_hi func_lo shift; do \
	  cat $(FLOW_OUT)/reports/$(1)_$${mode}_$$corner.txt || status=1; \
	done; done; \
	exit $$status
endef

.PHONY: synth floorplan pdn scan place cts clocks global-route route check-floorplan check-floorplan-fault early flow-clean slvt-share gray-spread final-checks

synth:
	$(STAGE) synth $(FLOW_OUT)/1_synth.v $(RTL_FILES) flow/config.mk flow/mynah_fbc.sdc constraints/functional.sdc flow/synth.sh -- \
	  flow/synth.sh

floorplan: synth
	$(STAGE) floorplan $(FLOW_OUT)/2_floorplan.odb $(FLOW_OUT)/1_synth.v flow/setup.tcl flow/floorplan_settings.tcl flow/floorplan.tcl -- \
	  $(OPENROAD_RUN) flow/floorplan.tcl

pdn: floorplan
	$(STAGE) pdn $(FLOW_OUT)/3_pdn.odb $(FLOW_OUT)/2_floorplan.odb flow/setup.tcl flow/pdn.tcl flow/pdn_grid.tcl -- \
	  $(OPENROAD_RUN) flow/pdn.tcl

scan: pdn
	$(STAGE) scan $(FLOW_OUT)/3_scan.odb $(FLOW_OUT)/3_pdn.odb flow/setup.tcl flow/scan.tcl -- \
	  $(OPENROAD_RUN) flow/scan.tcl

place: scan
	$(STAGE) global_place $(FLOW_OUT)/4_1_global.odb $(FLOW_OUT)/3_scan.odb flow/setup.tcl flow/floorplan_settings.tcl \
	  flow/global_place.tcl flow/scan_chains.tcl flow/scan_common.tcl flow/mynah_fbc.sdc constraints/functional.sdc -- \
	  $(OPENROAD_RUN) flow/global_place.tcl
	$(STAGE) place $(FLOW_OUT)/4_place.odb $(FLOW_OUT)/4_1_global.odb flow/setup.tcl flow/floorplan_settings.tcl flow/place.tcl flow/scan_enable.tcl \
	  flow/mynah_fbc.sdc constraints/functional.sdc -- \
	  $(OPENROAD_RUN) flow/place.tcl
	$(call stage_timing,4_place,ss)
	$(STAGE) image $(FLOW_OUT)/4_place.png $(FLOW_OUT)/4_place.odb flow/image.tcl -- \
	  env QT_QPA_PLATFORM=offscreen STAGE=4_place $(OPENROAD_RUN) flow/image.tcl

cts: place
	$(STAGE) clock_tree $(FLOW_OUT)/5_tree.odb $(FLOW_OUT)/4_place.odb flow/setup.tcl flow/clock_tree.tcl flow/mynah_fbc.sdc \
	  constraints/functional.sdc -- $(OPENROAD_RUN) flow/clock_tree.tcl
	$(STAGE) cts $(FLOW_OUT)/5_cts_func.odb $(FLOW_OUT)/5_tree.odb $(FLOW_OUT)/clock_tree_detached.txt flow/setup.tcl flow/cts.tcl \
	  flow/mynah_fbc.sdc constraints/functional.sdc -- $(OPENROAD_RUN) flow/cts.tcl
	$(STAGE) cts_shift $(FLOW_OUT)/5_cts.odb $(FLOW_OUT)/5_cts_func.odb flow/setup.tcl flow/cts_shift.tcl constraints/shift.sdc -- \
	  $(OPENROAD_RUN) flow/cts_shift.tcl
	$(STAGE) cts_plane_ff $(FLOW_OUT)/5_cts_plane_ff.odb $(FLOW_OUT)/5_cts.odb flow/setup.tcl flow/cts_plane.tcl flow/mynah_fbc.sdc \
	  constraints/functional.sdc -- env CORNER=ff $(OPENROAD_RUN) flow/cts_plane.tcl
	$(STAGE) cts_plane_ss $(FLOW_OUT)/5_cts_plane_ss.odb $(FLOW_OUT)/5_cts_plane_ff.odb flow/setup.tcl flow/cts_plane.tcl flow/mynah_fbc.sdc \
	  constraints/functional.sdc -- env CORNER=ss $(OPENROAD_RUN) flow/cts_plane.tcl
	$(STAGE) cts_slew $(FLOW_OUT)/5_cts_slew.odb $(FLOW_OUT)/5_cts_plane_ss.odb flow/setup.tcl flow/cts_slew.tcl flow/mynah_fbc.sdc \
	  constraints/functional.sdc -- $(OPENROAD_RUN) flow/cts_slew.tcl
	cat $(FLOW_OUT)/reports/5_cts_slew.txt
	$(call stage_timing,5_cts_slew,ss ff)
	$(STAGE) image_5_cts $(FLOW_OUT)/5_cts_slew.png $(FLOW_OUT)/5_cts_slew.odb flow/image.tcl -- \
	  env QT_QPA_PLATFORM=offscreen STAGE=5_cts_slew $(OPENROAD_RUN) flow/image.tcl

# tree insertion and skew against the clocking targets, in both functional modes
define clock_figures
	mkdir -p $(FLOW_OUT)/reports $(FLOW_OUT)/logs
	status=0; \
	for mode in func_hi func_lo; do \
	  env MODE=$$mode STAGE=$(1) $(OPENROAD_RUN) flow/clock_report.tcl > $(FLOW_OUT)/logs/clocks_$(1)_$$mode.log 2>&1 || status=1; \
	  cat $(FLOW_OUT)/reports/$(1)_clocks_$$mode.txt || status=1; \
	done; \
	exit $$status
endef

clocks: cts
	$(call clock_figures,5_cts_slew)

# Timing repair on the global routes' parasitics, ahead of the detailed route, so that the ECO on the routed database
# takes only the last paths: in run eco_3 the routed database needed 1,294 cells and 2,693 nets routed again, and
# its hold misses after the detailed route lay up to 8 ps beyond those at global route (run grt_3 against eco_3),
# hence the larger hold margin here.
GRT_MARGINS := SETUP_MARGIN=10 HOLD_MARGIN=10
global-route: cts
	$(STAGE) global_route $(FLOW_OUT)/5_1_grt.odb $(FLOW_OUT)/5_cts_slew.odb flow/setup.tcl flow/floorplan_settings.tcl flow/global_route.tcl \
	  flow/mynah_fbc.sdc constraints/functional.sdc -- \
	  env QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/global_route.tcl
	$(STAGE) image_5_1_grt $(FLOW_OUT)/5_1_grt.png $(FLOW_OUT)/5_1_grt.odb flow/image.tcl -- \
	  env QT_QPA_PLATFORM=offscreen STAGE=5_1_grt $(OPENROAD_RUN) flow/image.tcl
	$(STAGE) grt_repair_functional $(FLOW_OUT)/5_2_grt_func.odb $(FLOW_OUT)/5_1_grt.odb flow/setup.tcl \
	  flow/floorplan_settings.tcl flow/eco.tcl flow/eco_skew.tcl flow/mynah_fbc.sdc constraints/functional.sdc -- \
	  env MODE=functional PARASITICS=global $(GRT_MARGINS) INPUT=5_1_grt OUTPUT=5_2_grt_func $(OPENROAD_RUN) flow/eco.tcl
	$(STAGE) grt_repair_shift $(FLOW_OUT)/5_2_grt.odb $(FLOW_OUT)/5_2_grt_func.odb flow/setup.tcl \
	  flow/floorplan_settings.tcl flow/eco.tcl flow/eco_skew.tcl constraints/shift.sdc -- \
	  env MODE=shift PARASITICS=global $(GRT_MARGINS) INPUT=5_2_grt_func OUTPUT=5_2_grt $(OPENROAD_RUN) flow/eco.tcl
	cat $(FLOW_OUT)/reports/5_2_grt_func.txt $(FLOW_OUT)/reports/5_2_grt.txt
	$(call stage_timing,5_2_grt,ss ff)

route: global-route
	$(STAGE) route $(FLOW_OUT)/5_route.odb $(FLOW_OUT)/5_2_grt.odb flow/setup.tcl flow/floorplan_settings.tcl flow/route.tcl -- \
	  $(ROUTE_RUN) flow/route.tcl

check-floorplan: place
	$(OPENROAD_RUN) flow/check_floorplan.tcl

# the check must reject a copy with a turned macro and a moved pin
check-floorplan-fault: place
	$(OPENROAD_RUN) flow/check_floorplan_fault.tcl
	if CHECK_DB=$(FLOW_OUT)/4_place_fault.odb $(OPENROAD_RUN) flow/check_floorplan.tcl > $(FLOW_OUT)/logs/check_floorplan_fault.log 2>&1; then \
	  echo "check_floorplan passed a faulty database"; exit 1; \
	fi
	grep -q "pins must face west" $(FLOW_OUT)/logs/check_floorplan_fault.log
	grep -q "pln_valid south" $(FLOW_OUT)/logs/check_floorplan_fault.log
	echo "check_floorplan rejects the faulty database"

# SLVT cells against the limit on the share of standard cells
slvt-share: place
	mkdir -p $(FLOW_OUT)/logs
	status=0; \
	$(OPENROAD_RUN) flow/slvt_share.tcl > $(FLOW_OUT)/logs/slvt_share.log 2>&1 || status=1; \
	tail -n 1 $(FLOW_OUT)/logs/slvt_share.log; \
	exit $$status

# Gray pointer bus delay and spread between the core clock and fclk, in both functional modes
gray-spread: cts
	mkdir -p $(FLOW_OUT)/logs
	status=0; \
	for mode in func_hi func_lo; do \
	  if env MODE=$$mode $(OPENROAD_RUN) flow/gray_spread.tcl > $(FLOW_OUT)/logs/gray_spread_$$mode.log 2>&1; then \
	    sed -n '/^Gray pointer buses/,$$p' $(FLOW_OUT)/logs/gray_spread_$$mode.log; \
	  else \
	    status=1; \
	    tail -n 20 $(FLOW_OUT)/logs/gray_spread_$$mode.log; \
	  fi; \
	done; \
	exit $$status

early: place
	signoff run signoff/mynah_fbc.toml --early $(FLOW_OUT)/4_place.odb

flow-clean:
	rm -rf $(FLOW_OUT)

# the project's own checks on the final database: stage timing at every corner, the trees, the Gray buses, the SLVT
# share and the scan shift simulation; each runs, and the target fails if any failed
final-checks: final
	status=0; \
	$(MAKE) --no-print-directory final-timing || status=1; \
	$(MAKE) --no-print-directory final-clocks || status=1; \
	$(MAKE) --no-print-directory final-gray || status=1; \
	$(MAKE) --no-print-directory final-slvt || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	exit $$status

.PHONY: final-timing final-clocks final-gray final-slvt
final-timing:
	$(call stage_timing,6_final,ss tt ff)

final-clocks:
	$(call clock_figures,6_final)

final-gray:
	mkdir -p $(FLOW_OUT)/logs
	status=0; \
	for mode in func_hi func_lo; do \
	  if env MODE=$$mode GRAY_DB=$(FLOW_OUT)/6_final.odb $(OPENROAD_RUN) flow/gray_spread.tcl > $(FLOW_OUT)/logs/gray_6_final_$$mode.log 2>&1; then \
	    sed -n '/^Gray pointer buses/,$$p' $(FLOW_OUT)/logs/gray_6_final_$$mode.log; \
	  else \
	    status=1; \
	    tail -n 20 $(FLOW_OUT)/logs/gray_6_final_$$mode.log; \
	  fi; \
	done; \
	exit $$status

final-slvt:
	mkdir -p $(FLOW_OUT)/logs
	status=0; \
	SLVT_DB=$(FLOW_OUT)/6_final.odb $(OPENROAD_RUN) flow/slvt_share.tcl > $(FLOW_OUT)/logs/slvt_6_final.log 2>&1 || status=1; \
	tail -n 1 $(FLOW_OUT)/logs/slvt_6_final.log; \
	exit $$status
