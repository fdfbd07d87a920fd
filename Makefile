# Mangaba-TLSRX: vectors, model, bench, synthesis and the project's own
# OpenROAD stages for the flow slice and the engine top

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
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

# GDS from the final DEF, the kit's cell layouts and any hardened block's.
# The macros of the kit have no layout, so their cells stay empty. The
# technology file's LEF paths count from the DEF's folder.
KIT := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
define gds_rule
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb $(patsubst $(ROOT)/%,%,$(3))
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt --output $(BUILD)/$(1)/klayout.lyt \
	  --lef-files $(2) --reference-dir $(BUILD)/$(1)
	cd $(BUILD)/$(1) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=final.def -rd in_files="$(3)" \
	  -rd seal_file= -rd out_file=final.gds -rd tech_file=klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 \
	  || (tail -20 gds.log; false)
	grep -E "ERROR|WARNING" $(BUILD)/$(1)/gds.log | head
endef

# Views of a routed level: abstract LEF, and Liberty for each corner, each
# written in a session with that corner alone and timed from the functional
# SDC without its driving cell and without the case analysis on scan_en, so
# that scan enable gets its setup and hold arcs for the level above, with
# the level's derate in every arc. The three sessions run side by side.
define views_rule
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/final.odb flow/abstract.tcl scripts/view_arcs.py flow/$(1).tcl $(SDC_$(1))
	grep -v -e set_driving_cell -e 'set_case_analysis.*scan_en' constraints/$(1)_func.sdc > $(BUILD)/$(1)/views.sdc
	for corner in slow typical fast; do \
	  (cd $(BUILD)/$(1) && LEVEL=$(1) VIEW_CORNER=$$$$corner FLOW_THREADS=4 openroad -exit -no_init \
	    $(ROOT)/flow/abstract.tcl > abstract_$$$$corner.log 2>&1; echo $$$$? > abstract_$$$$corner.status) & \
	done; wait; \
	for corner in slow typical fast; do \
	  [ "$$$$(cat $(BUILD)/$(1)/abstract_$$$$corner.status)" = 0 ] || { tail -20 $(BUILD)/$(1)/abstract_$$$$corner.log; exit 1; }; \
	  grep view_arcs: $(BUILD)/$(1)/abstract_$$$$corner.log; \
	done
endef

SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tlsrx_slice.json"))["files"]))')
ENGINE_RTL := $(wildcard rtl/*.sv)
FLOW_COMMON := flow/kit.tcl flow/outline.tcl flow/checks.tcl flow/place_common.tcl flow/scan_insert.tcl flow/netlist_query.tcl
SDC_tlsrx_slice := constraints/tlsrx_slice_func.sdc
SDC_tlsrx_engine := constraints/tlsrx_engine_func.sdc

.PHONY: all handoff handoff-tracks handoff-tracks-test view-timing view-timing-test integration-doc integration-doc-test own-checks utilization scan-shift four-state flat-timing ir-hierarchy vectors model model-test bench synth-slice place-slice route-slice route-engine abstract-slice synth-engine place-engine early \
  check-floorplan check-floorplan-slice check-floorplan-engine ci ci-model ci-bench-slice ci-bench-engine ci-early-slice ci-early-engine ci-floorplan signoff signoff-tlsrx_slice signoff-tlsrx_engine clean

all: handoff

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
$(BUILD)/tlsrx_slice/synth.v: $(SLICE_RTL) designs/tlsrx_slice.json flow/tlsrx_slice.mk flow/slice_synth.tcl constraints/tlsrx_slice_func.sdc
	$(call synthesize,tlsrx_slice)

synth-slice: $(BUILD)/tlsrx_slice/synth.v

$(eval $(call stage_rule,tlsrx_slice,slice_floorplan,2_1_floorplan.odb,synth.v))
$(eval $(call stage_rule,tlsrx_slice,slice_power,2_2_power.odb,2_1_floorplan.odb))
$(eval $(call stage_rule,tlsrx_slice,scan,2_3_scan.odb,2_2_power.odb))
$(eval $(call stage_rule,tlsrx_slice,place_global,3_1_global.odb,2_3_scan.odb))
$(eval $(call stage_rule,tlsrx_slice,scan_stitch,3_2_stitched.odb,3_1_global.odb))
$(eval $(call stage_rule,tlsrx_slice,place_detail,3_3_place.odb,3_2_stitched.odb))

$(eval $(call stage_rule,tlsrx_slice,cts,4_1_cts.odb,3_3_place.odb))
$(eval $(call stage_rule,tlsrx_slice,route_global,5_1_grt.odb,4_1_cts.odb))
$(eval $(call stage_rule,tlsrx_slice,route_detail,5_2_route.odb,5_1_grt.odb))
$(BUILD)/tlsrx_slice/5_2_route.odb: flow/clock_stacks.tcl flow/clock_stacks_join.tcl
$(eval $(call stage_rule,tlsrx_slice,eco,5_3_eco.odb,5_2_route.odb))
$(BUILD)/tlsrx_slice/5_3_eco.odb: flow/extract.tcl
$(eval $(call stage_rule,tlsrx_slice,finish,final.odb,5_3_eco.odb))
$(eval $(call views_rule,tlsrx_slice))
$(eval $(call gds_rule,tlsrx_slice,$(CELL_LEFS) $(KIT)/lef/fakeram7_64x256.lef $(KIT)/lef/fakeregfile_128x64.lef,$(CELL_GDS)))

place-slice: $(BUILD)/tlsrx_slice/3_3_place.odb

route-slice: $(BUILD)/tlsrx_slice/final.gds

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
$(eval $(call stage_rule,tlsrx_engine,cts,4_1_cts.odb,3_3_place.odb))
$(eval $(call stage_rule,tlsrx_engine,route_global,5_1_grt.odb,4_1_cts.odb))
$(eval $(call stage_rule,tlsrx_engine,route_detail,5_2_route.odb,5_1_grt.odb))
$(BUILD)/tlsrx_engine/5_2_route.odb: flow/clock_stacks.tcl flow/clock_stacks_join.tcl
$(eval $(call stage_rule,tlsrx_engine,eco,5_3_eco.odb,5_2_route.odb))
$(BUILD)/tlsrx_engine/5_3_eco.odb: flow/extract.tcl flow/trunk_balance.tcl flow/eco_insert.tcl
$(eval $(call stage_rule,tlsrx_engine,finish,final.odb,5_3_eco.odb))
$(eval $(call views_rule,tlsrx_engine))
$(eval $(call gds_rule,tlsrx_engine,$(CELL_LEFS) $(BUILD)/tlsrx_slice/tlsrx_slice.lef,$(CELL_GDS) $(ROOT)/$(BUILD)/tlsrx_slice/final.gds))
$(BUILD)/tlsrx_engine/2_1_floorplan.odb: $(BUILD)/tlsrx_slice/tlsrx_slice.lef
$(BUILD)/tlsrx_engine/4_1_cts.odb: $(BUILD)/tlsrx_slice/tlsrx_slice.lef flow/slice_trunk.tcl

place-engine: $(BUILD)/tlsrx_engine/3_3_place.odb

route-engine: $(BUILD)/tlsrx_engine/final.gds

# checks on the placed databases
early: $(BUILD)/tlsrx_slice/3_3_place.odb $(BUILD)/tlsrx_engine/synth.v
	signoff run signoff/tlsrx_slice.toml --early $(BUILD)/tlsrx_slice/3_3_place.odb
	signoff run signoff/tlsrx_engine.toml --early $(BUILD)/tlsrx_engine/synth.v

check-floorplan: check-floorplan-slice check-floorplan-engine

check-floorplan-slice: $(BUILD)/tlsrx_slice/3_3_place.odb
	LEVEL=tlsrx_slice openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# CI builds the engine only as far as synthesis, so its chains are planned
# from the netlist there. A placed engine is checked like the slice as well.
check-floorplan-engine: $(BUILD)/tlsrx_engine/synth.v
	python3 scripts/scan_chain_plan.py $(BUILD)/tlsrx_engine/synth.v
	if [ -e $(BUILD)/tlsrx_engine/3_3_place.odb ]; then \
	  LEVEL=tlsrx_engine DB=$(BUILD)/tlsrx_engine/3_3_place.odb openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl; \
	fi

# What every landing runs. The steps are independent, so they run side by
# side, each one runs to its end, and any failure fails the whole.
ci:
	$(MAKE) -k -j3 ci-model ci-bench-slice ci-bench-engine ci-early-slice ci-early-engine ci-floorplan

ci-model: model-test vectors

ci-bench-slice: vectors
	signoff run signoff/tlsrx_slice.toml -j 4 --only lock,design,bench,mutants,coverage

ci-bench-engine: vectors
	signoff run signoff/tlsrx_engine.toml -j 4 --only lock,design,bench,mutants,coverage

ci-early-slice: $(BUILD)/tlsrx_slice/3_3_place.odb
	signoff run signoff/tlsrx_slice.toml --early $(BUILD)/tlsrx_slice/3_3_place.odb

ci-early-engine: $(BUILD)/tlsrx_engine/synth.v
	signoff run signoff/tlsrx_engine.toml --early $(BUILD)/tlsrx_engine/synth.v

ci-floorplan: check-floorplan integration-doc-test
	CASES=$(BUILD)/scan_chains/cases tests/cases/scan_chains/run.sh

# Hand-off views of both levels in one folder: GDS, abstract LEF, Liberty
# at SS, TT and FF with the clock latency behind the pin (for an ideal edge,
# and by pin slew), netlist, SPEF and the SDC of each mode. The kit has one
# extraction rule file and no metal fill, so one SPEF serves every corner
# and the GDS holds the filler and decap cells only. The abstracts are
# checked against the routed layouts before anything is gathered.
HANDOFF := $(BUILD)/handoff
LEVELS := tlsrx_slice tlsrx_engine
VIEW_CORNERS := slow typical fast
handoff: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds $(BUILD)/$(level)/$(level).lef) handoff-tracks
	mkdir -p $(HANDOFF)
	for level in $(LEVELS); do \
	  cp $(BUILD)/$$level/final.gds $(HANDOFF)/$$level.gds; \
	  cp $(BUILD)/$$level/final.v $(HANDOFF)/$$level.v; \
	  cp $(BUILD)/$$level/final.spef $(HANDOFF)/$$level.spef; \
	  cp $(BUILD)/$$level/$$level.lef $(BUILD)/$$level/$${level}_{slow,typical,fast}.lib $(BUILD)/$$level/$${level}_latency_{slow,typical,fast}.{txt,table} $(HANDOFF)/; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(HANDOFF)/; \
	done
	ls -l $(HANDOFF)

# The engine's views read the slice's abstract and timing views.
$(BUILD)/tlsrx_engine/tlsrx_engine.lef: $(BUILD)/tlsrx_slice/tlsrx_slice.lef
$(BUILD)/tlsrx_slice/tlsrx_slice.lef: constraints/tlsrx_engine_func.sdc constraints/tlsrx_engine_shift.sdc

# Openings of each abstract against the reserved tracks of the routed level,
# and of the slices inside the engine, with no routed metal of the level in
# them; the engine's supply pins against its bump sources.
TRACKS_tlsrx_slice := --layer M6
TRACKS_tlsrx_engine := --layer M7 --block tlsrx_slice=$(BUILD)/tlsrx_slice/final.def --sources signoff/tlsrx_engine.toml
handoff-tracks: $(addprefix handoff-tracks-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval handoff-tracks-$(level): $(BUILD)/$(level)/$(level).lef))

$(addprefix handoff-tracks-,$(LEVELS)): handoff-tracks-%:
	mkdir -p $(REPORTS)
	python3 scripts/abstract_tracks.py --lef $(BUILD)/$*/$*.lef --def $(BUILD)/$*/final.def $(TRACKS_$*) \
	  --tech-lef $(KIT)/lef/asap7_tech_1x_201209.lef \
	  | tee $(REPORTS)/$*.abstract_tracks.rpt

# the track check on hand-written good and bad inputs
TRACK_CASES := $(BUILD)/abstract_tracks/cases
handoff-tracks-test:
	CASES=$(TRACK_CASES) tests/cases/abstract_tracks/run.sh

# Each level's Liberty views against the routed level at its ports, one
# corner a session, with the sign-off run's parasitics. A view may read at
# most VIEW_OPTIMISM ps more slack than the level and VIEW_PESSIMISM ps less,
# as the integration notes state.
VIEW_TIMING := $(BUILD)/view_timing
VIEW_OPTIMISM := 5
VIEW_PESSIMISM := 20
VIEW_RUNS := $(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS),$(level).$(corner)))
view-timing: $(addprefix view-timing-,$(VIEW_RUNS))
$(foreach run,$(VIEW_RUNS),$(eval view-timing-$(run): $(BUILD)/$(basename $(run))/$(basename $(run)).lef))

