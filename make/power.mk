# Power of the full-load, ingest and idle workloads

POWER_ODB ?= $(FLOW)/6_final.odb
POWER_NETLIST ?= $(FLOW)/6_final.v
POWER_BUILD := build/power

.PHONY: power-workloads power-workloads-placed power-workloads-bad power-clean-activity

power-workloads:
	bash scripts/power_workloads.sh $(POWER_ODB) $(POWER_NETLIST)

# Until the routed database exists: the placed one, with its own netlist. The
# database is taken as it stands, so that this target never starts the flow.
power-workloads-placed:
	@mkdir -p $(POWER_BUILD)/logs
	POWER_ODB=$(FLOW)/5_place.odb POWER_NETLIST=$(POWER_BUILD)/5_place.v \
	  $(OPENROAD) -log $(POWER_BUILD)/logs/write_netlist.log tests/power/write_netlist.tcl
	bash scripts/power_workloads.sh $(FLOW)/5_place.odb $(POWER_BUILD)/5_place.v

# Full-load and idle activity swapped: the check must report a miss.
power-workloads-bad:
	rm -rf $(POWER_BUILD)/swapped
	mkdir -p $(POWER_BUILD)/swapped
	for file in vcd log bench.log; do \
	  ln -s ../activity/idle.$$file $(POWER_BUILD)/swapped/workload.$$file; \
	  ln -s ../activity/workload.$$file $(POWER_BUILD)/swapped/idle.$$file; \
	  ln -s ../activity/ingest.$$file $(POWER_BUILD)/swapped/ingest.$$file; \
	done
	ln -s ../activity/netlist.sha1 $(POWER_BUILD)/swapped/netlist.sha1
	status=0; POWER_BUILD=$(POWER_BUILD)/bad bash scripts/power_workloads.sh \
	  --activity $(POWER_BUILD)/swapped $(POWER_ODB) $(POWER_NETLIST) || status=$$?; \
	if [[ $$status -eq 1 ]] && grep -q "^RESULT MISS" $(POWER_BUILD)/bad/power.rpt; then \
	  echo "bad input rejected: swapped activity reported as MISS"; \
	else \
	  echo "bad input not rejected (exit status $$status)"; exit 1; \
	fi

power-clean-activity:
	rm -rf $(POWER_BUILD)/activity $(POWER_BUILD)/swapped $(POWER_BUILD)/sim/obj
