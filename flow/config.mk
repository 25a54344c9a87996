# Synthesis settings for OpenROAD-flow-scripts

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = kootenay_srs
export DESIGN_NICKNAME = kootenay_srs
export PLATFORM = asap7

# Sources, as design.json lists them
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export VERILOG_FILES
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 904

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Slow corner, LVT first for the flops and clock buffers; SLVT only by repair
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# Multipliers come out faster from ABC alone than from the stock full and
# half adder cells, so the adder map is empty and synth skips its own ABC pass.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Every module boundary is kept. Cells then carry their unit's name, and the
# worst path came out 220 ps shorter at placement than from a flat netlist.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export NUM_CORES = 8
