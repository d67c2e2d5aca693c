# Targets that sign-off does not measure: utilization, outline, channels, SLVT and the IR split
#
# The databases and reports are read as they stand and nothing is rebuilt.
# TARGETS_STAGE=cts reads the trial-tree databases while the flow stops there.

TARGETS_STAGE ?= final
TARGETS_BUILD ?= build/flow
IR_PARTITION_REPORT ?= build/signoff/wcb_slice/report.json
IR_TOP_REPORT ?= build/signoff/wcb_top/report.json

check_targets = CHECK_DESIGN=$(1) CHECK_ODB=$(TARGETS_BUILD)/$(1)/$(TARGETS_STAGE).odb \
  CHECK_PARTITION_ODB=$(TARGETS_BUILD)/wcb_slice/$(TARGETS_STAGE).odb \
  openroad -no_init -no_splash -threads 1 -exit scripts/check_targets.tcl 2>&1 | grep -v '^\[INFO'; \
  test $${PIPESTATUS[0]} -eq 0

check-targets-slice:
	@$(call check_targets,wcb_slice)

check-targets-top:
	@$(call check_targets,wcb_top)

check-ir-split:
	@python3 scripts/check_ir_split.py --partition-report $(IR_PARTITION_REPORT) --top-report $(IR_TOP_REPORT)

# Every check runs even when an earlier one fails
check-targets:
	@status=0; \
	$(call check_targets,wcb_slice) || status=1; \
	$(call check_targets,wcb_top) || status=1; \
	python3 scripts/check_ir_split.py --partition-report $(IR_PARTITION_REPORT) \
	  --top-report $(IR_TOP_REPORT) || status=1; \
	exit $$status

.PHONY: check-targets check-targets-slice check-targets-top check-ir-split

# Cells of both levels by kind
# KINDS_STAGE names the database read (final, route, cts, ...), and synth reads
# the synthesized netlists. KINDS_CSV_DIR, when set, receives one table a level.
KINDS_STAGE ?= final
KINDS_BUILD ?= build/flow
KINDS_SLICE_LEF ?= $(KINDS_BUILD)/wcb_slice/views/wcb_slice.lef
KINDS_CSV_DIR ?=

kinds_input = $(if $(filter synth,$(KINDS_STAGE)),KINDS_NETLIST=$(KINDS_BUILD)/$(1)/synth.v,\
  KINDS_ODB=$(KINDS_BUILD)/$(1)/$(KINDS_STAGE).odb)
cell_kinds = KINDS_DESIGN=$(1) $(call kinds_input,$(1)) KINDS_BLOCK_LEFS=$(2) \
  KINDS_CSV=$(if $(KINDS_CSV_DIR),$(KINDS_CSV_DIR)/$(1)_$(KINDS_STAGE).csv) \
  openroad -no_init -no_splash -threads 1 -exit scripts/cell_kinds.tcl 2>&1 | grep -v '^\[INFO'; \
  test $${PIPESTATUS[0]} -eq 0

cell-kinds:
	@$(if $(KINDS_CSV_DIR),mkdir -p $(KINDS_CSV_DIR);) status=0; \
	$(call cell_kinds,wcb_slice,) || status=1; \
	$(call cell_kinds,wcb_top,$(KINDS_SLICE_LEF)) || status=1; \
	exit $$status

.PHONY: cell-kinds
