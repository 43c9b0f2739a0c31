# Top synthesis in OpenROAD-flow-scripts, with the engines as black boxes

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ENGINE := $(PROJECT)/build/flow/deser_engine

export DESIGN_NAME = hessonite_deser
export DESIGN_NICKNAME = hessonite_deser
export PLATFORM = asap7

# Sources as the design's JSON lists them, less the engine's own: its
# abstract stands in for it, and with its RTL read as well slang hands the
# black box the names of the engine's generate loops as parameters
export VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join("$(PROJECT)/" + name for name in json.load(open("$(PROJECT)/designs/hessonite_deser.json"))["files"] if not name.startswith("rtl/engine/")))')
export SYNTH_HDL_FRONTEND = slang

# Arrays are registers or wires here: the memories are the kit macros, and
# slang would otherwise make an array written by continuous assignments a
# memory that Yosys cannot map
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SYNTH_BLACKBOXES = deser_engine
export SDC_FILE = $(PROJECT)/constraints/hessonite_deser.func.sdc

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

# Macro views: the kit's SRAMs and the engine's abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(ENGINE)/deser_engine.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(ENGINE)/deser_engine_slow.lib

# The wrappers that only the engine uses are read all the same, so their
# macros need views too
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
