# Scan shift through every chain of both levels on the final netlists

FLOW_HOME ?= /opt/orfs/flow
SCAN_DIR := build/scan
FLOW_BUILD ?= build/flow
SCAN_SLICE_NETLIST ?= build/flow/wcb_slice/final.v
SCAN_TOP_NETLIST ?= build/flow/wcb_top/final.v
SCAN_TOP_ASYNC_INPUTS = $(or $(wcb_top_ASYNC_INPUTS),$(error flow/flow.mk names no asynchronous inputs of wcb_top))

# Cell models from the kit's typical Liberty, every Vt the flow uses
SCAN_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBS := $(foreach vt,LVT RVT SLVT, \
	$(SCAN_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(SCAN_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	$(SCAN_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	$(SCAN_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
	$(SCAN_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
SCAN_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# read_liberty leaves out the clock gate, whose statetable it cannot read, so
# its model comes from sim/
SCAN_MODELS := $(SCAN_DIR)/asap7_cells.v $(SCAN_DIR)/physical_cells.v \
	sim/ICGx1_ASAP7_75t_R.sv sim/ICGx2_ASAP7_75t_SL.sv sim/wcb_macro_writes_pkg.sv sim/fakeregfile_64x64.sv
SCAN_BENCH := tests/scan/wcb_scan_tb.sv
SCAN_TRACE := python3 tests/scan/trace_chains.py $(foreach model,$(SCAN_MODELS),--models $(model))
SCAN_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps --x-initial unique \
	-Wno-fatal -Wno-lint -Wno-style --top-module wcb_scan_tb
SCAN_RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+7

.PHONY: test-scan test-scan-slice test-scan-top test-scan-faulty test-scan-faulty-sync test-scan-faulty-lockup \
  scan-database-check

test-scan: test-scan-slice test-scan-top

# Checksums of each level's netlists, rewritten only when they change, so that
# a netlist from another path or run rebuilds the bench even if it is older
SCAN_NETLISTS_wcb_slice = $(SCAN_SLICE_NETLIST)
SCAN_NETLISTS_wcb_top = $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)

$(SCAN_DIR)/%/netlists.md5: scan-database-check
	@for netlist in $(SCAN_NETLISTS_$*); do \
	  test -f $$netlist || { echo "SCAN FAIL: netlist $$netlist is missing"; exit 1; }; \
	done
	mkdir -p $(@D)
	md5sum $(SCAN_NETLISTS_$*) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SCAN_DIR)/asap7_cells.v: $(SCAN_LIBS)
	mkdir -p $(@D)
	yosys -q -l $(SCAN_DIR)/asap7_cells.log -p '$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

# Tap, filler and decap cells have supply pins alone, so their models are empty
$(SCAN_DIR)/physical_cells.v: $(SCAN_LEFS)
	mkdir -p $(@D)
	awk '/^MACRO/ {name = $$2; signal = 0} \
	  /^ +PIN/ && $$2 != "VDD" && $$2 != "VSS" {signal = 1} \
	  /^END/ && $$2 == name {if (!signal) print "module " name "();\nendmodule"}' $^ > $@

# Netlists after the clock tree, for runs ahead of routing. The database is not
# a prerequisite, because its own rule would start the flow stages before it.
$(SCAN_DIR)/%_cts.v: scan-database-check
	@test -f $(FLOW_BUILD)/$*/cts.odb || { echo "SCAN FAIL: $(FLOW_BUILD)/$*/cts.odb is missing"; exit 1; }
	test $@ -nt $(FLOW_BUILD)/$*/cts.odb || { mkdir -p $(@D) && \
	  printf 'read_db %s\nwrite_verilog %s\n' $(FLOW_BUILD)/$*/cts.odb $@ > $(SCAN_DIR)/$*_cts.tcl && \
	  openroad -no_init -no_splash -threads 1 -exit $(SCAN_DIR)/$*_cts.tcl > $(SCAN_DIR)/$*_cts.log; }

scan-database-check:

# Trace the chains of one level, then shift through them
# $(1) level, $(2) netlists, $(3) asynchronous inputs
define scan_level
	mkdir -p $(SCAN_DIR)/$(1)
	$(SCAN_TRACE) --top $(1) $(foreach netlist,$(2),--netlist $(netlist)) --async-inputs "$(3)" \
	  --chains $(SCAN_DIR)/$(1)/chains.txt > $(SCAN_DIR)/$(1)/trace.log; \
	  status=$$?; cat $(SCAN_DIR)/$(1)/trace.log; exit $$status
	$(SCAN_DIR)/$(1)/obj/wcb_scan_tb $(SCAN_RUN_FLAGS) +chains=$(SCAN_DIR)/$(1)/chains.txt \
	  > $(SCAN_DIR)/$(1)/shift.log; status=$$?; cat $(SCAN_DIR)/$(1)/shift.log; exit $$status
	grep -qx 'SCAN PASS' $(SCAN_DIR)/$(1)/shift.log
endef

test-scan-slice: $(SCAN_DIR)/wcb_slice/obj/wcb_scan_tb
	$(call scan_level,wcb_slice,$(SCAN_SLICE_NETLIST),)

test-scan-top: $(SCAN_DIR)/wcb_top/obj/wcb_scan_tb
	$(call scan_level,wcb_top,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),$(SCAN_TOP_ASYNC_INPUTS))

$(SCAN_DIR)/wcb_slice/obj/wcb_scan_tb: $(SCAN_MODELS) $(SCAN_DIR)/wcb_slice/netlists.md5 $(SCAN_BENCH)
	mkdir -p $(SCAN_DIR)/wcb_slice
	$(SCAN_VERILATOR) +define+SCAN_CHAINS=4 -Mdir $(@D) -o wcb_scan_tb $(SCAN_MODELS) $(SCAN_SLICE_NETLIST) \
	  $(SCAN_BENCH) > $(SCAN_DIR)/wcb_slice/build.log

# The top's netlist instantiates wcb_slice, so both netlists are simulated together
$(SCAN_DIR)/wcb_top/obj/wcb_scan_tb: $(SCAN_MODELS) $(SCAN_DIR)/wcb_top/netlists.md5 $(SCAN_BENCH)
	mkdir -p $(SCAN_DIR)/wcb_top
	$(SCAN_VERILATOR) +define+SCAN_CHAINS=36 +define+SCAN_TOP -Mdir $(@D) -o wcb_scan_tb $(SCAN_MODELS) \
	  $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_BENCH) > $(SCAN_DIR)/wcb_top/build.log

# Faulty inputs must fail: a copy of the slice netlist with one flop's scan
# enable tied low (the trace and, on the chains it wrote, the shift must fail),
# one with a flop's scan input tied low (the trace must fail), and the true
# slice against expectations one flop short on chain 0 and of the wrong parity
# on chain 2 (the shift must fail on those two chains alone).
SCAN_FAULTY := $(SCAN_DIR)/faulty
SCAN_FAULT_FLOP ?= 1000
SCAN_BREAK := python3 tests/scan/break_netlist.py

$(SCAN_FAULTY)/scan_enable.v $(SCAN_FAULTY)/scan_input.v: $(SCAN_FAULTY)/%.v: $(SCAN_DIR)/wcb_slice/netlists.md5 \
  tests/scan/break_netlist.py
	mkdir -p $(@D)
	$(SCAN_BREAK) --netlist $(SCAN_SLICE_NETLIST) --output $@ --flop $(SCAN_FAULT_FLOP) \
	  --pin $(if $(filter scan_enable,$*),SE,SI)

$(SCAN_FAULTY)/scan_enable/obj/wcb_scan_tb: $(SCAN_MODELS) $(SCAN_FAULTY)/scan_enable.v $(SCAN_BENCH)
	mkdir -p $(SCAN_FAULTY)/scan_enable
	$(SCAN_VERILATOR) +define+SCAN_CHAINS=4 -Mdir $(@D) -o wcb_scan_tb $(SCAN_MODELS) $(SCAN_FAULTY)/scan_enable.v \
	  $(SCAN_BENCH) > $(SCAN_FAULTY)/scan_enable/build.log

test-scan-faulty: $(SCAN_FAULTY)/scan_enable/obj/wcb_scan_tb $(SCAN_FAULTY)/scan_input.v $(SCAN_DIR)/wcb_slice/obj/wcb_scan_tb
	! $(SCAN_TRACE) --top wcb_slice --netlist $(SCAN_FAULTY)/scan_enable.v --chains $(SCAN_FAULTY)/scan_enable/chains.txt \
	  > $(SCAN_FAULTY)/scan_enable/trace.log
	cat $(SCAN_FAULTY)/scan_enable/trace.log
	grep -q 'SCAN TRACE FAIL: 1 scan or test enables not driven by scan_en' $(SCAN_FAULTY)/scan_enable/trace.log
	! $(SCAN_FAULTY)/scan_enable/obj/wcb_scan_tb $(SCAN_RUN_FLAGS) +chains=$(SCAN_FAULTY)/scan_enable/chains.txt \
	  > $(SCAN_FAULTY)/scan_enable/shift.log 2>&1
	cat $(SCAN_FAULTY)/scan_enable/shift.log
	grep -qx 'SCAN FAIL' $(SCAN_FAULTY)/scan_enable/shift.log
	! $(SCAN_TRACE) --top wcb_slice --netlist $(SCAN_FAULTY)/scan_input.v --chains $(SCAN_FAULTY)/scan_input_chains.txt \
	  > $(SCAN_FAULTY)/scan_input_trace.log
	cat $(SCAN_FAULTY)/scan_input_trace.log
	grep -q 'cannot be traced: tied to' $(SCAN_FAULTY)/scan_input_trace.log
	$(SCAN_TRACE) --top wcb_slice --netlist $(SCAN_SLICE_NETLIST) --chains $(SCAN_FAULTY)/chains.txt > /dev/null
	awk '$$1 == 0 {$$2 -= 1} $$1 == 2 {$$3 += 1} {print}' $(SCAN_FAULTY)/chains.txt > $(SCAN_FAULTY)/wrong_chains.txt
	! $(SCAN_DIR)/wcb_slice/obj/wcb_scan_tb $(SCAN_RUN_FLAGS) +chains=$(SCAN_FAULTY)/wrong_chains.txt \
	  > $(SCAN_FAULTY)/wrong_chains.log 2>&1
	cat $(SCAN_FAULTY)/wrong_chains.log
	test "$$(grep -c '  FAIL: ' $(SCAN_FAULTY)/wrong_chains.log)" = 2
	@echo "SCAN FAULTY PASS: every faulty slice input failed"

# A copy of the top netlist whose chain 32 ends on the first stage of the core
# reset synchronizer (its first flop, named from the RTL) must be reported.
SCAN_SYNC_FLOP ?= u_reset_control.u_core_sync.stage1_reg

$(SCAN_FAULTY)/sync_end.v: $(SCAN_DIR)/wcb_top/netlists.md5 tests/scan/break_netlist.py
	mkdir -p $(@D)
	$(SCAN_BREAK) --netlist $(SCAN_TOP_NETLIST) --output $@ --chain 32 --end-flop $(SCAN_SYNC_FLOP)

test-scan-faulty-sync: $(SCAN_FAULTY)/sync_end.v
	-$(SCAN_TRACE) --top wcb_top --netlist $(SCAN_FAULTY)/sync_end.v --netlist $(SCAN_SLICE_NETLIST) \
	  --async-inputs "$(SCAN_TOP_ASYNC_INPUTS)" --chains $(SCAN_FAULTY)/sync_end_chains.txt > $(SCAN_FAULTY)/sync_end.log
	cat $(SCAN_FAULTY)/sync_end.log
	grep -q 'SYNC END FAIL: chain 32 ends on synchronizer first stage' $(SCAN_FAULTY)/sync_end.log
	@echo "SCAN FAULTY PASS: the chain end on a synchronizer first stage was reported"

# Copies of the top netlist whose lockup latch between clk and axi_clk is
# replaced by a buffer, or clocked from axi_clk in place of the launching
# flop's clock, must both fail the trace.
SCAN_LOCKUP ?= scan_lockup_35_1
SCAN_LOCKUP_CLOCK ?= axi_clk

$(SCAN_FAULTY)/lockup_buffer.v $(SCAN_FAULTY)/lockup_clock.v: $(SCAN_FAULTY)/lockup_%.v: \
  $(SCAN_DIR)/wcb_top/netlists.md5 tests/scan/break_netlist.py
	mkdir -p $(@D)
	$(SCAN_BREAK) --netlist $(SCAN_TOP_NETLIST) --output $@ --lockup $(SCAN_LOCKUP) \
	  $(if $(filter clock,$*),--clock $(SCAN_LOCKUP_CLOCK))

test-scan-faulty-lockup: $(SCAN_FAULTY)/lockup_buffer.v $(SCAN_FAULTY)/lockup_clock.v
	for fault in buffer clock; do \
	  ! $(SCAN_TRACE) --top wcb_top --netlist $(SCAN_FAULTY)/lockup_$$fault.v --netlist $(SCAN_SLICE_NETLIST) \
	    --async-inputs "$(SCAN_TOP_ASYNC_INPUTS)" --chains $(SCAN_FAULTY)/lockup_$${fault}_chains.txt \
	    > $(SCAN_FAULTY)/lockup_$$fault.log || exit 1; \
	  cat $(SCAN_FAULTY)/lockup_$$fault.log; \
	done
	grep -q 'SCAN TRACE FAIL: chain 35 changes clock port 1 times with no lockup latch between' \
	  $(SCAN_FAULTY)/lockup_buffer.log
	grep -q 'SCAN TRACE FAIL: chain 35: lockup latch $(SCAN_LOCKUP) on $(SCAN_LOCKUP_CLOCK) after .* on clk, not on the launching clock' \
	  $(SCAN_FAULTY)/lockup_clock.log
	@echo "SCAN FAULTY PASS: the bypassed and the misclocked lockup latch were reported"
