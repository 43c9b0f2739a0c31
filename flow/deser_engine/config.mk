# Engine synthesis in OpenROAD-flow-scripts

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = deser_engine
export DESIGN_NICKNAME = deser_engine
export PLATFORM = asap7

# Sources as the design's JSON lists them
export VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join("$(PROJECT)/" + name for name in json.load(open("$(PROJECT)/designs/deser_engine.json"))["files"]))')
export SYNTH_HDL_FRONTEND = slang

# Arrays are registers or wires here: the memories are the kit macros, and
# slang would otherwise make an array written by continuous assignments a
# memory that Yosys cannot map
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SDC_FILE = $(PROJECT)/constraints/deser_engine.func.sdc

# Map at the slow corner against the real clock
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1176

# LVT first gives the flops and clock buffers; RVT and SLVT are for ABC
# and the resizer to choose from
export ASAP7_USE_VT = LVT RVT SLVT

# Adders go to ABC rather than to the stock FAx1 and HAxp5 map, and
# Yosys skips its generic ABC pass ahead of mapping
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Macro views from the kit
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
