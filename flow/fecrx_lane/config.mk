# Lane partition synthesis

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = fecrx_lane
export DESIGN_NICKNAME = fecrx_lane
export PLATFORM = asap7

# Read the source list from the design description, package first
export VERILOG_FILES = $(shell python3 -c 'import json, sys; print(" ".join("$(PROJECT_ROOT)/" + name for name in json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/fecrx_lane.json)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/flow/fecrx_lane/func.sdc

# Map at the slow corner for the core clock, with LVT flops and clock cells
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# Leave adders to ABC instead of FAx1 and HAxp5, which are slow at SS
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Flatten the partition but keep register names for equivalence and scan
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1
