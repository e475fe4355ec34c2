# Hand-off views of the routed block and their read-back

VIEWS_DIR ?= build/views
VIEWS_ODB ?= $(FLOW)/6_final.odb
VIEWS_NETLIST ?= $(FLOW)/6_final.v
VIEWS_GDS ?= $(FLOW)/6_final.gds
# A folder with SS.spef, TT.spef and FF.spef of that database; left empty,
# the parasitics are extracted from VIEWS_ODB.
VIEWS_SPEF_DIR ?=
VIEWS_THREADS ?= 4

VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift bist
VIEWS_OPENROAD := VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) VIEWS_THREADS=$(VIEWS_THREADS) \
  $(OPENROAD) -threads $(VIEWS_THREADS)
VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/fulmar_dae_$(corner).lib)
VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/fulmar_dae_$(corner).spef)
VIEWS_SDCS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sdc/$(mode).sdc)
VIEWS_ALL := $(VIEWS_DIR)/fulmar_dae.gds $(VIEWS_DIR)/fulmar_dae.v $(VIEWS_DIR)/fulmar_dae.lef \
  $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_SDCS)
VIEWS_CONSTRAINTS := constraints/common.tcl constraints/budgets.tcl

.PHONY: views views-files check-views check-views-bad clean-views

views: check-views

views-files: $(VIEWS_ALL)

