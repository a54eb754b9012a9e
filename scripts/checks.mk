# Project checks beside signoff

CHECKS_BUILD := build/checks
SIGNOFF_OUT ?= build/signoff
TOP_FINAL ?= $(SIGNOFF_OUT)/aff_top/layout/final.v
BAND_FINAL ?= $(SIGNOFF_OUT)/aff_band/layout/final.v
CHECKS_OPENROAD = openroad -exit -no_init -threads 1

# Top build and its design description
CHECKED_TOP_BUILD ?= $(TOP_BUILD)
export DESIGN_FILE ?= designs/aff_top.json

# Check that no control output is unknown after reset, on the RTL and the final netlists
four-state:
	scripts/four_state.sh
	scripts/four_state.sh $(TOP_FINAL) $(BAND_FINAL)

# Shift through every chain of each level's final netlist
scan-shift:
	scripts/scan_shift.sh aff_band $(BAND_FINAL)
	scripts/scan_shift.sh aff_top $(TOP_FINAL) $(BAND_FINAL)

# Judge supply EM of each level at 1.25 times signoff's currents. A level whose
# miss stands in signoff/pending (em_LEVEL) is reported open, and a listed
# level that passes fails, so that its row is removed.
em:
	@mkdir -p $(CHECKS_BUILD)/em
	@failed=0; \
	for level in aff_band aff_top; do \
	  echo "=== em $$level"; \
	  status=0; \
	  LAYOUT=$(SIGNOFF_OUT)/$$level/layout/final.odb CURRENTS="$$(ls $(SIGNOFF_OUT)/$$level/ir/*.current.csv 2>/dev/null)" \
	    $(CHECKS_OPENROAD) scripts/em_check.tcl > $(CHECKS_BUILD)/em/$$level.log 2>&1 || status=1; \
	  grep -E "^(em_check|FIGURE)" $(CHECKS_BUILD)/em/$$level.log || tail -n 5 $(CHECKS_BUILD)/em/$$level.log; \
	  listed=$$(grep -c "^em_$$level " signoff/pending || true); \
	  if [ $$status = 1 ] && ! grep -q "em_check: FAIL" $(CHECKS_BUILD)/em/$$level.log; then \
	    echo "=== em $$level could not run"; failed=1; \
	  elif [ $$status = 1 ] && [ $$listed = 1 ]; then \
	    echo "=== em $$level OPEN: listed in signoff/pending"; \
	  elif [ $$status = 1 ]; then \
	    failed=1; \
	  elif [ $$listed = 1 ]; then \
	    echo "=== em $$level passes, but signoff/pending still lists em_$$level"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Hold the signed-off partition to the floorplan targets, utilization among them
floorplan:
	$(MAKE) --no-print-directory band-check BAND_CHECKED=$(SIGNOFF_OUT)/aff_band/layout/final.odb

# Time setup and hold across the hierarchy in every mode, slow and fast
flat-timing:
	scripts/flat_timing.sh $(TOP_FINAL) $(BAND_FINAL) $(SIGNOFF_OUT)/aff_top/parasitics $(SIGNOFF_OUT)/aff_band/parasitics

# Hold the flow's timing of each routed level to sign-off's: within 50 ps on
# sign-off's 100 worst setup endpoints at slow, bank pin slews within 10%
correlation:
	@mkdir -p $(CHECKS_BUILD)/correlation
	$(BAND_ENV) scripts/correlation.py --odb $(BAND_BUILD)/6_1_eco.odb \
	  --spef-slow $(BAND_BUILD)/views/aff_band_slow.spef --spef-fast $(BAND_BUILD)/views/aff_band_fast.spef \
	  --signoff $(SIGNOFF_OUT)/aff_band --bank-slews \
	  --work $(CHECKS_BUILD)/correlation/aff_band --report $(CHECKS_BUILD)/correlation/aff_band.txt
	$(TOP_ENV) scripts/correlation.py --odb $(CHECKED_TOP_BUILD)/6_1_eco.odb \
	  --spef-slow $(CHECKED_TOP_BUILD)/6_1_eco_slow.spef --spef-fast $(CHECKED_TOP_BUILD)/6_1_eco_fast.spef \
	  --band-lib-slow $(BAND_LIB_SLOW) --band-lib-fast $(BAND_LIB_FAST) --signoff $(SIGNOFF_OUT)/aff_top \
	  --work $(CHECKS_BUILD)/correlation/aff_top --report $(CHECKS_BUILD)/correlation/aff_top.txt

# No sg13g2_buf_1 in series on sign-off's 100 worst setup paths of each level,
# as the correlation wrote them
buffer-chains: correlation
	scripts/buffer_chains.py $(CHECKS_BUILD)/correlation/aff_band/signoff.paths.rpt --level aff_band
	scripts/buffer_chains.py $(CHECKS_BUILD)/correlation/aff_top/signoff.paths.rpt --level aff_top

checks: four-state scan-shift em flat-timing floorplan correlation buffer-chains bist-final