# the comparison on bad inputs
view-timing-test:
	SLICE=$(BUILD)/tlsrx_slice SPEF=$(BUILD)/signoff/tlsrx_slice/parasitics/SS.spef CASES=$(VIEW_TIMING)/cases \
	  tests/cases/view_timing/run.sh

$(addprefix view-timing-,$(VIEW_RUNS)): view-timing-%:
	mkdir -p $(REPORTS)
	level=$(basename $*); corner=$(subst .,,$(suffix $*)); tag=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
	  SLICE_BUILD_DIR=$(BUILD)/tlsrx_slice FLOW_THREADS=4 python3 scripts/view_timing.py --level $$level --corner $$corner \
	  --work $(VIEW_TIMING) --odb $(BUILD)/$$level/final.odb --lib $(BUILD)/$$level/$${level}_$$corner.lib \
	  --spef $(BUILD)/signoff/$$level/parasitics/$$tag.spef --optimism $(VIEW_OPTIMISM) --pessimism $(VIEW_PESSIMISM) | tee $(REPORTS)/$$level.view_timing_$$tag.rpt

# The integration notes from their template and the figures of a build that
# has run `make signoff` and `make view-timing` (BUILD, RELEASE, COMMIT).
integration-doc:
	@test -n "$(RELEASE)" -a -n "$(COMMIT)" || { echo "FAIL integration-doc: set RELEASE and COMMIT"; exit 1; }
	python3 scripts/integration_doc.py --build $(BUILD) --release $(RELEASE) --commit $(COMMIT) \
	  --template doc/integration.rst.in --out doc/integration.rst