# Layout and netlist
$(VIEWS_DIR)/fulmar_dae.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/fulmar_dae.v: $(VIEWS_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/fulmar_dae.lef: $(VIEWS_ODB) flow/views_lef.tcl flow/settings.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/lef.log flow/views_lef.tcl

# Parasitics
# The kit has one set of extraction rules, so the three corners share one SPEF.
ifeq ($(VIEWS_SPEF_DIR),)
$(VIEWS_DIR)/work/fulmar_dae.spef: $(VIEWS_ODB) flow/views_spef.tcl
	@mkdir -p $(@D) $(VIEWS_DIR)/logs
	$(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/spef.log flow/views_spef.tcl

$(VIEWS_DIR)/spef/fulmar_dae_%.spef: $(VIEWS_DIR)/work/fulmar_dae.spef
	@mkdir -p $(@D)
	cp $< $@
else
$(VIEWS_DIR)/spef/fulmar_dae_%.spef: $(VIEWS_SPEF_DIR)/%.spef
	@mkdir -p $(@D)
	cp $< $@
endif

# Views SDC: the functional constraints without driving cell, output load or
# derates, and the load on its own, for the timing model and its read-back
$(VIEWS_DIR)/work/sdc/func.sdc $(VIEWS_DIR)/work/sdc/load.sdc &: constraints/func.sdc $(VIEWS_CONSTRAINTS)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp constraints/func.sdc constraints/budgets.tcl $(@D)/
	grep -v -E '^set_(driving_cell|load|timing_derate) ' constraints/common.tcl > $(@D)/common.tcl
	grep -E '^set_load ' constraints/common.tcl > $(@D)/load.sdc
	test $$(grep -c -E '^set_driving_cell ' constraints/common.tcl) -eq 1
	test $$(wc -l < $(@D)/load.sdc) -eq 1
	! grep -n -E 'set_(driving_cell|drive|load|input_transition|timing_derate)\b' $(@D)/func.sdc $(@D)/common.tcl $(@D)/budgets.tcl

# Timing views, one openroad session each
$(VIEWS_DIR)/lib/fulmar_dae_%.lib $(VIEWS_DIR)/reports/ports_%.rpt &: $(VIEWS_ODB) $(VIEWS_DIR)/spef/fulmar_dae_%.spef \
  $(VIEWS_DIR)/work/sdc/func.sdc flow/views.tcl flow/settings.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	VIEWS_CORNER=$* $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/timing_$*.log flow/views.tcl

# Mode SDCs as integration reads them, resolved on the routed block at the
# slow and fast corners
$(VIEWS_DIR)/sdc/%.sdc: $(VIEWS_ODB) constraints/%.sdc $(VIEWS_CONSTRAINTS) flow/views_sdc.tcl flow/settings.tcl \
  $(VIEWS_DIR)/spef/fulmar_dae_SS.spef $(VIEWS_DIR)/spef/fulmar_dae_FF.spef
	@mkdir -p $(VIEWS_DIR)/logs
	VIEWS_MODE=$* $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/sdc_$*.log flow/views_sdc.tcl

# Read-back: the mode SDCs stand alone with their three clocks, then the
# abstract, then each corner's Liberty under the wrapper
check-views: $(VIEWS_ALL)
	status=0; \
	for sdc in $(VIEWS_SDCS); do \
	  if grep -q -E '^source|at_mean_arrival|clock_arrival' $$sdc || [[ $$(grep -c '^create_clock ' $$sdc) -ne 3 ]]; then \
	    echo "FAIL $$sdc: sources a script or lacks a clock"; status=1; \
	  else \
	    echo "pass $$sdc: $$(grep -c '^create_clock ' $$sdc) clocks, $$(grep -c '^set_input_delay ' $$sdc) input delays, $$(grep -c '^set_output_delay ' $$sdc) output delays"; \
	  fi; \
	done; \
	for part in lef $(VIEWS_CORNERS); do \
	  CHECK_VIEWS=$$part $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/check_$$part.log scripts/check_views.tcl \
	    || { echo "check_views $$part failed"; status=1; }; \
	done; \
	exit $$status

# Bad inputs that the read-back must reject
VIEWS_BAD := $(VIEWS_DIR)/bad
VIEWS_SCALE_ARC := s{(pin\("res_valid"\) \{.*?\n    \})}{my $$b = $$1; \
  $$b =~ s/(cell_(?:rise|fall)\(\w+\) \{\s*index_1\([^)]*\);\s*values\(")([^"]*)/$$1 . join(",", map { sprintf "%.5f", $$_ * 1.03 } split m{,\s*}, $$2)/ge; $$b}se

check-views-bad: $(VIEWS_ALL)
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	@# The clock-to-output arc of res_valid 3% slower in the SS view
	perl -0pe '$(VIEWS_SCALE_ARC)' $(VIEWS_DIR)/lib/fulmar_dae_SS.lib > $(VIEWS_BAD)/fulmar_dae_SS.lib
	! cmp -s $(VIEWS_DIR)/lib/fulmar_dae_SS.lib $(VIEWS_BAD)/fulmar_dae_SS.lib
	status=0; CHECK_VIEWS=SS CHECK_LIB=$(VIEWS_BAD)/fulmar_dae_SS.lib CHECK_PORTS=$(VIEWS_BAD)/scaled_arc.ports $(VIEWS_OPENROAD) -log $(VIEWS_BAD)/scaled_arc.log \
	  scripts/check_views.tcl > /dev/null || status=$$?; test $$status -eq 1
	grep -E '^res_valid +clock_to_output +clk_core .* FAIL$$' $(VIEWS_BAD)/scaled_arc.log
	grep '^check_views SS FAIL' $(VIEWS_BAD)/scaled_arc.log
	@# The abstract as write_abstract_lef wrote it, every layer covered in full
	status=0; CHECK_VIEWS=lef CHECK_LEF=$(VIEWS_DIR)/work/fulmar_dae.raw.lef $(VIEWS_OPENROAD) -log $(VIEWS_BAD)/raw_lef.log \
	  scripts/check_views.tcl > /dev/null || status=$$?; test $$status -eq 1
	grep -E '^FAIL [0-9]+ signal pins overlapped by an obstruction' $(VIEWS_BAD)/raw_lef.log
	grep '^check_views lef FAIL' $(VIEWS_BAD)/raw_lef.log
	@echo "check-views-bad: both bad inputs rejected"

clean-views:
	rm -rf $(VIEWS_DIR)
