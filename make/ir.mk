# Static IR drop on the busiest windows of the sustained run, and its bad input

IR_BUILD ?= build/ir_windows
IR_ODB ?= $(FLOW)/6_final.odb
IR_NETLIST ?= $(FLOW)/6_final.v
IR_SPEF ?= $(FLOW)/6_final.spef
IR_SPEF_TT ?= $(IR_SPEF)
IR_SPEF_FF ?= $(IR_SPEF)
IR_SPEF_SS ?= $(IR_SPEF)
IR_ACTIVITY ?= build/power/activity
IR_BUMPS ?= $(FLOW)/reports/3_bumps.rpt
IR_INPUTS = IR_ODB=$(IR_ODB) IR_NETLIST=$(IR_NETLIST) IR_ACTIVITY=$(IR_ACTIVITY) \
  IR_SPEF_TT=$(IR_SPEF_TT) IR_SPEF_FF=$(IR_SPEF_FF) IR_SPEF_SS=$(IR_SPEF_SS)
IR_EAST_REMOVED := $(IR_BUILD)/east_removed

.PHONY: check-ir-windows check-ir-windows-bad test-ir-windows

check-ir-windows:
	$(IR_INPUTS) IR_BUMPS=$(IR_BUMPS) IR_BUILD=$(IR_BUILD)/run bash scripts/ir_windows.sh

# Every bump east of the middle of the bump field removed. VSS, within its
# limit with all bumps, must then fail.
check-ir-windows-bad:
	rm -rf $(IR_EAST_REMOVED)
	mkdir -p $(IR_EAST_REMOVED)
	awk 'NR == FNR { if (NR == 1 || $$3 < low) low = $$3; if (NR == 1 || $$3 > high) high = $$3; next } \
	  $$3 <= (low + high) / 2' $(IR_BUMPS) $(IR_BUMPS) > $(IR_EAST_REMOVED)/bumps.rpt
	test $$(wc -l < $(IR_EAST_REMOVED)/bumps.rpt) -lt $$(wc -l < $(IR_BUMPS))
	status=0; $(IR_INPUTS) IR_BUMPS=$(IR_EAST_REMOVED)/bumps.rpt IR_BUILD=$(IR_EAST_REMOVED) \
	  bash scripts/ir_windows.sh > $(IR_EAST_REMOVED)/check.log 2>&1 || status=$$?; \
	  test $$status -eq 1
	grep -E '^(TT|FF|SS) +[a-z]+ +[a-z_0-9]+ +VSS .* FAIL ' $(IR_EAST_REMOVED)/ir_windows.rpt
	grep '^RESULT FAIL' $(IR_EAST_REMOVED)/ir_windows.rpt
	@echo "check-ir-windows-bad: the east half without bumps fails on VSS"

# Scanner, cut and window choice on a small made-up dump, then the choice
# by corner and the verdict on made-up power and rail tables
test-ir-windows:
	python3 tests/ir/scan_test.py $(IR_BUILD)/scan_test
	python3 tests/ir/report_test.py $(IR_BUILD)/report_test
