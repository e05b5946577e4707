# ORFS settings for synthesis of tsc; floorplan onwards runs our own stages
export DESIGN_NAME = tsc
export PLATFORM = asap7

# sources in design.json order, else every file under rtl/ with the package first
TSC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VERILOG_FILES ?= $(shell cd $(TSC_ROOT) && python3 flow/rtl_files.py)
export SDC_FILE = $(TSC_ROOT)/constraints/tsc.sdc
export SYNTH_HDL_FRONTEND = slang

# slow corner, flops and clock cells from the first Vt named
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# no stock adder map, no generic ABC pass: faster arithmetic at the slow corner
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# keep every module, so registers keep their paths and equal registers of
# different lanes are not merged across the die
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Constants must cross module boundaries: the shared carry-save tree takes the
# multipliers' constant rows as inputs, and without this it keeps a full adder
# for each of them (73,089 cells against 65,397).
export SYNTH_OPT_HIER = 1

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
