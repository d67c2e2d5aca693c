# Four-state simulation on Icarus: no control output of wcb_top is unknown once reset has acted.
# The same bench judged before reset must fail, which shows that the check can see an unknown.

XCHECK_DIR := build/xcheck
XCHECK_RTL := sim/wcb_macro_writes_pkg.sv sim/fakeregfile_64x64.sv sim/ICGx1_ASAP7_75t_R.sv \
	$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
XCHECK_BENCH := tests/xcheck/wcb_xcheck_tb.sv

# Icarus cannot take concurrent assertions; -gsupported-assertions leaves them out and keeps the rest
XCHECK_FLAGS := -g2012 -gsupported-assertions -s wcb_xcheck_tb

.PHONY: test-xcheck

test: test-xcheck

test-xcheck: $(XCHECK_DIR)/xcheck.vvp $(XCHECK_DIR)/xcheck_before_reset.vvp
	vvp -n $(XCHECK_DIR)/xcheck.vvp > $(XCHECK_DIR)/xcheck.log || { cat $(XCHECK_DIR)/xcheck.log; exit 1; }
	cat $(XCHECK_DIR)/xcheck.log
	grep -x 'XCHECK PASS' $(XCHECK_DIR)/xcheck.log
	vvp -n $(XCHECK_DIR)/xcheck_before_reset.vvp > $(XCHECK_DIR)/xcheck_before_reset.log || { cat $(XCHECK_DIR)/xcheck_before_reset.log; exit 1; }
	grep '^XCHECK FAIL' $(XCHECK_DIR)/xcheck_before_reset.log

$(XCHECK_DIR)/xcheck.vvp: $(XCHECK_RTL) $(XCHECK_BENCH)
	mkdir -p $(XCHECK_DIR)
	iverilog $(XCHECK_FLAGS) -o $@ $^

$(XCHECK_DIR)/xcheck_before_reset.vvp: $(XCHECK_RTL) $(XCHECK_BENCH)
	mkdir -p $(XCHECK_DIR)
	iverilog $(XCHECK_FLAGS) -DXCHECK_BEFORE_RESET -o $@ $^
