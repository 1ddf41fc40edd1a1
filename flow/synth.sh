#!/usr/bin/env bash
# synthesis through OpenROAD-flow-scripts, then the netlist and database under build/flow
set -euo pipefail

root=$(pwd)
work=$root/build/flow/orfs
results=$work/results/asap7/mynah_fbc/base

# the platform sets DONT_USE_CELLS itself, so only the command line can extend it
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

make --no-print-directory -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$work" NUM_CORES=8 \
  DONT_USE_CELLS="$dont_use" clean_synth synth

cp "$results/1_2_yosys.v" build/flow/1_synth.v
cp "$results/1_synth.odb" build/flow/1_synth.odb
cp "$work/reports/asap7/mynah_fbc/base/synth_stat.txt" build/flow/1_synth_stat.txt