# the notes' generator on bad inputs
integration-doc-test:
	CASES=$(BUILD)/integration_doc/cases tests/cases/integration_doc/run.sh

# Full sign-off of both levels, the slice first since the engine reads its
# run, then the project's own checks on the routed databases. Every check
# runs to its end, and any failure fails the target.
# With make -j2 the slice's run goes on while the engine is built. A
# release passes SIGNOFF_FLAGS=--release. A failed sign-off run leaves a
# mark, so that the own checks still run and the target fails at the end.
# The benches, gate-level simulation and power read the vectors.
REPORTS := $(BUILD)/reports
SIGNOFF_FLAGS :=
signoff: handoff signoff-tlsrx_engine
	$(MAKE) -k own-checks; status=$$?; \
	for level in $(LEVELS); do \
	  if [ -e $(BUILD)/signoff/$$level.failed ]; then echo "signoff run of $$level failed"; status=1; fi; \
	done; exit $$status

signoff-tlsrx_slice: vectors $(BUILD)/tlsrx_slice/final.gds $(BUILD)/tlsrx_slice/tlsrx_slice.lef
	mkdir -p $(BUILD)/signoff && rm -f $(BUILD)/signoff/tlsrx_slice.failed
	signoff run signoff/tlsrx_slice.toml $(SIGNOFF_FLAGS) || touch $(BUILD)/signoff/tlsrx_slice.failed

signoff-tlsrx_engine: vectors signoff-tlsrx_slice $(BUILD)/tlsrx_engine/final.gds $(BUILD)/tlsrx_engine/tlsrx_engine.lef
	mkdir -p $(BUILD)/signoff && rm -f $(BUILD)/signoff/tlsrx_engine.failed
	signoff run signoff/tlsrx_engine.toml $(SIGNOFF_FLAGS) || touch $(BUILD)/signoff/tlsrx_engine.failed

