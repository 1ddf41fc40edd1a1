SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
SIGNOFF_CONFIG := signoff/mynah_fbc.toml

.PHONY: all test model-test bench reset-x model ci signoff-ci early check-floorplan signoff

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

# protocol and table pipeline models, outside CI
model:
	model/murphi/run.sh

# physical flow stages
-include flow/flow.mk

# the checks that every landing runs
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

ci: model-test reset-x signoff-ci place check-floorplan check-floorplan-fault early
