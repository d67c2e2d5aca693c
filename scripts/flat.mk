# Flat timing across both levels, and the core clock's insertion delay and skew

FLAT_DIR ?= build/flat
FLAT_FLOW := $(or $(FLOW_BUILD),build/flow)
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
FLAT_PARTITIONS ?= 8
FLAT_INSERTION_LIMIT_PS ?= 595
FLAT_SKEW_LIMIT_PS ?= 100
FLAT_UNANNOTATED_LIMIT ?= 0

# Each level's routed netlist and SPEF once the flow has written them, else a
# netlist and parasitics estimated from its global route. FLAT_SLICE_SOURCE or
# FLAT_TOP_SOURCE = cts estimates from placement on the tree's database.
flat_source = $(if $(wildcard $(FLAT_FLOW)/$(1)/final.spef),final,grt)
FLAT_SLICE_SOURCE ?= $(call flat_source,wcb_slice)
FLAT_TOP_SOURCE ?= $(call flat_source,wcb_top)
flat_file = $(if $(filter final,$(2)),$(FLAT_FLOW)/$(1)/final.$(3),$(FLAT_DIR)/$(1)_$(2).$(3))
FLAT_SLICE_NETLIST ?= $(call flat_file,wcb_slice,$(FLAT_SLICE_SOURCE),v)
FLAT_SLICE_SPEF ?= $(call flat_file,wcb_slice,$(FLAT_SLICE_SOURCE),spef)
FLAT_TOP_NETLIST ?= $(call flat_file,wcb_top,$(FLAT_TOP_SOURCE),v)
FLAT_TOP_SPEF ?= $(call flat_file,wcb_top,$(FLAT_TOP_SOURCE),spef)

.PHONY: flat-timing flat-estimates

# Estimates from a database, written again whenever the database is newer.
# The flow's databases are only read here, never built.
flat_estimate = echo "flat timing inputs of $(1) from $(2).odb"; test -f $(FLAT_FLOW)/$(1)/$(2).odb || { echo "missing $(FLAT_FLOW)/$(1)/$(2).odb"; exit 1; }; \
  if [ ! -f $(FLAT_DIR)/$(1)_$(2).spef ] || [ $(FLAT_FLOW)/$(1)/$(2).odb -nt $(FLAT_DIR)/$(1)_$(2).spef ] \
    || [ scripts/flat_parasitics.tcl -nt $(FLAT_DIR)/$(1)_$(2).spef ]; then \
    FLOW_DESIGN=$(1) FLOW_DIR=$(FLAT_DIR) FLOW_SDC=constraints/$(1).sdc FLOW_CORNERS=slow FLOW_THREADS=1 \
      FLOW_TOP_LAYER=$($(1)_TOP_LAYER) FLOW_ASYNC_INPUTS="$($(1)_ASYNC_INPUTS)" $(3) \
      FLAT_ODB=$(FLAT_FLOW)/$(1)/$(2).odb FLAT_ESTIMATE=$(2) \
      FLAT_NETLIST=$(FLAT_DIR)/$(1)_$(2).v FLAT_SPEF=$(FLAT_DIR)/$(1)_$(2).spef \
      openroad -no_init -no_splash -threads 1 -exit scripts/flat_parasitics.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1 \
      || { tail -3 $(FLAT_DIR)/$(1)_$(2).log; exit 1; }; \
  fi
flat-estimates:
	@mkdir -p $(FLAT_DIR)
	@$(if $(filter-out final,$(FLAT_SLICE_SOURCE)),$(call flat_estimate,wcb_slice,$(FLAT_SLICE_SOURCE),\
	  FLOW_BLOCK_LEFS= FLOW_BLOCK_LIBS_SLOW=))
	@$(if $(filter-out final,$(FLAT_TOP_SOURCE)),$(call flat_estimate,wcb_top,$(FLAT_TOP_SOURCE),\
	  FLOW_BLOCK_LEFS= FLOW_BLOCK_LIBS_SLOW=$(wildcard $(SLICE_VIEWS)/wcb_slice_slow.lib)))