own-checks: $(foreach level,$(LEVELS),rules-$(level) hold-buffers-$(level) vt-mix-$(level)) utilization scan-shift four-state flat-timing ir-hierarchy view-timing

# Flat timing and the clock across the hierarchy, from both levels' sign-off
# runs, one session for each mode and corner.
FLAT_RUNS := func-SS func-FF shift-SS shift-FF
flat-timing: $(addprefix flat-,$(FLAT_RUNS))

$(addprefix flat-,$(FLAT_RUNS)): flat-%:
	mkdir -p $(REPORTS)
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	  > $(REPORTS)/flat_$*.log 2>&1; status=$$?; grep -E "^(PASS|FAIL)" $(REPORTS)/flat_$*.log; exit $$status

rules-tlsrx_slice rules-tlsrx_engine: rules-%:
	mkdir -p $(REPORTS)
	ODB=$(BUILD)/$*/final.odb LEVEL=$* RESERVED_LAYER=$(if $(filter tlsrx_slice,$*),6,7) REPORT_DIR=$(REPORTS) \
	  openroad -exit -no_init scripts/rule_reports.tcl > $(REPORTS)/$*.rules.log 2>&1; status=$$?; tail -4 $(REPORTS)/$*.rules.log; exit $$status

hold-buffers-tlsrx_slice hold-buffers-tlsrx_engine: hold-buffers-%:
	ODB=$(BUILD)/$*/final.odb openroad -exit -no_init scripts/hold_buffer_area.tcl 2>&1 | grep -E "PASS|FAIL|hold buffers" | tee $(REPORTS)/$*.hold_buffers.rpt
	grep -q PASS $(REPORTS)/$*.hold_buffers.rpt

vt-mix-tlsrx_slice vt-mix-tlsrx_engine: vt-mix-%:
	python3 scripts/vt_mix.py $(BUILD)/$*/final.odb | tee $(REPORTS)/$*.vt_mix.rpt

utilization:
	ODB=$(BUILD)/tlsrx_slice/final.odb openroad -exit -no_init scripts/utilization.tcl 2>&1 | grep -E "PASS|FAIL|util" | tee $(REPORTS)/tlsrx_slice.utilization.rpt
	grep -q PASS $(REPORTS)/tlsrx_slice.utilization.rpt

scan-shift:
	python3 scripts/scan_shift_sim.py --top tlsrx_engine --work $(BUILD)/scan_shift $(BUILD)/tlsrx_engine/final.v $(BUILD)/tlsrx_slice/final.v \
	  | tee $(REPORTS)/scan_shift.rpt

four-state:
	python3 scripts/four_state_sim.py --work $(BUILD)/four_state | tee $(REPORTS)/four_state.rpt

# Static IR drop at the top with each slice's current spread over 8 x 8
# tiles, since the sign-off tool's ir check puts a slice's whole current on
# its centre line. Power comes from both levels' sign-off runs.
ir-hierarchy:
	mkdir -p $(REPORTS)/ir_hierarchy
	TILES=8x8 FLOW_THREADS=4 WORK=$(REPORTS)/ir_hierarchy ENGINE_ODB=$(BUILD)/tlsrx_engine/final.odb \
	  POWER_TSV=$(BUILD)/signoff/tlsrx_engine/power/instances.tsv SLICE_POWER_TSV=$(BUILD)/signoff/tlsrx_slice/power/instances.tsv \
	  SLICE_CONFIG=signoff/tlsrx_slice.toml SOURCES=signoff/tlsrx_engine.toml \
	  openroad -exit -no_init -no_splash scripts/ir_hierarchy.tcl > $(REPORTS)/ir_hierarchy/run.log 2>&1; status=$$?; \
	  grep -E "^IR |Error" $(REPORTS)/ir_hierarchy/run.log | tee $(REPORTS)/ir_hierarchy.rpt; exit $$status

clean:
	rm -rf $(BUILD)/tlsrx_slice $(BUILD)/tlsrx_engine $(BUILD)/vectors
