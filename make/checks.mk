# Own checks: clock gating, threshold flavours, unknown control outputs after reset

CHECKS := build/checks
CHECK_NETLIST ?= build/flow/1_synth.v
CHECK_VT_INPUT ?= build/flow/5_place.odb
XPROP_FILES ?=
XPROP_NETLIST ?= $(CHECK_NETLIST)

.PHONY: own-checks check-clock-gates check-vt-share check-xprop check-xprop-netlist own-checks-bad

own-checks: check-clock-gates check-vt-share check-xprop check-xprop-netlist

check-clock-gates: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS)
	python3 scripts/check_clock_gates.py $(CHECK_NETLIST) | tee $(CHECKS)/clock_gates.log

check-vt-share: $(CHECK_VT_INPUT)
	@mkdir -p $(CHECKS)
	VT_INPUT=$(CHECK_VT_INPUT) openroad -no_init -exit -log $(CHECKS)/vt_share.log scripts/check_vt_share.tcl

check-xprop:
	scripts/check_xprop.sh $(XPROP_FILES)

check-xprop-netlist: $(XPROP_NETLIST)
	XPROP_BUILD=$(CHECKS)/xprop_netlist scripts/check_xprop.sh --netlist $(XPROP_NETLIST)

# Bad inputs that each check must reject
BAD := $(CHECKS)/bad
ICG_TO_BUFFER := s/ICGx1_ASAP7_75t_R (\S+) \(\s*\.CLK\(([^()]*)\),\s*\.ENA\([^()]*\),\s*\.GCLK\(([^()]*)\),\s*\.SE\([^()]*\)\s*\);/BUFx2_ASAP7_75t_R $$1 (.A($$2), .Y($$3));/g

own-checks-bad: $(CHECK_NETLIST)
	@mkdir -p $(BAD)
	@# Every gate of the solver bypassed, so the gated share must fall under the limit
	perl -0pe 's{^module \S*u_pencil_solver\b.*?^endmodule}{(my $$m = $$&) =~ $(ICG_TO_BUFFER); $$m}gmse' \
	  $(CHECK_NETLIST) > $(BAD)/solver_ungated.v
	status=0; python3 scripts/check_clock_gates.py $(BAD)/solver_ungated.v > $(BAD)/solver_ungated.log || status=$$?; \
	  test $$status -eq 1
	grep "^check_clock_gates FAIL: gated share" $(BAD)/solver_ungated.log
	@# The aligner's unit gate bypassed, so its register-level gates hang off the root
	perl -0pe 's{^module \\clock_gate\$$fulmar_dae\.u_aligner\.u_gate\b.*?^endmodule}{(my $$m = $$&) =~ $(ICG_TO_BUFFER); $$m}gmse' \
	  $(CHECK_NETLIST) > $(BAD)/aligner_gate.v
	status=0; python3 scripts/check_clock_gates.py $(BAD)/aligner_gate.v > $(BAD)/aligner_gate.log || status=$$?; \
	  test $$status -eq 1
	grep -c "without a unit-level gate above it: u_aligner\." $(BAD)/aligner_gate.log
	@# Every INVx1 moved from RVT to SLVT
	sed 's/\bINVx1_ASAP7_75t_R /INVx1_ASAP7_75t_SL /' $(CHECK_NETLIST) > $(BAD)/slvt_inverters.v
	status=0; VT_INPUT=$(BAD)/slvt_inverters.v openroad -no_init -exit -log $(BAD)/slvt_inverters.log \
	  scripts/check_vt_share.tcl > /dev/null || status=$$?; test $$status -eq 1
	grep "^check_vt_share FAIL: SLVT" $(BAD)/slvt_inverters.log
	@# The hop counter of the ingest unit without its reset. Icarus 13 rejects the
	@# whole-array copies in path_mac, so the copy writes them element by element.
	rm -rf $(BAD)/rtl
	mkdir -p $(BAD)/rtl
	cp rtl/*.sv $(BAD)/rtl/
	sed -i "/^      hop  <= '0;$$/d" $(BAD)/rtl/hop_ingest.sv
	! cmp -s rtl/hop_ingest.sv $(BAD)/rtl/hop_ingest.sv
	sed -i -E 's/^( *)s2_(real|imag)_rows( *)<= (real|imag)_rows;/\1s2_\2_rows[0] <= \4_rows[0];\n\1s2_\2_rows[1] <= \4_rows[1];\n\1s2_\2_rows[2] <= \4_rows[2];/' \
	  $(BAD)/rtl/path_mac.sv
	status=0; XPROP_BUILD=$(BAD)/xprop scripts/check_xprop.sh $(BAD)/rtl/*.sv tb/fakeram_256x128.sv \
	  tests/xprop/ICGx1_ASAP7_75t_R.sv > $(BAD)/xprop.log || status=$$?; test $$status -eq 1
	grep "^XPROP FAIL" $(BAD)/xprop.log
	@# The top-level unit reset register of clk_core fed with zero in the netlist
	sed "s/\.D(rst_core)/.D(1'b0)/" $(CHECK_NETLIST) > $(BAD)/unit_reset_tied.v
	! cmp -s $(CHECK_NETLIST) $(BAD)/unit_reset_tied.v
	status=0; XPROP_BUILD=$(BAD)/xprop_netlist scripts/check_xprop.sh --netlist $(BAD)/unit_reset_tied.v \
	  > $(BAD)/xprop_netlist.log || status=$$?; test $$status -eq 1
	grep "^XPROP FAIL" $(BAD)/xprop_netlist.log
	@echo "own-checks-bad: every check rejected its bad input"

# Clock structure of a database with a built tree: insertion, skew, port
# registers by interface, gating depth and enable slack, then clock-pin slew
# at the typical corner in a session of its own
CLOCK_ODB ?= $(FLOW)/6_1_cts.odb
CLOCK_REPORT ?= $(FLOW)/reports/clock_structure.rpt
CLOCK_SPEF ?=

.PHONY: clock-structure
clock-structure:
	@test -f $(CLOCK_ODB) || { echo "clock-structure: $(CLOCK_ODB) not built"; exit 1; }
	@mkdir -p $(dir $(CLOCK_REPORT)) $(CHECKS)
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_REPORT=$(CLOCK_REPORT) CLOCK_PASS=arrival $(if $(CLOCK_SPEF),CLOCK_SPEF=$(CLOCK_SPEF)) \
	  openroad -no_init -exit -log $(CHECKS)/clock_structure.log scripts/clock_structure.tcl
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_REPORT=$(CLOCK_REPORT) CLOCK_PASS=slew $(if $(CLOCK_SPEF),CLOCK_SPEF=$(CLOCK_SPEF)) \
	  openroad -no_init -exit -log $(CHECKS)/clock_structure_slew.log scripts/clock_structure.tcl
	cat $(CLOCK_REPORT)

# Slack of the bypass bus's three segments on a routed database and its SPEF
SEGMENTS_ODB ?= $(FLOW)/6_final.odb
SEGMENTS_SPEF ?= $(FLOW)/6_final.spef
.PHONY: bypass-segments
bypass-segments:
	@mkdir -p $(CHECKS)
	SEGMENTS_ODB=$(SEGMENTS_ODB) SEGMENTS_SPEF=$(SEGMENTS_SPEF) SEGMENTS_REPORT=$(CHECKS)/bypass_segments.rpt \
	  openroad -no_init -exit -log $(CHECKS)/bypass_segments.log scripts/bypass_segments.tcl
