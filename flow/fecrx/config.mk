# fecrx synthesis settings

export DESIGN_NAME     = fecrx
export DESIGN_NICKNAME = fecrx
export PLATFORM        = asap7

FECRX_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# sources from the design description, package first
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(shell python3 -c 'import json, sys; print(" ".join("$(FECRX_ROOT)/" + name for name in json.load(open(sys.argv[1]))["files"]))' $(FECRX_ROOT)/designs/fecrx.json)

# constraints and target
export SDC_FILE = $(FECRX_ROOT)/flow/fecrx/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# The platform's default corner is the fast one, so the gates would be
# sized for FF. Map against the slow Liberty instead.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

# SRAM macro, and the partition's abstract for the netlist database
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(FECRX_LANE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# The lane partition is hardened on its own and only its ports are needed
# here, so its RTL is read for the ports and then dropped. Its Liberty is
# not given to Yosys, which would then reject the RTL's parameters.
export SYNTH_BLACKBOXES = fecrx_lane
export SYNTH_CANONICALIZE_TCL = $(FECRX_ROOT)/flow/fecrx/synth_hook.tcl

# hierarchy flattened, registers keep their module path
export SYNTH_HIERARCHICAL = 0
export SYNTH_HIER_SEPARATOR = .
