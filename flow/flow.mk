# Implementation flow of both levels, from synthesis to global route
#
# Each stage is one script that writes a checkpoint into build/flow/DESIGN/. A
# stage runs again when the content of its inputs changes: STAGE.inputs holds the
# checksums of its scripts, constraints, settings and previous checkpoint, and is
# rewritten only when one of them differs.

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_THREADS ?= 6
# Threads by level, so that the top's stages (8) and the partition's (6) run
# side by side on 14 cores; FLOW_THREADS on make's command line sets both.
wcb_slice_THREADS ?= 6
wcb_top_THREADS ?= 8
export FLOW_CORNERS ?= slow fast
FLOW_BUILD ?= build/flow
OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: FORCE
FORCE:

# Rewrites the target only when the checksums of its prerequisites or the given settings change
define checksum
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@echo "$(1)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LOAD_SCRIPTS := flow/settings.tcl flow/load.tcl flow/report.tcl
COMMON_RTL := rtl/common/wcb_pkg.sv $(filter-out rtl/common/wcb_pkg.sv,$(wildcard rtl/common/*.sv))

# Sources and settings of each level
wcb_slice_RTL ?= $(COMMON_RTL) $(wildcard rtl/slice/*.sv)
wcb_slice_PARAMETERS ?=
wcb_slice_BLACKBOX :=
wcb_slice_PLACE_DENSITY ?= 0.55
wcb_slice_VALID_BANK ?= *valid_bank*
wcb_slice_TOP_LAYER := M6
wcb_slice_ROUTE_PASSES ?= 24
# Padding of the entry table's cells in detailed placement (two sites) did not
# thin that patch out on the first floorplan (slice-route-9), so none is set.
# Timing repair on the routed database (flow/eco.tcl), with the changed nets
# routed among the held wiring of every other net. On slice-route-9
# (slice-eco-3) 205 threshold swaps and 256 hold buffers took setup from
# -42.5 to +15.2 ps (slow) and hold from -25.5 to +0.7 ps (fast), and only the
# 505 nets on changed cells were routed again; a second round that released
# the 25 held nets named in the first round's 37 markers (no clock or supply
# net) left 19 (slice-eco-3b). On the clean route of
# slice-route-11 (slice-eco-4) it met setup (+18.4 ps) and hold (+2.0 ps) in
# 9 minutes, but left 30 markers on the new wires, 21 of them M2 and M3 shorts,
# where the route it started from had none. The partition therefore takes the
# full round (FLOW_ECO 2): the same repair on the extracted wires, then every
# signal net routed again on the global route's guides within the route
# stage's 24 passes, and threshold swaps on the new extraction. The mode that
# routes only the changed nets (FLOW_ECO 1) serves the ECO revision, where the
# clock wires must stay as they are.
wcb_slice_ECO ?= 2
wcb_slice_ECO_PASSES ?= 24
# The top's repair stage routes only the changed nets, since a full route of
# the top takes about two hours. Ahead of any repair it trims the register
# block's clock on the extracted wires (flow/wcb_top/clock_trim.tcl), and it
# repairs against the ECO revision's constraints, as the tree stage does. With
# the resizer's repair, 4,730 nets changed on top-route-11, and neither route
# converged: the scratch session of FLOW_ECO 1 left 1,235 violations after six
# passes (about ten minutes a pass), and an incremental route in the stage's own
# session went over the whole block, at 4,948 violations 40% into its first
# pass after 16 minutes. So the top makes threshold swaps and the trim (FLOW_ECO
# 4), with hold buffers only where at most 150 endpoints are under the hold
# margin, and the scratch session routes the few changed nets; a larger hold and
# slew repair needs the full round (FLOW_ECO 2).
wcb_top_ECO ?= 4
wcb_top_ECO_PASSES ?= 8
wcb_slice_PAD_CELLS :=
wcb_slice_PAD_SITES := 0
wcb_slice_KEY_ENDPOINTS := u_match.hit_vector*_reg/D
wcb_slice_ASYNC_INPUTS :=

wcb_top_RTL ?= $(COMMON_RTL) $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv)
wcb_top_PARAMETERS ?=
wcb_top_BLACKBOX := wcb_slice
# The top's own cells fill about a fifth of the band. At a target density of
# 0.60 the placer packed them into a strip along the partitions' north edges
# and a few clumps in the east half, where the detailed router left 30,863
# markers (top-route-7), while the band's upper half stayed empty. At 0.35
# they spread over the band's height.
wcb_top_PLACE_DENSITY ?= 0.35
wcb_top_TOP_LAYER := M7
wcb_top_ROUTE_PASSES ?= 24
wcb_top_PAD_CELLS :=
wcb_top_PAD_SITES := 0
wcb_top_KEY_ENDPOINTS :=
wcb_top_ASYNC_INPUTS := rst_n axi_rst_n

# The top places the partition by its abstract and times it by its models
# The top is placed against the partition's views from after the partition's
# tree, so its placement, tree, global and detailed route can run while the
# partition is routed. Those stages time the partition by the views of the
# stage that SLICE_VIEWS_SOURCE names. The detailed route moves every partition
# to the tree stage's abstract as made accessible by flow/abstract_lef.tcl,
# which gives it the routed partition's outline, pins and obstructions; the
# router reads no timing. The repair and final stages time the partition by
# the routed partition's models (SLICE_FINAL_VIEWS) and stop unless the two
# abstracts are the same file byte for byte, so the top's final database holds
# the same partition that sign-off reads.
SLICE_EARLY_VIEWS := $(FLOW_BUILD)/wcb_slice/views_cts
SLICE_FINAL_VIEWS := $(FLOW_BUILD)/wcb_slice/views
SLICE_VIEWS_SOURCE ?= cts
SLICE_VIEWS := $(if $(filter final,$(SLICE_VIEWS_SOURCE)),$(SLICE_FINAL_VIEWS),$(FLOW_BUILD)/wcb_slice/views_$(SLICE_VIEWS_SOURCE))
TOP_TREE_STAGES := cts grt route
TOP_ROUTED_STAGES := eco slew final
$(FLOW_BUILD)/wcb_top/%: export FLOW_BLOCK_LEFS = $(SLICE_EARLY_VIEWS)/wcb_slice.lef
$(FLOW_BUILD)/wcb_top/%: export FLOW_BLOCK_LIBS_SLOW = $(SLICE_EARLY_VIEWS)/wcb_slice_slow.lib
$(FLOW_BUILD)/wcb_top/%: export FLOW_BLOCK_LIBS_FAST = $(SLICE_EARLY_VIEWS)/wcb_slice_fast.lib
$(foreach stage,$(TOP_TREE_STAGES),$(eval \
  $(FLOW_BUILD)/wcb_top/$(stage).odb: export FLOW_BLOCK_LIBS_SLOW = $(SLICE_VIEWS)/wcb_slice_slow.lib))
$(foreach stage,$(TOP_TREE_STAGES),$(eval \
  $(FLOW_BUILD)/wcb_top/$(stage).odb: export FLOW_BLOCK_LIBS_FAST = $(SLICE_VIEWS)/wcb_slice_fast.lib))
$(foreach stage,$(TOP_ROUTED_STAGES),$(eval \
  $(FLOW_BUILD)/wcb_top/$(stage).odb: export FLOW_BLOCK_LIBS_SLOW = $(SLICE_FINAL_VIEWS)/wcb_slice_slow.lib))
$(foreach stage,$(TOP_ROUTED_STAGES),$(eval \
  $(FLOW_BUILD)/wcb_top/$(stage).odb: export FLOW_BLOCK_LIBS_FAST = $(SLICE_FINAL_VIEWS)/wcb_slice_fast.lib))
$(FLOW_BUILD)/wcb_top/route.inputs: $(SLICE_VIEWS)/wcb_slice_slow.lib $(SLICE_VIEWS)/wcb_slice_fast.lib
$(FLOW_BUILD)/wcb_top/eco.inputs: $(SLICE_FINAL_VIEWS)/wcb_slice_slow.lib $(SLICE_FINAL_VIEWS)/wcb_slice_fast.lib \
  $(FLOW_BUILD)/wcb_top/abstract.same
$(FLOW_BUILD)/wcb_top/slew.inputs: $(SLICE_FINAL_VIEWS)/wcb_slice_slow.lib $(SLICE_FINAL_VIEWS)/wcb_slice_fast.lib
# The top is routed on the tree stage's abstract and repaired on the routed one
$(FLOW_BUILD)/wcb_top/abstract.same: $(SLICE_EARLY_VIEWS)/wcb_slice.lef $(SLICE_FINAL_VIEWS)/wcb_slice.lef
	@cmp $^ || { echo "the partition's tree-stage and routed abstracts differ"; exit 1; }
	md5sum $^ > $@
# The router's passes are bounded by level. On the revised floorplan the
# partition's route fell from 18,683 violations after its first pass to 3,946
# after its second (slice-route-10a, 13 and 20 minutes on eight threads), so it
# runs on until none are left, within 24 passes. The top's first pass took
# 38 minutes on six threads and left 35,624 violations (top-route-9), a count
# like the partition's first, so it runs on the same way. What a route leaves
# stands in the router's violation report and in the sign-off DRC.
# A route stopped part way can go on from its last saved pass: set LEVEL_ROUTE_RESUME
# to one of build/flow/LEVEL/route_passes/*/drt_iterN.odb, and the stage runs
# flow/route_resume.tcl in place of flow/route.tcl. The stage's inputs are the
# same either way, so a route that went on stands for a whole one.
wcb_top_ROUTE_RESUME ?=
wcb_slice_ROUTE_RESUME ?=
# Schedule of a route from the guides: the router's own (router, flow/route.tcl,
# every pass saved), or its first pass and then passes at violations only
# (steps, flow/route_fresh.tcl and flow/route_steps.tcl). The scripts of the
# steps schedule join the level's route inputs only when it is chosen. On the
# top (top-route-18s, 8 threads) the first pass left the router's own 30,162
# violations in 37 minutes, but the first pass at violations only was 30% of
# the way after 28 minutes with 25,703 left, on course for about 95 minutes and
# 16,000, where the router's own second pass leaves 7,195: with violations in
# nearly every window of the band, a pass that rips up only the nets at them
# costs as much as one over every net and mends less. Both levels keep the
# router's own schedule.
wcb_top_ROUTE_SCHEDULE ?= router
wcb_slice_ROUTE_SCHEDULE ?= router
$(foreach level,wcb_top wcb_slice,$(eval $(FLOW_BUILD)/$(level)/route.inputs: \
  $(if $(filter steps,$($(level)_ROUTE_SCHEDULE)),flow/route_fresh.tcl flow/route_steps.tcl)))
# Window size in global-route cells and offset of the sweep that opens a route
# of a routed block (flow/route_steps.tcl): in a route going on from a saved
# pass (ROUTE_SWEEP) and in the slew stage's route in place (SLEW_SWEEP), chosen
# with scripts/sweep_windows.tcl and .py on the database that the route starts from.
wcb_top_ROUTE_SWEEP ?= 7 0
wcb_slice_ROUTE_SWEEP ?= 7 0
# The top is not routed in place ("none"): every window size from 5 to 20
# cells leaves 106 to 414 pins at risk of DRT-1231 on top-route-19
# (scripts/sweep_windows.py), the 7-cell sweep stopped half way on
# top-route-16's sixth pass (top-route-17b, 17c), and the 58-cell sweep took
# over four hours on 8 threads (top-route-17). Its repair and slew stages'
# changed nets keep the scratch session's wires, which the sign-off DRC and
# routing checks judge.
wcb_top_SLEW_SWEEP ?= none
wcb_slice_SLEW_SWEEP ?= 7 0
$(FLOW_BUILD)/wcb_top/route.odb: export FLOW_ROUTE_SWEEP = $(wcb_top_ROUTE_SWEEP)
$(FLOW_BUILD)/wcb_slice/route.odb: export FLOW_ROUTE_SWEEP = $(wcb_slice_ROUTE_SWEEP)
$(FLOW_BUILD)/wcb_top/slew.odb: export FLOW_ROUTE_SWEEP = $(wcb_top_SLEW_SWEEP)
$(FLOW_BUILD)/wcb_slice/slew.odb: export FLOW_ROUTE_SWEEP = $(wcb_slice_SLEW_SWEEP)
$(FLOW_BUILD)/wcb_top/route.odb: export FLOW_ROUTE_RESUME = $(wcb_top_ROUTE_RESUME)
$(FLOW_BUILD)/wcb_slice/route.odb: export FLOW_ROUTE_RESUME = $(wcb_slice_ROUTE_RESUME)
$(FLOW_BUILD)/wcb_top/%: FLOW_THREADS = $(wcb_top_THREADS)
$(FLOW_BUILD)/wcb_slice/%: FLOW_THREADS = $(wcb_slice_THREADS)
$(FLOW_BUILD)/wcb_top/%: export FLOW_ROUTE_PASSES = $(wcb_top_ROUTE_PASSES)
$(FLOW_BUILD)/wcb_slice/%: export FLOW_ROUTE_PASSES = $(wcb_slice_ROUTE_PASSES)
# The top routes against the partition's accessible abstract: the tree stage's
# in the detailed route, the routed partition's, the same file, from the repair on
SLICE_ROUTE_LEF := $(SLICE_FINAL_VIEWS)/wcb_slice.lef
$(FLOW_BUILD)/wcb_top/%: export FLOW_BLOCK_ROUTE_LEFS = $(SLICE_ROUTE_LEF)
$(FLOW_BUILD)/wcb_top/route.odb: export FLOW_BLOCK_ROUTE_LEFS = $(SLICE_EARLY_VIEWS)/wcb_slice.lef
$(FLOW_BUILD)/wcb_slice/%: export FLOW_BLOCK_ROUTE_LEFS =
$(FLOW_BUILD)/wcb_top/route.inputs: $(SLICE_EARLY_VIEWS)/wcb_slice.lef
$(FLOW_BUILD)/wcb_top/%: export FLOW_ECO = $(wcb_top_ECO)
$(FLOW_BUILD)/wcb_top/%: export FLOW_ECO_PASSES = $(wcb_top_ECO_PASSES)
$(FLOW_BUILD)/wcb_slice/%: export FLOW_ECO_PASSES = $(wcb_slice_ECO_PASSES)
$(FLOW_BUILD)/wcb_slice/%: export FLOW_ECO = $(wcb_slice_ECO)
$(FLOW_BUILD)/wcb_top/%: export FLOW_PAD_CELLS = $(wcb_top_PAD_CELLS)
$(FLOW_BUILD)/wcb_slice/%: export FLOW_PAD_CELLS = $(wcb_slice_PAD_CELLS)
$(FLOW_BUILD)/wcb_top/%: export FLOW_PAD_SITES = $(wcb_top_PAD_SITES)
$(FLOW_BUILD)/wcb_slice/%: export FLOW_PAD_SITES = $(wcb_slice_PAD_SITES)
$(FLOW_BUILD)/wcb_top/%: export FLOW_TOP_LAYER = $(wcb_top_TOP_LAYER)
$(FLOW_BUILD)/wcb_slice/%: export FLOW_TOP_LAYER = $(wcb_slice_TOP_LAYER)
$(FLOW_BUILD)/wcb_top/%: export FLOW_KEY_ENDPOINTS = $(wcb_top_KEY_ENDPOINTS)
$(FLOW_BUILD)/wcb_slice/%: export FLOW_KEY_ENDPOINTS = $(wcb_slice_KEY_ENDPOINTS)
$(FLOW_BUILD)/wcb_top/%: export FLOW_ASYNC_INPUTS = $(wcb_top_ASYNC_INPUTS)
$(FLOW_BUILD)/wcb_slice/%: export FLOW_ASYNC_INPUTS = $(wcb_slice_ASYNC_INPUTS)
$(FLOW_BUILD)/wcb_slice/%: export FLOW_BLOCK_LEFS =
$(FLOW_BUILD)/wcb_slice/%: export FLOW_BLOCK_LIBS_SLOW =
$(FLOW_BUILD)/wcb_slice/%: export FLOW_BLOCK_LIBS_FAST =
$(FLOW_BUILD)/wcb_top/%: export FLOW_BLOCK_FIGURES = $(FLOW_BUILD)/wcb_slice/$(SLICE_VIEWS_SOURCE).figures
# The partition's stage writes its figures beside its database.
$(FLOW_BUILD)/wcb_slice/%.figures: $(FLOW_BUILD)/wcb_slice/%.odb ;
$(FLOW_BUILD)/wcb_top/cts.inputs: $(FLOW_BUILD)/wcb_slice/$(SLICE_VIEWS_SOURCE).figures \
  $(SLICE_VIEWS)/wcb_slice_slow.lib $(SLICE_VIEWS)/wcb_slice_fast.lib
# The top's tree stage repairs timing against the ECO revision's constraints
# (eco/eco.mk), which tighten only the mesh ports' budgets, so that the base
# keeps the margin that the revision needs on those paths.
$(FLOW_BUILD)/wcb_top/cts.inputs: $(FLOW_BUILD)/wcb_top_eco/wcb_top.sdc
$(FLOW_BUILD)/wcb_top/cts.odb: export FLOW_REPAIR_SDC = $(FLOW_BUILD)/wcb_top_eco/wcb_top.sdc
$(FLOW_BUILD)/wcb_top/eco.inputs: $(FLOW_BUILD)/wcb_top_eco/wcb_top.sdc flow/wcb_top/eco_hook.tcl flow/wcb_top/clock_trim.tcl
$(FLOW_BUILD)/wcb_top/eco.odb: export FLOW_REPAIR_SDC = $(FLOW_BUILD)/wcb_top_eco/wcb_top.sdc
$(FLOW_BUILD)/wcb_top/eco.odb: export FLOW_ECO_HOOK = flow/wcb_top/eco_hook.tcl
$(FLOW_BUILD)/wcb_slice/%: export FLOW_REPAIR_SDC =
$(FLOW_BUILD)/wcb_slice/%: export FLOW_ECO_HOOK =
$(FLOW_BUILD)/wcb_top/floorplan.inputs: $(SLICE_EARLY_VIEWS)/wcb_slice.lef $(SLICE_EARLY_VIEWS)/wcb_slice_slow.lib \
  $(SLICE_EARLY_VIEWS)/wcb_slice_fast.lib

# One OpenROAD stage: $(1) log name, $(2) script
stage = FLOW_DESIGN=$* FLOW_DIR=$(@D) FLOW_SDC=constraints/$*.sdc FLOW_NETLIST=$(@D)/synth.v \
  $(OPENROAD) $(2) > $(@D)/$(1).log 2>&1 || { tail -3 $(@D)/$(1).log; exit 1; }

# Synthesis
.SECONDEXPANSION:
$(FLOW_BUILD)/%/synth.inputs: $$($$*_RTL) flow/settings.tcl flow/synth.tcl FORCE
	$(call checksum,$($*_RTL) $($*_PARAMETERS) $($*_BLACKBOX))
$(FLOW_BUILD)/%/synth.v: $(FLOW_BUILD)/%/synth.inputs
	FLOW_DESIGN=$* FLOW_DIR=$(@D) FLOW_PERIOD_PS=1000 FLOW_RTL="$($*_RTL)" \
	  FLOW_PARAMETERS="$($*_PARAMETERS)" FLOW_BLACKBOX="$($*_BLACKBOX)" \
	  yosys -q -l $(@D)/synth.log -c flow/synth.tcl > /dev/null || { tail -3 $(@D)/synth.log; exit 1; }
	mv $(@D)/synth.v.new $@

# Floorplan: outline, rows, tracks, macros, pins, taps
$(FLOW_BUILD)/%/floorplan.inputs: $(FLOW_BUILD)/%/synth.v $(LOAD_SCRIPTS) constraints/%.sdc \
  flow/pins.tcl flow/%/floorplan.tcl FORCE
	$(call checksum,$($*_VALID_BANK) $($*_ASYNC_INPUTS))
$(FLOW_BUILD)/%/floorplan.odb: $(FLOW_BUILD)/%/floorplan.inputs
	SLICE_VALID_BANK='$($*_VALID_BANK)' $(call stage,floorplan,flow/$*/floorplan.tcl)

# Scan flops
$(FLOW_BUILD)/%/scan.inputs: $(FLOW_BUILD)/%/floorplan.odb $(LOAD_SCRIPTS) constraints/%.sdc flow/scan.tcl FORCE
	$(checksum)
$(FLOW_BUILD)/%/scan.odb: $(FLOW_BUILD)/%/scan.inputs
	$(call stage,scan,flow/scan.tcl)

# Power grid
$(FLOW_BUILD)/%/pdn.inputs: $(FLOW_BUILD)/%/scan.odb $(LOAD_SCRIPTS) constraints/%.sdc flow/%/pdn.tcl FORCE
	$(checksum)
$(FLOW_BUILD)/%/pdn.odb: $(FLOW_BUILD)/%/pdn.inputs
	$(call stage,pdn,flow/$*/pdn.tcl)

# Global placement
$(FLOW_BUILD)/%/gplace.inputs: $(FLOW_BUILD)/%/pdn.odb $(LOAD_SCRIPTS) constraints/%.sdc flow/place.tcl FORCE
	$(call checksum,$($*_PLACE_DENSITY))
$(FLOW_BUILD)/%/gplace.odb: $(FLOW_BUILD)/%/gplace.inputs
	FLOW_PLACE_DENSITY=$($*_PLACE_DENSITY) $(call stage,gplace,flow/place.tcl)

# Scan chains by location
$(FLOW_BUILD)/%/stitch.inputs: $(FLOW_BUILD)/%/gplace.odb $(LOAD_SCRIPTS) constraints/%.sdc flow/stitch.tcl FORCE
	$(checksum)
$(FLOW_BUILD)/%/stitch.odb: $(FLOW_BUILD)/%/stitch.inputs
	$(call stage,stitch,flow/stitch.tcl)

# Repair and legal placement
$(FLOW_BUILD)/%/placed.inputs: $(FLOW_BUILD)/%/stitch.odb $(LOAD_SCRIPTS) constraints/%.sdc flow/repair.tcl FORCE
	$(checksum)
$(FLOW_BUILD)/%/placed.odb: $(FLOW_BUILD)/%/placed.inputs
	$(call stage,placed,flow/repair.tcl)

# Trial clock tree
$(FLOW_BUILD)/%/cts.inputs: $(FLOW_BUILD)/%/placed.odb $(LOAD_SCRIPTS) constraints/%.sdc flow/%/cts.tcl FORCE
	$(checksum)
$(FLOW_BUILD)/%/cts.odb: $(FLOW_BUILD)/%/cts.inputs
	$(call stage,cts,flow/$*/cts.tcl)

# Global route
$(FLOW_BUILD)/%/grt.inputs: $(FLOW_BUILD)/%/cts.odb $(LOAD_SCRIPTS) constraints/%.sdc flow/grt.tcl flow/%/grt_layers.tcl FORCE
	$(checksum)
$(FLOW_BUILD)/%/grt.odb: $(FLOW_BUILD)/%/grt.inputs
	$(call stage,grt,flow/grt.tcl)

# Detailed route
$(FLOW_BUILD)/%/route.inputs: $(FLOW_BUILD)/%/grt.odb $(LOAD_SCRIPTS) constraints/%.sdc flow/route.tcl FORCE
	$(call checksum,$($*_ROUTE_PASSES))
$(FLOW_BUILD)/%/route.odb: $(FLOW_BUILD)/%/route.inputs
	$(call stage,route,$(if $($*_ROUTE_RESUME),flow/route_resume.tcl,$(if $(filter steps,$($*_ROUTE_SCHEDULE)),flow/route_fresh.tcl,flow/route.tcl)))

# Fill, final database, DEF, netlist and SPEF
# Timing repair on the routed database, with an incremental route of the changed nets
$(FLOW_BUILD)/%/eco.inputs: $(FLOW_BUILD)/%/route.odb $(LOAD_SCRIPTS) constraints/%.sdc flow/eco.tcl \
  flow/eco_route.tcl flow/routed.tcl FORCE
	$(call checksum,$($*_ECO) $($*_ECO_PASSES))
$(FLOW_BUILD)/%/eco.odb: $(FLOW_BUILD)/%/eco.inputs
	$(call stage,eco,flow/eco.tcl)

# Slew repair on the repaired database's own extraction, with a route of the
# changed nets among the held wiring of every other net (flow/slew.tcl)
$(FLOW_BUILD)/%/slew.inputs: $(FLOW_BUILD)/%/eco.odb $(LOAD_SCRIPTS) constraints/%.sdc flow/slew.tcl flow/route_steps.tcl \
  flow/eco_route.tcl flow/routed.tcl FORCE
	$(call checksum,$($*_ECO_PASSES) $($*_SLEW_SWEEP))
$(FLOW_BUILD)/%/slew.odb: $(FLOW_BUILD)/%/slew.inputs
	$(call stage,slew,flow/slew.tcl)

$(FLOW_BUILD)/%/final.inputs: $(FLOW_BUILD)/%/slew.odb $(LOAD_SCRIPTS) constraints/%.sdc flow/final.tcl FORCE
	$(checksum)
$(FLOW_BUILD)/%/final.odb: $(FLOW_BUILD)/%/final.inputs
	$(call stage,final,flow/final.tcl)

# GDS: the DEF streamed with the kit's cell layouts and the partition's GDS
# The register file has no layout and stays an empty cell. The technology file's
# LEF paths are written absolute, so the DEF can be read from any folder.
KIT_GDS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
wcb_slice_GDS :=
wcb_top_GDS = $(FLOW_BUILD)/wcb_slice/final.gds
wcb_slice_LEFS :=
wcb_top_LEFS = $(SLICE_FINAL_VIEWS)/wcb_slice.lef
$(FLOW_BUILD)/wcb_top/final.gds: $(FLOW_BUILD)/wcb_slice/final.gds $(SLICE_FINAL_VIEWS)/wcb_slice.lef
$(FLOW_BUILD)/%/final.gds: $(FLOW_BUILD)/%/final.odb flow/def_for_stream.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(KIT_LEFS) $($*_LEFS) --reference-dir $(@D) > /dev/null
	python3 flow/def_for_stream.py $(@D)/final.def $(@D)/final_stream.def
	GDS_ALLOW_EMPTY='fakeregfile_64x64' klayout -zz -rd design_name=$* -rd in_def=$(@D)/final_stream.def \
	  -rd in_files="$(KIT_GDS) $($*_GDS)" -rd seal_file= -rd out_file=$(@D)/final_new.gds -rd tech_file=$(@D)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }
	mv $(@D)/final_new.gds $@

# Partition views for the top: abstract and timing models of the slice, one
# session for each corner. Each abstract is then made accessible to the top's
# router by flow/abstract_lef.tcl, which also takes the tree stage's abstract
# to the routed block's, so that the top is placed on the same obstructions
# and pins as it is routed and signed off on.
# $(1) folder, $(2) stage of the partition's database, $(3) more inputs, $(4) last step
define slice_views
$(1)/views.inputs: $(FLOW_BUILD)/wcb_slice/$(2).odb $(LOAD_SCRIPTS) constraints/wcb_slice.sdc \
  flow/wcb_slice/views.tcl $(3) FORCE
	$$(call checksum,$(2))
$(1)/wcb_slice.lef $(1)/wcb_slice_slow.lib $(1)/wcb_slice_fast.lib $(1)/wcb_slice_typical.lib &: $(1)/views.inputs
	for corner in slow fast typical; do \
	  FLOW_CORNERS=$$$$corner FLOW_DESIGN=wcb_slice FLOW_DIR=$(FLOW_BUILD)/wcb_slice \
	    FLOW_SDC=constraints/wcb_slice.sdc FLOW_TOP_LAYER=M6 FLOW_BLOCK_LEFS= FLOW_BLOCK_LIBS_SLOW= \
	    FLOW_BLOCK_LIBS_FAST= FLOW_VIEWS=$(1) FLOW_VIEWS_SOURCE=$(2) \
	    $(OPENROAD) flow/wcb_slice/views.tcl > $(1)/views_$$$$corner.log 2>&1 || exit 1; \
	done
	$(4)
endef
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
$(eval $(call slice_views,$(SLICE_EARLY_VIEWS),cts,flow/abstract_lef.tcl,\
  tclsh flow/abstract_lef.tcl $(TECH_LEF) $(SLICE_EARLY_VIEWS)/wcb_slice.lef))
$(eval $(call slice_views,$(SLICE_FINAL_VIEWS),final,flow/abstract_lef.tcl,\
  tclsh flow/abstract_lef.tcl $(TECH_LEF) $(SLICE_FINAL_VIEWS)/wcb_slice.lef))

# The project's floorplan and scan check on the placed database
check_floorplan = CHECK_DESIGN=$(1) CHECK_ODB=$(2) CHECK_TOP_LAYER=$($(1)_TOP_LAYER) \
  CHECK_ASYNC_INPUTS="$($(1)_ASYNC_INPUTS)" \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO'; \
  exit $${PIPESTATUS[0]}
check-floorplan-slice: $(FLOW_BUILD)/wcb_slice/placed.odb
	$(call check_floorplan,wcb_slice,$<)
check-floorplan-top: $(FLOW_BUILD)/wcb_top/placed.odb
	$(call check_floorplan,wcb_top,$<)

# Layout picture of the placed slice: drawn at 0.1 um a pixel, then scaled down
doc/images/slice_placed.png: $(FLOW_BUILD)/wcb_slice/placed.odb scripts/layout_image.tcl
	mkdir -p $(@D)
	IMAGE_ODB=$< IMAGE_FILE=$(FLOW_BUILD)/wcb_slice/placed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui scripts/layout_image.tcl > $(FLOW_BUILD)/wcb_slice/image.log 2>&1
	convert $(FLOW_BUILD)/wcb_slice/placed_full.png -resize 240x -colors 32 $@
image-slice: doc/images/slice_placed.png

# Layout picture of the top after its tree, at 0.2 um a pixel
doc/images/top_cts.png: $(FLOW_BUILD)/wcb_top/cts.odb scripts/layout_image.tcl
	mkdir -p $(@D)
	IMAGE_ODB=$< IMAGE_FILE=$(FLOW_BUILD)/wcb_top/cts_full.png IMAGE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui scripts/layout_image.tcl > $(FLOW_BUILD)/wcb_top/image.log 2>&1
	convert $(FLOW_BUILD)/wcb_top/cts_full.png -resize 800x -colors 64 $@
image-top: doc/images/top_cts.png

# Layout pictures of the routed levels, with their signal layers
doc/images/slice_routed.png: $(FLOW_BUILD)/wcb_slice/final.odb scripts/layout_image.tcl
	mkdir -p $(@D)
	IMAGE_ODB=$< IMAGE_FILE=$(FLOW_BUILD)/wcb_slice/routed_full.png IMAGE_LAYERS="M2 M3 M4 M5 M6" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui scripts/layout_image.tcl \
	  > $(FLOW_BUILD)/wcb_slice/image_routed.log 2>&1
	convert $(FLOW_BUILD)/wcb_slice/routed_full.png -resize 240x -colors 64 $@
doc/images/top_routed.png: $(FLOW_BUILD)/wcb_top/final.odb scripts/layout_image.tcl
	mkdir -p $(@D)
	IMAGE_ODB=$< IMAGE_FILE=$(FLOW_BUILD)/wcb_top/routed_full.png IMAGE_LAYERS="M2 M3 M4 M5 M6 M7" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui scripts/layout_image.tcl \
	  > $(FLOW_BUILD)/wcb_top/image_routed.log 2>&1
	convert $(FLOW_BUILD)/wcb_top/routed_full.png -resize 800x -colors 64 $@
image-routed: doc/images/slice_routed.png doc/images/top_routed.png

# Stage targets
LEVELS := slice top
$(foreach level,$(LEVELS),$(eval synth-$(level): $(FLOW_BUILD)/wcb_$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(FLOW_BUILD)/wcb_$(level)/floorplan.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(FLOW_BUILD)/wcb_$(level)/placed.odb))
$(foreach level,$(LEVELS),$(eval cts-$(level): $(FLOW_BUILD)/wcb_$(level)/cts.odb))
$(foreach level,$(LEVELS),$(eval grt-$(level): $(FLOW_BUILD)/wcb_$(level)/grt.odb))
$(foreach level,$(LEVELS),$(eval route-$(level): $(FLOW_BUILD)/wcb_$(level)/route.odb))
$(foreach level,$(LEVELS),$(eval eco-$(level): $(FLOW_BUILD)/wcb_$(level)/eco.odb))
$(foreach level,$(LEVELS),$(eval slew-$(level): $(FLOW_BUILD)/wcb_$(level)/slew.odb))
$(foreach level,$(LEVELS),$(eval final-$(level): $(FLOW_BUILD)/wcb_$(level)/final.gds))
views-slice: $(SLICE_FINAL_VIEWS)/wcb_slice.lef
.PHONY: $(foreach stage,synth floorplan place cts grt route eco slew final check-floorplan,$(addprefix $(stage)-,$(LEVELS))) \
  views-slice image-slice image-top image-routed
.PRECIOUS: $(foreach stage,synth floorplan scan pdn gplace stitch placed cts grt route eco slew final,$(FLOW_BUILD)/%/$(stage).inputs) \
  $(foreach stage,floorplan scan pdn gplace stitch placed cts grt route eco slew final,$(FLOW_BUILD)/%/$(stage).odb) $(FLOW_BUILD)/%/synth.v
