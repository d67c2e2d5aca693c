# ECO revision of the top: mesh port 1 on the east edge, both mesh ports at 500 ps
#
# The revision starts from the base's routed database (after its repair stage)
# and leaves the base's RTL, scripts and constraints as they are. Its SDC is a
# copy of the base's with eco/mesh_port_move.sdc.patch applied.

ECO_BUILD := $(FLOW_BUILD)/wcb_top_eco
ECO_BASE := $(FLOW_BUILD)/wcb_top/slew.odb

$(ECO_BUILD)/%: export FLOW_DESIGN = wcb_top
$(ECO_BUILD)/%: export FLOW_DIR = $(ECO_BUILD)
$(ECO_BUILD)/%: export FLOW_SDC = $(ECO_BUILD)/wcb_top.sdc
$(ECO_BUILD)/%: export FLOW_NETLIST = $(FLOW_BUILD)/wcb_top/synth.v
$(ECO_BUILD)/%: export FLOW_TOP_LAYER = $(wcb_top_TOP_LAYER)
$(ECO_BUILD)/%: export FLOW_ASYNC_INPUTS = $(wcb_top_ASYNC_INPUTS)
$(ECO_BUILD)/%: export FLOW_KEY_ENDPOINTS = $(wcb_top_KEY_ENDPOINTS)
$(ECO_BUILD)/%: export FLOW_PAD_CELLS = $(wcb_top_PAD_CELLS)
$(ECO_BUILD)/%: export FLOW_PAD_SITES = $(wcb_top_PAD_SITES)
$(ECO_BUILD)/%: export FLOW_BLOCK_LEFS = $(SLICE_EARLY_VIEWS)/wcb_slice.lef
$(ECO_BUILD)/%: export FLOW_BLOCK_LIBS_SLOW = $(SLICE_FINAL_VIEWS)/wcb_slice_slow.lib
$(ECO_BUILD)/%: export FLOW_BLOCK_LIBS_FAST = $(SLICE_FINAL_VIEWS)/wcb_slice_fast.lib
$(ECO_BUILD)/%: export FLOW_BLOCK_ROUTE_LEFS = $(SLICE_ROUTE_LEF)
$(ECO_BUILD)/%: export FLOW_ECO = 1
$(ECO_BUILD)/%: export FLOW_ECO_PASSES = 6
$(ECO_BUILD)/%: export ECO_BASE_ODB = $(ECO_BASE)

# Revision SDC
$(ECO_BUILD)/wcb_top.sdc: constraints/wcb_top.sdc eco/mesh_port_move.sdc.patch
	mkdir -p $(@D)
	cp constraints/wcb_top.sdc $@.new
	patch --quiet --no-backup-if-mismatch $@.new eco/mesh_port_move.sdc.patch
	mv $@.new $@

# Port move and the route of its nets
$(ECO_BUILD)/eco.inputs: $(ECO_BASE) $(ECO_BUILD)/wcb_top.sdc $(LOAD_SCRIPTS) flow/pins.tcl flow/routed.tcl \
  flow/eco_route.tcl eco/mesh_port_move.tcl $(SLICE_FINAL_VIEWS)/wcb_slice_slow.lib \
  $(SLICE_FINAL_VIEWS)/wcb_slice_fast.lib $(SLICE_ROUTE_LEF) FORCE
	$(call checksum,$(FLOW_ECO) $(FLOW_ECO_PASSES))
$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.inputs
	$(OPENROAD) eco/mesh_port_move.tcl > $(@D)/eco.log 2>&1 || { tail -3 $(@D)/eco.log; exit 1; }

# Fill, netlist, DEF and parasitics
$(ECO_BUILD)/final.inputs: $(ECO_BUILD)/eco.odb $(LOAD_SCRIPTS) flow/final.tcl FORCE
	$(checksum)
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.inputs
	$(OPENROAD) flow/final.tcl > $(@D)/final.log 2>&1 || { tail -3 $(@D)/final.log; exit 1; }

# GDS, with the same cells and partition as the base
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/def_for_stream.py $(FLOW_BUILD)/wcb_slice/final.gds $(SLICE_FINAL_VIEWS)/wcb_slice.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(KIT_LEFS) $(wcb_top_LEFS) --reference-dir $(@D) > /dev/null
	python3 flow/def_for_stream.py $(@D)/final.def $(@D)/final_stream.def
	GDS_ALLOW_EMPTY='fakeregfile_64x64' klayout -zz -rd design_name=wcb_top -rd in_def=$(@D)/final_stream.def \
	  -rd in_files="$(KIT_GDS) $(wcb_top_GDS)" -rd seal_file= -rd out_file=$(@D)/final_new.gds \
	  -rd tech_file=$(@D)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 \
	  || { tail -5 $(@D)/gds.log; exit 1; }
	mv $(@D)/final_new.gds $@

.PHONY: eco-top-eco final-top-eco
eco-top-eco: $(ECO_BUILD)/eco.odb
final-top-eco: $(ECO_BUILD)/final.gds
.PRECIOUS: $(ECO_BUILD)/eco.inputs $(ECO_BUILD)/final.inputs $(ECO_BUILD)/eco.odb $(ECO_BUILD)/final.odb
