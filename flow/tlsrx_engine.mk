# ORFS settings for synthesis of the engine top; the slice is a hardened block

ifndef PROJECT_ROOT
PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
export PROJECT_ROOT

export DESIGN_NAME = tlsrx_engine
export PLATFORM    = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(wildcard $(PROJECT_ROOT)/rtl/*.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/tlsrx_engine_func.sdc
# The slice is hardened on its own and enters here as a black box.
export SYNTH_BLACKBOXES = tlsrx_slice

export ASAP7_USE_VT = LVT RVT
export CORNER = WC

export ADDER_MAP_FILE =
export ABC_AREA = 0

# The slice's macro wrappers are among the sources, so their macros are
# known as black boxes too.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/engine_synth_canonicalize.tcl