# Write IR drop and supply EM of both levels at 1.25 times the workload
REPORTS ?= build/reports
power-reports:
	scripts/power_reports.py $(SIGNOFF_OUT) $(REPORTS)
	scripts/power_groups.py $(SIGNOFF_OUT)/aff_band --out $(REPORTS)/aff_band_power_groups.rst
	scripts/power_groups.py $(SIGNOFF_OUT)/aff_band --cells --out $(REPORTS)/aff_band_cells.rst
	scripts/power_groups.py $(SIGNOFF_OUT)/aff_top --out $(REPORTS)/aff_top_power_groups.rst
	scripts/power_groups.py $(SIGNOFF_OUT)/aff_top --cells --out $(REPORTS)/aff_top_cells.rst

# Summarise the memory BIST runs on the final netlists and check the fault runs
bist-summary:
	scripts/bist_summary.py $(SIGNOFF_OUT) $(REPORTS)/bist_summary.txt

# Run the memory BIST on both final netlists together
bist-final:
	BIST_FINAL_BUILD=$(CHECKS_BUILD)/bist_final scripts/bist_final.sh $(TOP_FINAL) $(BAND_FINAL)

# Run each check on a bad input, where it must fail on the fault put in
SELFTEST := $(CHECKS_BUILD)/selftest
CASES := tests/cases/checks

# Expect a command to fail with a given line in its output
define expect_failure
	@echo "=== $(1) on a bad input must fail"
	@if $(2) > $(SELFTEST)/$(1).log 2>&1; then \
	  cat $(SELFTEST)/$(1).log; echo "=== $(1) passed a bad input"; exit 1; \
	fi
	@if ! grep -E "$(3)" $(SELFTEST)/$(1).log; then \
	  tail -n 20 $(SELFTEST)/$(1).log; echo "=== $(1) failed, but not on the fault put in"; exit 1; \
	fi
	@echo "=== $(1) failed on the bad input, as it must"
endef

checks-selftest:
	@mkdir -p $(SELFTEST)
	$(call expect_failure,four_state,FOUR_STATE_BUILD=$(SELFTEST)/four_state scripts/four_state.sh $(CASES)/four_state_unreset.v,unknown hreadyout)
	$(call expect_failure,scan_shift_band,SCAN_SHIFT_BUILD=$(SELFTEST)/scan_shift scripts/scan_shift.sh aff_band $(CASES)/scan_shift/band_broken.v,FAIL chain 1:|scan flops are on no chain)
	$(call expect_failure,scan_shift_top,SCAN_SHIFT_BUILD=$(SELFTEST)/scan_shift scripts/scan_shift.sh aff_top $(CASES)/scan_shift/top_mixed.v,FAIL chain 19:)
	$(call expect_failure,em_check,LAYOUT=$(CASES)/em_overload/layout.def CURRENTS=$(CASES)/em_overload/VDD.current.csv $(CHECKS_OPENROAD) scripts/em_check.tcl,em_check: FAIL (Metal5|TopVia1) )
	$(call expect_failure,em_check_rail,LAYOUT=$(CASES)/em_rail_finger/layout.def CURRENTS=$(CASES)/em_rail_finger/VDD.current.csv $(CHECKS_OPENROAD) scripts/em_check.tcl,em_check: FAIL Metal1 )
	$(call expect_failure,power_reports,scripts/power_reports.py $(CASES)/signoff_without_ir $(SELFTEST)/power_reports,FAIL cannot run.*aff_band/ir is missing)
	$(call expect_failure,bist_summary,scripts/bist_summary.py $(CASES)/bist_wrong_flag $(SELFTEST)/bist_summary.txt aff_top,register MBIST_FAIL \(014\) reads 00010040)
	$(call expect_failure,flat_timing,FLAT_TIMING_BUILD=$(SELFTEST)/flat_timing SDC_DIR=$(CASES)/flat_timing scripts/flat_timing.sh $(CASES)/flat_timing/top.v $(CASES)/flat_timing/band.v,has negative slack)
	$(call expect_failure,correlation,$(BAND_ENV) scripts/correlation.py --odb $(BAND_BUILD)/6_1_eco.odb \
	  --spef-slow $(BAND_BUILD)/views/aff_band_slow.spef --signoff $(CASES)/correlation_cut_short/aff_band \
	  --work $(SELFTEST)/correlation --report $(SELFTEST)/correlation.txt,sta.tsv: the last record is not 'end')
	$(call expect_failure,buffer_chains,scripts/buffer_chains.py $(CASES)/buffer_chains_series.rpt --level aff_band --count 1,FAIL aff_band: 5 sg13g2_buf_1 in series)
	@mkdir -p $(SELFTEST)/bist_final
	sed -f tests/cases/bist_final/band_fail_flag_open.sed $(BAND_FINAL) > $(SELFTEST)/bist_final/band.v
	$(call expect_failure,bist_final,BIST_FINAL_BUILD=$(SELFTEST)/bist_final/run scripts/bist_final.sh $(TOP_FINAL) $(SELFTEST)/bist_final/band.v,register MBIST_FAIL \(014\) reads 00010000)

.PHONY: four-state scan-shift em flat-timing floorplan correlation buffer-chains bist-final checks power-reports bist-summary checks-selftest
