# SRAM enables against accesses in the workload run, and the two bad inputs it must reject

SRAM_ENABLE := build/sram_enable

.PHONY: check-sram-enable check-sram-enable-bad

check-sram-enable:
	SRAM_ENABLE_BUILD=$(SRAM_ENABLE)/run scripts/check_sram_enable.sh

check-sram-enable-bad:
	@# Hop SRAM 5 keeps its enable for one cycle after every read
	rm -rf $(SRAM_ENABLE)/held_enable
	mkdir -p $(SRAM_ENABLE)/held_enable/rtl
	cp rtl/*.sv $(SRAM_ENABLE)/held_enable/rtl/
	sed -i 's/^\( *\.ce *\)(write_hit\[k\] | read_hit\[k\]),$$/\1(write_hit[k] | read_hit[k] | (read_pending \& read_select[k] \& k == 5)),/' \
	  $(SRAM_ENABLE)/held_enable/rtl/hop_store.sv
	! cmp -s rtl/hop_store.sv $(SRAM_ENABLE)/held_enable/rtl/hop_store.sv
	status=0; SRAM_ENABLE_BUILD=$(SRAM_ENABLE)/held_enable/run scripts/check_sram_enable.sh \
	  $(SRAM_ENABLE)/held_enable/rtl > $(SRAM_ENABLE)/held_enable/check.log || status=$$?; test $$status -eq 1
	grep "^  hop5: [0-9]* enabled cycles without a write or a used read" $(SRAM_ENABLE)/held_enable/check.log
	@# The covariance engine reads one word past the aperture in every set
	rm -rf $(SRAM_ENABLE)/extra_read
	mkdir -p $(SRAM_ENABLE)/extra_read/rtl
	cp rtl/*.sv $(SRAM_ENABLE)/extra_read/rtl/
	sed -i "s/^\( *\)& (offset != 8'(OFFSETS - 1)));$$/\1);/" $(SRAM_ENABLE)/extra_read/rtl/cov_control.sv
	! cmp -s rtl/cov_control.sv $(SRAM_ENABLE)/extra_read/rtl/cov_control.sv
	status=0; SRAM_ENABLE_BUILD=$(SRAM_ENABLE)/extra_read/run scripts/check_sram_enable.sh \
	  $(SRAM_ENABLE)/extra_read/rtl > $(SRAM_ENABLE)/extra_read/check.log || status=$$?; test $$status -eq 1
	grep "^  aperture[01] set [0-9]: 1369 enabled cycles, the schedule needs 1368" $(SRAM_ENABLE)/extra_read/check.log
	@echo "check-sram-enable-bad: both bad inputs rejected"
