# ORFS settings for synthesis of the flow slice; the later stages are the project's own

ifndef PROJECT_ROOT
PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
export PROJECT_ROOT

export DESIGN_NAME = tlsrx_slice
export PLATFORM    = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/tlsrx_slice.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/tlsrx_slice_func.sdc

# LVT gives the flops and clock buffers; SLVT only where timing needs it
export ASAP7_USE_VT = LVT RVT
export CORNER = WC

# Adders are left to ABC, which maps them for delay.
export ADDER_MAP_FILE =
export ABC_AREA = 0
export SYNTH_MEMORY_MAX_BITS = 8192

# Registers keep their RTL names and encodings, so the rtl check can pair the
# netlist with the RTL flop by flop. -nofsm holds back Yosys's fsm pass, which
# re-encodes the state registers of the tracker and the scheduler (phase, mode,
# plan) under their old names but with other widths. -nordff keeps memory_dff
# from moving the AES round registers (mix_round, mix_aes256) into the round
# constant ROM, where they come back as a new round_constant register. The two
# cost 0.24% of the synthesized area.
export SYNTH_ARGS = -nofsm -nordff
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/slice_synth.tcl

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*
