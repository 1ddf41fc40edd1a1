SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
SIGNOFF_CONFIG := signoff/mynah_fbc.toml

.PHONY: all test model-test bench reset-x model ci signoff-ci early check-floorplan signoff scan-shift scan-shift-fault
.PHONY: clock-switch-sdf clock-switch-sdf-fault

all: test

# reference model and bench
model-test:
	python3 -m pytest -q model

bench:
	tb/run.sh

# four-state check of the control outputs after reset
reset-x:
	tests/reset_x/run.sh

test: model-test bench

# scan shift through every chain of a database's netlist (the final one by default); the fault target must see the
# check fail on a copy with the scan inputs of two chains swapped
SCAN_DB ?= build/flow/6_final.odb
scan-shift:
	tests/scan_shift/run.sh $(SCAN_DB)

scan-shift-fault:
	mkdir -p build
	if tests/scan_shift/run.sh --fault swap $(SCAN_DB) > build/scan_shift_fault.log 2>&1; then \
	  echo "scan shift passed a netlist with two chains crossed"; exit 1; \
	fi
	grep -q "^FAIL chain 0" build/scan_shift_fault.log
	grep -q "^FAIL chain 1" build/scan_shift_fault.log
	echo "scan shift rejects the crossed chains"

# clock switch during refetch on the final netlist with SDF delays at SS and FF (CLOCK_DB names another database);
# the fault target must see the pulse check fail on a copy whose mux has plain AND gates for its clock gates, and
# the plane check fail on an expected stream with one pixel dropped
CLOCK_DB ?= build/flow/6_final.odb
clock-switch-sdf:
	tests/clock_switch_sdf/run.sh $(CLOCK_DB)

clock-switch-sdf-fault:
	mkdir -p build/clock_switch_sdf
	if tests/clock_switch_sdf/run.sh --fault gates --corners ss $(CLOCK_DB) \
	    > build/clock_switch_sdf/fault_gates.log 2>&1; then \
	  echo "clock switch passed a netlist with AND gates in the clock mux"; exit 1; \
	fi
	grep -q "^ss: FAIL core clock root .* pulse of" build/clock_switch_sdf/fault_gates.log
	if tests/clock_switch_sdf/run.sh --fault drop --corners ss $(CLOCK_DB) \
	    > build/clock_switch_sdf/fault_drop.log 2>&1; then \
	  echo "clock switch passed an expected stream with a pixel dropped"; exit 1; \
	fi
	grep -q "^ss: FAIL .*frame 3 line 10 pixel 100 is" build/clock_switch_sdf/fault_drop.log
	echo "clock switch rejects the AND-gated mux and the dropped pixel"

# protocol and table pipeline models, outside CI
model:
	model/murphi/run.sh

# physical flow stages
-include flow/flow.mk
-include flow/final.mk

# the checks that every landing runs
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

ci: model-test reset-x signoff-ci place check-floorplan check-floorplan-fault early

# every result from a clean checkout: the flow to GDS with its ECO, the hand-off views, the whole sign-off run (which
# compares the committed views with those just built) and the project's own checks; each part runs, and the target
# fails if any failed
signoff: final
	status=0; \
	$(MAKE) --no-print-directory views > build/views.log 2>&1 || { status=1; tail -n 30 build/views.log; }; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record || status=1; \
	$(MAKE) --no-print-directory reset-x || status=1; \
	$(MAKE) --no-print-directory final-checks || status=1; \
	exit $$status

# three worst paths of each failing timing group of a sign-off run, as runs/RUN_paths.txt
SIGNOFF_OUT ?= build/signoff/mynah_fbc
worst-paths:
	test -n "$(RUN)" || { echo "worst-paths needs RUN=name"; exit 1; }
	python3 flow/worst_paths.py $(SIGNOFF_OUT)/timing runs/$(RUN)_paths.txt

# the excerpt must refuse a copy of the timing reports in which one report is cut off mid-line
WORST_PATHS_FAULT := $(BUILD)/worst_paths/fault
worst-paths-fault:
	rm -rf $(WORST_PATHS_FAULT)
	mkdir -p $(WORST_PATHS_FAULT)/timing
	cd $(SIGNOFF_OUT)/timing && cp --parents */*/setup.rpt */*/hold.rpt $(abspath $(WORST_PATHS_FAULT))/timing
	report=$(SIGNOFF_OUT)/timing/FUNC_HI/SS/setup.rpt; \
	head -c $$(( $$(stat -c %s $$report) / 2 )) $$report > $(WORST_PATHS_FAULT)/timing/FUNC_HI/SS/setup.rpt
	if python3 flow/worst_paths.py $(WORST_PATHS_FAULT)/timing $(WORST_PATHS_FAULT)/paths.txt \
	    2> $(WORST_PATHS_FAULT)/fault.log; then \
	  echo "worst_paths read a truncated setup report"; exit 1; \
	fi
	cat $(WORST_PATHS_FAULT)/fault.log
	grep -Eq "FUNC_HI/SS/setup.rpt:[0-9]+: (cannot parse|report ends)" $(WORST_PATHS_FAULT)/fault.log
	echo "worst_paths rejects the truncated report"

.PHONY: worst-paths worst-paths-fault

# hand-off views read back as an integrator would; the fault target must see the check fail on a copy with one
# clock-to-output table 25% slower and one supply strap left out of the LEF
.PHONY: views-check views-check-fault
views-check:
	tests/views_check/run.sh build/views

views-check-fault:
	mkdir -p build/views_check
	if tests/views_check/run.sh --fault build/views > build/views_check/fault.log 2>&1; then \
	  echo "views check passed a model with a scaled table"; exit 1; \
	fi
	grep -q '^FAIL func_hi ss: out of tolerance: output pln_data\[0\] cdclk_a rise rise' \
	  build/views_check/fault/compare_func_hi_ss.txt
	grep -q '^FAIL VDD has 22 straps on M9' build/views_check/fault/layout.log
	echo "views check rejects the scaled arc and the missing strap"

# units and SRAM macros of a routed database, the README's picture
UNIT_DB ?= build/flow/6_final.odb
unit-image:
	mkdir -p $(BUILD)/unit_image
	env UNIT_DB=$(UNIT_DB) UNIT_DUMP=$(BUILD)/unit_image/units.txt openroad -no_init -threads 1 -exit flow/unit_image.tcl
	env QT_QPA_PLATFORM=offscreen python3 flow/unit_image.py $(BUILD)/unit_image/units.txt doc/images/units.png

.PHONY: unit-image
