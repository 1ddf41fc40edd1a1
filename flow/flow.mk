FLOW_HOME ?= /opt/orfs/flow
FLOW_OUT := build/flow
OPENROAD_RUN := openroad -no_init -threads 8 -exit
RTL_FILES := design.json $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODE_SDC := constraints/func_hi.sdc constraints/func_lo.sdc constraints/shift.sdc constraints/functional.sdc
STAGE := flow/stage.sh
export FLOW_HOME

.PHONY: synth floorplan pdn scan place check-floorplan check-floorplan-fault early flow-clean

synth:
	$(STAGE) synth $(FLOW_OUT)/1_synth.v $(RTL_FILES) flow/config.mk flow/mynah_fbc.sdc constraints/functional.sdc flow/synth.sh -- \
	  flow/synth.sh

floorplan: synth
	$(STAGE) floorplan $(FLOW_OUT)/2_floorplan.odb $(FLOW_OUT)/1_synth.v flow/setup.tcl flow/floorplan_settings.tcl flow/floorplan.tcl -- \
	  $(OPENROAD_RUN) flow/floorplan.tcl

pdn: floorplan
	$(STAGE) pdn $(FLOW_OUT)/3_pdn.odb $(FLOW_OUT)/2_floorplan.odb flow/setup.tcl flow/pdn.tcl -- \
	  $(OPENROAD_RUN) flow/pdn.tcl

scan: pdn
	$(STAGE) scan $(FLOW_OUT)/3_scan.odb $(FLOW_OUT)/3_pdn.odb flow/setup.tcl flow/scan.tcl -- \
	  $(OPENROAD_RUN) flow/scan.tcl

place: scan
	$(STAGE) global_place $(FLOW_OUT)/4_1_global.odb $(FLOW_OUT)/3_scan.odb flow/setup.tcl flow/floorplan_settings.tcl \
	  flow/global_place.tcl flow/scan_chains.tcl flow/scan_common.tcl flow/mynah_fbc.sdc constraints/functional.sdc -- \
	  $(OPENROAD_RUN) flow/global_place.tcl
	$(STAGE) place $(FLOW_OUT)/4_place.odb $(FLOW_OUT)/4_1_global.odb flow/setup.tcl flow/floorplan_settings.tcl flow/place.tcl \
	  flow/mynah_fbc.sdc constraints/functional.sdc -- \
	  $(OPENROAD_RUN) flow/place.tcl
	mkdir -p $(FLOW_OUT)/reports
	for mode in func_hi func_lo shift; do \
	  $(STAGE) timing_$$mode $(FLOW_OUT)/reports/4_place_$$mode.txt $(FLOW_OUT)/4_place.odb flow/setup.tcl flow/report_timing.tcl $(MODE_SDC) -- \
	    env MODE=$$mode STAGE=4_place $(OPENROAD_RUN) flow/report_timing.tcl || exit 1; \
	  cat $(FLOW_OUT)/reports/4_place_$$mode.txt; \
	done
	$(STAGE) image $(FLOW_OUT)/4_place.png $(FLOW_OUT)/4_place.odb flow/image.tcl -- \
	  env QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/image.tcl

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

early: place
	signoff run signoff/mynah_fbc.toml --early $(FLOW_OUT)/4_place.odb

flow-clean:
	rm -rf $(FLOW_OUT)
