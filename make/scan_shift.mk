# Scan shift through every chain, and the cut chains it must reject

SCAN_SHIFT := build/scan_shift
NETLIST ?= $(firstword $(wildcard build/flow/6_final.v) build/flow/5_2_stitch.v)
CHAINS ?= build/flow/reports/5_2_chains.txt

.PHONY: check-scan-shift check-scan-shift-bad

check-scan-shift:
	SCAN_SHIFT_BUILD=$(SCAN_SHIFT)/run scripts/check_scan_shift.sh $(NETLIST) $(CHAINS)

# One copy of the netlist with four chains cut in four ways. Each cut chain
# must fail the shift run for its own reason, and every other chain must pass.
SCAN_BAD := $(SCAN_SHIFT)/bad

check-scan-shift-bad:
	rm -rf $(SCAN_BAD)
	mkdir -p $(SCAN_BAD)
	cp $(CHAINS) $(SCAN_BAD)/chains.txt
	python3 tests/scan_shift/cut_chain.py $(NETLIST) $(SCAN_BAD)/chains.txt $(SCAN_BAD)/cut.v \
	  tie:5:700 swap:14:300 sram:9:1000 enable:2:500
	status=0; SCAN_SHIFT_BUILD=$(SCAN_BAD)/run scripts/check_scan_shift.sh $(SCAN_BAD)/cut.v $(SCAN_BAD)/chains.txt \
	  > $(SCAN_BAD)/check.log || status=$$?; test $$status -eq 1
	@# SI of flop 700 of chain 5 tied low
	grep "^scan_shift FAIL: chain 5 (scan_in\[5\] to scan_out\[5\]): scan_out never repeats scan_in" $(SCAN_BAD)/check.log
	@# SI nets of flops 300 and 301 of chain 14 swapped, so the chain skips flop 300
	grep -E "^scan_shift FAIL: chain 14 \(scan_in\[14\] to scan_out\[14\]\): length [0-9]+, expected [0-9]+" $(SCAN_BAD)/check.log \
	  | awk '{ print; if ($$9 + 1 != $$11 + 0) exit 1 }'
	@# SI of flop 1000 of chain 9 fed from SRAM read data
	grep -E "^scan_shift FAIL: chain 9 \(scan_in\[9\] to scan_out\[9\]\): .*[0-9]+ unknown bits after the flush" $(SCAN_BAD)/check.log
	@# SE of flop 500 of chain 2 tied low
	grep "^scan_shift FAIL: chain 2 (scan_in\[2\] to scan_out\[2\]): scan_out never repeats scan_in" $(SCAN_BAD)/check.log
	test $$(grep -c "^scan_shift FAIL: chain " $(SCAN_BAD)/check.log) -eq 4
	@echo "check-scan-shift-bad: the four cut chains failed and no other"