# One sta session for each mode and corner
flat-session-%:
	@echo "flat timing session $* in $(FLAT_DIR)/$*"
	@rm -rf $(FLAT_DIR)/$*
	@mkdir -p $(FLAT_DIR)/$*
	@SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_OUT=$(FLAT_DIR)/$* \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	  FLAT_ASYNC_INPUTS="$(wcb_top_ASYNC_INPUTS)" FLAT_PARTITIONS=$(FLAT_PARTITIONS) \
	  FLAT_INSERTION_LIMIT_PS=$(FLAT_INSERTION_LIMIT_PS) FLAT_SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS) \
	  FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
	  sta -threads 1 -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*/sta.log 2>&1 \
	  || { tail -3 $(FLAT_DIR)/$*/sta.log; exit 1; }

# Two sessions at a time; a session that stops leaves no figures, which the summary fails
flat-timing: flat-estimates
	@-$(MAKE) --no-print-directory -k -j2 $(addprefix flat-session-,$(FLAT_SESSIONS))
	@tclsh scripts/flat_summary.tcl $(addprefix $(FLAT_DIR)/,$(FLAT_SESSIONS)) | tee $(FLAT_DIR)/summary.txt; \
	  exit $${PIPESTATUS[0]}

# Clock insertion delay for the clock owner
# Both clocks from their ports to every flop and register file clock pin, flat
# on each revision's routed top with the same partition, one sta session a
# corner and two at a time. The base is build/flow/wcb_top and the ECO
# revision build/flow/wcb_top_eco (eco/eco.mk), with its own SDC.
INSERTION_DIR ?= build/insertion
INSERTION_CORNERS := slow typical fast
INSERTION_SLICE_NETLIST ?= $(FLAT_FLOW)/wcb_slice/final.v
INSERTION_SLICE_SPEF ?= $(FLAT_FLOW)/wcb_slice/final.spef
INSERTION_TOP_NETLIST ?= $(FLAT_FLOW)/wcb_top/final.v
INSERTION_TOP_SPEF ?= $(FLAT_FLOW)/wcb_top/final.spef
INSERTION_ECO_NETLIST ?= $(FLAT_FLOW)/wcb_top_eco/final.v
INSERTION_ECO_SPEF ?= $(FLAT_FLOW)/wcb_top_eco/final.spef
insertion_netlist_base = $(INSERTION_TOP_NETLIST)
insertion_spef_base = $(INSERTION_TOP_SPEF)
insertion_sdc_base = constraints/wcb_top.sdc
insertion_netlist_eco = $(INSERTION_ECO_NETLIST)
insertion_spef_eco = $(INSERTION_ECO_SPEF)
insertion_sdc_eco = $(ECO_BUILD)/wcb_top.sdc

.PHONY: insertion-figures insertion-figures-eco

# One session: insertion-session-REVISION-CORNER
insertion-session-%: revision = $(word 1,$(subst -, ,$*))
insertion-session-%: corner = $(word 2,$(subst -, ,$*))
insertion-session-%: session = $(INSERTION_DIR)/$(revision)/$(corner)
insertion-session-%:
	@echo "insertion delay session $(revision) $(corner) in $(session)"
	@rm -rf $(session)
	@mkdir -p $(session)
	@INSERTION_REVISION=$(revision) INSERTION_CORNER=$(corner) INSERTION_OUT=$(session) \
	  INSERTION_TOP_NETLIST=$(insertion_netlist_$(revision)) INSERTION_TOP_SPEF=$(insertion_spef_$(revision)) \
	  INSERTION_SDC=$(insertion_sdc_$(revision)) \
	  INSERTION_SLICE_NETLIST=$(INSERTION_SLICE_NETLIST) INSERTION_SLICE_SPEF=$(INSERTION_SLICE_SPEF) \
	  INSERTION_PARTITIONS=$(FLAT_PARTITIONS) \
	  sta -threads 1 -no_init -no_splash -exit scripts/insertion_delay.tcl > $(session)/sta.log 2>&1 \
	  || { tail -3 $(session)/sta.log; exit 1; }

# Every corner of one revision, then its table. A session that stops leaves no
# arrivals, which fails the table.
insertion_figures = $(MAKE) --no-print-directory -k -j2 \
  $(foreach corner,$(INSERTION_CORNERS),insertion-session-$(1)-$(corner)); \
  tclsh scripts/insertion_table.tcl $(INSERTION_DIR)/$(1)/insertion \
  $(foreach corner,$(INSERTION_CORNERS),$(INSERTION_DIR)/$(1)/$(corner))

insertion-figures:
	@$(call insertion_figures,base)

insertion-figures-eco: $(ECO_BUILD)/wcb_top.sdc
	@$(call insertion_figures,eco)
