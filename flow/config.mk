export DESIGN_NAME = mynah_fbc
export DESIGN_NICKNAME = mynah_fbc
export PLATFORM = asap7

# sources in design.json's order
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export SDC_FILE = $(PROJECT_ROOT)/flow/mynah_fbc.sdc
export SYNTH_HDL_FRONTEND = slang

# register arrays stay flops: their entries have clock gates of their own, which memory mapping cannot take
export SYNTH_SLANG_ARGS = --no-implicit-memories

# slow corner, plain adders, flops and clock buffers in LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
