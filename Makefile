SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
SIGNOFF_CONFIG := signoff/mynah_fbc.toml

.PHONY: all test model-test bench reset-x model ci signoff-ci early check-floorplan signoff scan-shift scan-shift-fault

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

# every result from a clean checkout: the flow to GDS with its ECO, the hand-off views, the whole sign-off run and the
# project's own checks; each part runs, and the target fails if any failed
signoff:
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory reset-x || status=1; \
	$(MAKE) --no-print-directory final-checks || status=1; \
	exit $$status
