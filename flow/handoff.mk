# Hand-off views of both revisions of the top, in build/handoff/REVISION

HANDOFF_BUILD ?= build/handoff
HANDOFF_REVISIONS := wcb_top wcb_top_eco
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# Final database and constraints of each revision
wcb_top_FINAL_DIR := $(FLOW_BUILD)/wcb_top
wcb_top_FINAL_SDC := constraints/wcb_top.sdc
wcb_top_eco_FINAL_DIR := $(ECO_BUILD)
wcb_top_eco_FINAL_SDC := $(ECO_BUILD)/wcb_top.sdc

# The final stage writes its netlist, DEF and parasitics with the database
$(addprefix $(wcb_top_FINAL_DIR)/final.,v def spef): $(wcb_top_FINAL_DIR)/final.odb ;
$(addprefix $(wcb_top_eco_FINAL_DIR)/final.,v def spef): $(wcb_top_eco_FINAL_DIR)/final.odb ;

# One OpenROAD session on a revision's final database
# $(1) revision, $(2) view (model or sdc), $(3) corners, $(4) mode, $(5) log name
# The database holds the partition's abstracts, so no block LEF is read. The
# partition is timed by the routed partition's model of each corner.
HANDOFF_SLICE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_FINAL_VIEWS)/wcb_slice_$(corner).lib)
handoff_session = FLOW_DESIGN=wcb_top FLOW_DIR=$($(1)_FINAL_DIR) FLOW_SDC=$($(1)_FINAL_SDC) \
  FLOW_CORNERS="$(3)" SIGNOFF_MODE=$(4) FLOW_TOP_LAYER=$(wcb_top_TOP_LAYER) FLOW_BLOCK_LEFS= \
  FLOW_BLOCK_LIBS_SLOW=$(SLICE_FINAL_VIEWS)/wcb_slice_slow.lib \
  FLOW_BLOCK_LIBS_TYPICAL=$(SLICE_FINAL_VIEWS)/wcb_slice_typical.lib \
  FLOW_BLOCK_LIBS_FAST=$(SLICE_FINAL_VIEWS)/wcb_slice_fast.lib \
  HANDOFF_REVISION=$(1) HANDOFF_VIEW=$(2) HANDOFF_DIR=$(HANDOFF_BUILD)/$(1) \
  $(OPENROAD) flow/handoff.tcl > $(HANDOFF_BUILD)/logs/$(1)_$(5).log 2>&1 \
  || { tail -3 $(HANDOFF_BUILD)/logs/$(1)_$(5).log; exit 1; }

# $(1) revision
define handoff_revision
# Layout, netlist and parasitics as the final stage wrote them
# The kit ships one extraction rule set (rcx_patterns.rules), so the three
# corners' SPEF files are copies of the same extraction.
$(addprefix $(HANDOFF_BUILD)/$(1)/wcb_top,.gds .v .def $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef)) &: \
  $(addprefix $($(1)_FINAL_DIR)/final.,gds v def spef)
	mkdir -p $(HANDOFF_BUILD)/$(1)
	cp $($(1)_FINAL_DIR)/final.gds $(HANDOFF_BUILD)/$(1)/wcb_top.gds
	cp $($(1)_FINAL_DIR)/final.v $(HANDOFF_BUILD)/$(1)/wcb_top.v
	cp $($(1)_FINAL_DIR)/final.def $(HANDOFF_BUILD)/$(1)/wcb_top.def
	for corner in $(HANDOFF_CORNERS); do \
	  cp $($(1)_FINAL_DIR)/final.spef $(HANDOFF_BUILD)/$(1)/wcb_top_$$$$corner.spef || exit 1; \
	done

$(HANDOFF_BUILD)/$(1)/README: flow/handoff.mk
	mkdir -p $$(@D)
	printf '%s\n' \
	  "$(1) from $($(1)_FINAL_DIR), the cell wcb_top in every view." \
	  "Corners: slow is SS 0.63 V 100 C, typical TT 0.70 V 25 C, fast FF 0.77 V 0 C." \
	  "The three SPEF files are one extraction, since the kit has one rule set." \
	  "The register file has only a typical view, so the slow and fast models are estimates." \
	  "The Liberty models are in mode func, with no driving cell at the inputs." > $$@

# Abstract and models, one corner a session, then the constraints of each mode
# With several corners loaded, the fast model takes the slow clock-to-output.
# The constraints are read with the flow's corners, as in every stage, since
# their port budgets refer to the register nearest the mean clock arrival.
$(HANDOFF_BUILD)/$(1).inputs: $($(1)_FINAL_DIR)/final.odb $($(1)_FINAL_DIR)/final.spef $($(1)_FINAL_SDC) \
  $(LOAD_SCRIPTS) flow/handoff.tcl $(HANDOFF_SLICE_LIBS) FORCE
	$$(checksum)
$(HANDOFF_BUILD)/$(1)/wcb_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/$(1)/wcb_top_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BUILD)/$(1)/wcb_top_$(mode).sdc) &: $(HANDOFF_BUILD)/$(1).inputs
	mkdir -p $(HANDOFF_BUILD)/$(1) $(HANDOFF_BUILD)/logs
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,$(1),model,$$$$corner,func,$$$$corner); \
	done
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_session,$(1),sdc,$(FLOW_CORNERS),$$$$mode,$$$$mode); \
	done
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

HANDOFF_FILES := README wcb_top.gds wcb_top.v wcb_top.def wcb_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),wcb_top_$(corner).lib wcb_top_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),wcb_top_$(mode).sdc)
.PHONY: handoff
handoff: $(foreach revision,$(HANDOFF_REVISIONS),$(addprefix $(HANDOFF_BUILD)/$(revision)/,$(HANDOFF_FILES)))
