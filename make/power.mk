# Power of the full-load, ingest and idle workloads

POWER_ODB ?= $(FLOW)/6_final.odb
POWER_NETLIST ?= $(FLOW)/6_final.v
POWER_BUILD ?= build/power
export POWER_BUILD

# A folder with SS.spef and TT.spef, such as the sign-off extraction; when
# empty, the script extracts the routed database itself.
POWER_PARASITICS ?=
parasitics_option := $(if $(POWER_PARASITICS),--parasitics $(POWER_PARASITICS))

# A folder of earlier activity of the same netlist; when empty, the bench
# is built and run on the netlist.
POWER_ACTIVITY ?=
activity_option := $(if $(POWER_ACTIVITY),--activity $(POWER_ACTIVITY))

.PHONY: power-workloads power-workloads-placed power-workloads-bad power-clean-activity

power-workloads:
	bash scripts/power_workloads.sh $(activity_option) $(parasitics_option) $(POWER_ODB) $(POWER_NETLIST)

# Until the routed database exists: the placed one, with its own netlist. The
# database is taken as it stands, so that this target never starts the flow.
power-workloads-placed:
	@mkdir -p $(POWER_BUILD)/logs
	POWER_ODB=$(FLOW)/5_place.odb POWER_NETLIST=$(POWER_BUILD)/5_place.v \
	  $(OPENROAD) -log $(POWER_BUILD)/logs/write_netlist.log tests/power/write_netlist.tcl
	bash scripts/power_workloads.sh $(FLOW)/5_place.odb $(POWER_BUILD)/5_place.v

# Full-load and idle activity swapped: the check must report a miss, and
# both windows must fail their workload's definition.
swapped_source = $(abspath $(or $(POWER_ACTIVITY),$(POWER_BUILD)/activity))
power-workloads-bad:
	rm -rf $(POWER_BUILD)/swapped
	mkdir -p $(POWER_BUILD)/swapped
	for file in vcd log bench.log; do \
	  ln -s $(swapped_source)/idle.$$file $(POWER_BUILD)/swapped/workload.$$file; \
	  ln -s $(swapped_source)/workload.$$file $(POWER_BUILD)/swapped/idle.$$file; \
	  ln -s $(swapped_source)/ingest.$$file $(POWER_BUILD)/swapped/ingest.$$file; \
	done
	ln -s $(swapped_source)/netlist.sha1 $(POWER_BUILD)/swapped/netlist.sha1
	status=0; POWER_BUILD=$(POWER_BUILD)/bad bash scripts/power_workloads.sh \
	  --activity $(POWER_BUILD)/swapped $(parasitics_option) $(POWER_ODB) $(POWER_NETLIST) || status=$$?; \
	report=$(POWER_BUILD)/bad/power.rpt; \
	if [[ $$status -eq 1 ]] && grep -q "^RESULT MISS" $$report && grep -q "^full load  *NO " $$report \
	    && grep -q "^idle  *NO " $$report; then \
	  echo "bad input rejected: swapped activity reported as MISS, both windows against their definitions"; \
	else \
	  echo "bad input not rejected (exit status $$status)"; exit 1; \
	fi

power-clean-activity:
	rm -rf $(POWER_BUILD)/activity $(POWER_BUILD)/swapped $(POWER_BUILD)/sim/obj
