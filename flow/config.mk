# yasawa_l2 synthesis

export DESIGN_NAME = yasawa_l2
export PLATFORM = asap7

# Sources and constraints
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
FUNC_SDC ?= $(PROJECT_DIR)/constraints/func.sdc
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export VERILOG_INCLUDE_DIRS = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON)))
export SDC_FILE = $(FUNC_SDC)
export SYNTH_HDL_FRONTEND = slang
REQ_DEPTH ?= 8
export VERILOG_TOP_PARAMS = REQ_DEPTH $(REQ_DEPTH)
export ABC_CLOCK_PERIOD_IN_PS = 1072

# Corners: map at the slow corner, keep the fast one for hold
export CORNER = WC
export CORNERS = WC BC
MACRO_NAMES = fakeram7_2048x39 fakeram7_256x34 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Mapping
# LVT comes first, so flops and clock buffers are LVT, and SLVT is taken
# only where the mapper needs speed (about 16% of cells at this size).
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
# -nofsm keeps every register in the encoding that the RTL gives it. Yosys
# takes the tag pipeline's al_kind and dop_kind for state machines and recodes
# them one-hot, and the sign-off comparison with the RTL then cannot pair them
# or the registers that they feed.
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_HIERARCHICAL ?= 0
export TMPDIR = /tmp

# DONT_USE_CELLS must come from make's command line, because the platform
# sets it with '='. The Makefile adds DFFHQx4, which has no scan twin.
