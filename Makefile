# Mangaba-TLSRX: vectors, model, bench, synthesis and the project's own
# OpenROAD stages for the flow slice and the engine top

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
THREADS := 8
export FLOW_HOME ?= /opt/orfs/flow

# The platform bars SDF and ICG cells from synthesis; DFFHQx4 goes too, since
# it has no scan twin, and so do flops with a set, reset or falling edge.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*
orfs_netlist = $(ROOT)/$(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v
define synthesize
	mkdir -p $(BUILD)/$(1)
	$(MAKE) -C $(FLOW_HOME) WORK_HOME=$(ROOT)/$(BUILD)/$(1)/orfs NUM_CORES=$(THREADS) DESIGN_CONFIG=$(ROOT)/flow/$(1).mk \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(call orfs_netlist,$(1)) > $(BUILD)/$(1)/synth.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/synth.log; false)
	cp $(call orfs_netlist,$(1)) $(BUILD)/$(1)/synth.v
	grep -E "cells$$|Chip area|DFF|ICG" $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt
endef

# One OpenROAD stage: level, script, the database it writes and the one it
# reads. Each stage saves its database, so a change reruns only what follows.
define stage_rule
$(BUILD)/$(1)/$(3): $(BUILD)/$(1)/$(4) flow/$(2).tcl flow/$(1).tcl $(FLOW_COMMON) $(SDC_$(1))
	cd $(BUILD)/$(1) && LEVEL=$(1) /usr/bin/time -f "$(2): %e s, %M KB" openroad -exit -no_init \
	  $(ROOT)/flow/$(2).tcl > $(2).log 2>&1 || (tail -30 $(2).log; false)
	tail -1 $(BUILD)/$(1)/$(2).log
endef

SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tlsrx_slice.json"))["files"]))')
ENGINE_RTL := $(wildcard rtl/*.sv)
FLOW_COMMON := flow/kit.tcl flow/outline.tcl flow/checks.tcl flow/place_common.tcl flow/scan_insert.tcl flow/netlist_query.tcl
SDC_tlsrx_slice := constraints/tlsrx_slice_func.sdc
SDC_tlsrx_engine := constraints/tlsrx_engine_func.sdc

.PHONY: all vectors model model-test bench synth-slice place-slice abstract-slice synth-engine place-engine early \
  check-floorplan ci ci-model ci-bench-slice ci-bench-engine ci-early-slice ci-early-engine ci-floorplan signoff clean

all: place-engine

# reference model and vectors
vectors:
	python3 model/gen_vectors.py --out $(BUILD)/vectors

model-test:
	python3 model/test_model.py

model:
	model/murphi/run.sh

bench: vectors
	signoff run signoff/tlsrx_slice.toml --only design,bench
	signoff run signoff/tlsrx_engine.toml --only design,bench

# flow slice
$(BUILD)/tlsrx_slice/synth.v: $(SLICE_RTL) designs/tlsrx_slice.json flow/tlsrx_slice.mk constraints/tlsrx_slice_func.sdc
	$(call synthesize,tlsrx_slice)

synth-slice: $(BUILD)/tlsrx_slice/synth.v

$(eval $(call stage_rule,tlsrx_slice,slice_floorplan,2_1_floorplan.odb,synth.v))
$(eval $(call stage_rule,tlsrx_slice,slice_power,2_2_power.odb,2_1_floorplan.odb))
$(eval $(call stage_rule,tlsrx_slice,scan,2_3_scan.odb,2_2_power.odb))
$(eval $(call stage_rule,tlsrx_slice,place_global,3_1_global.odb,2_3_scan.odb))
$(eval $(call stage_rule,tlsrx_slice,scan_stitch,3_2_stitched.odb,3_1_global.odb))
$(eval $(call stage_rule,tlsrx_slice,place_detail,3_3_place.odb,3_2_stitched.odb))

place-slice: $(BUILD)/tlsrx_slice/3_3_place.odb

# Views of the placed slice for the top, one corner a session, timed from the
# functional SDC without its driving cell.
$(BUILD)/tlsrx_slice/tlsrx_slice.lef: $(BUILD)/tlsrx_slice/3_3_place.odb flow/abstract.tcl
	grep -v set_driving_cell constraints/tlsrx_slice_func.sdc > $(BUILD)/tlsrx_slice/views.sdc
	for corner in slow typical fast; do \
	  (cd $(BUILD)/tlsrx_slice && LEVEL=tlsrx_slice VIEW_CORNER=$$corner openroad -exit -no_init -threads $(THREADS) \
	    $(ROOT)/flow/abstract.tcl > abstract_$$corner.log 2>&1) || { tail -20 $(BUILD)/tlsrx_slice/abstract_$$corner.log; exit 1; }; \
	done

abstract-slice: $(BUILD)/tlsrx_slice/tlsrx_slice.lef

# engine top
$(BUILD)/tlsrx_engine/synth.v: $(ENGINE_RTL) flow/tlsrx_engine.mk constraints/tlsrx_engine_func.sdc
	$(call synthesize,tlsrx_engine)

synth-engine: $(BUILD)/tlsrx_engine/synth.v

$(eval $(call stage_rule,tlsrx_engine,engine_floorplan,2_1_floorplan.odb,synth.v))
$(eval $(call stage_rule,tlsrx_engine,engine_power,2_2_power.odb,2_1_floorplan.odb))
$(eval $(call stage_rule,tlsrx_engine,scan,2_3_scan.odb,2_2_power.odb))
$(eval $(call stage_rule,tlsrx_engine,place_global,3_1_global.odb,2_3_scan.odb))
$(eval $(call stage_rule,tlsrx_engine,scan_stitch,3_2_stitched.odb,3_1_global.odb))
$(eval $(call stage_rule,tlsrx_engine,place_detail,3_3_place.odb,3_2_stitched.odb))
$(BUILD)/tlsrx_engine/2_1_floorplan.odb: $(BUILD)/tlsrx_slice/tlsrx_slice.lef

place-engine: $(BUILD)/tlsrx_engine/3_3_place.odb

# checks on the placed databases
early: $(BUILD)/tlsrx_slice/3_3_place.odb $(BUILD)/tlsrx_engine/synth.v
	signoff run signoff/tlsrx_slice.toml --early $(BUILD)/tlsrx_slice/3_3_place.odb
	signoff run signoff/tlsrx_engine.toml --early $(BUILD)/tlsrx_engine/synth.v

check-floorplan: $(BUILD)/tlsrx_slice/3_3_place.odb
	LEVEL=tlsrx_slice openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# What every landing runs. The steps are independent, so they run side by
# side, each one runs to its end, and any failure fails the whole.
ci:
	$(MAKE) -k -j3 ci-model ci-bench-slice ci-bench-engine ci-early-slice ci-early-engine ci-floorplan

ci-model: model-test vectors

ci-bench-slice: vectors
	signoff run signoff/tlsrx_slice.toml -j 4 --only lock,design,bench,mutants

ci-bench-engine: vectors
	signoff run signoff/tlsrx_engine.toml -j 4 --only lock,design,bench,mutants

ci-early-slice: $(BUILD)/tlsrx_slice/3_3_place.odb
	signoff run signoff/tlsrx_slice.toml --early $(BUILD)/tlsrx_slice/3_3_place.odb

ci-early-engine: $(BUILD)/tlsrx_engine/synth.v
	signoff run signoff/tlsrx_engine.toml --early $(BUILD)/tlsrx_engine/synth.v

ci-floorplan: check-floorplan

signoff:
	signoff run signoff/tlsrx_slice.toml
	signoff run signoff/tlsrx_engine.toml

clean:
	rm -rf $(BUILD)/tlsrx_slice $(BUILD)/tlsrx_engine $(BUILD)/vectors
