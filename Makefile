# WINCANTON-AFF build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
THREADS ?= 4

help:
	@echo "make ci         the checks that CI runs (lock, design, bench, mutants, band flow to global placement, early sign-off)"
	@echo "make bench      the testbench on the RTL through signoff"
	@echo "make model      the Murphi models of the map pipeline and the register bridge"
	@echo "make signoff    both levels from a clean checkout to GDS, then signoff run and the project's own checks"
	@echo "make handoff    the hand-off of both levels from the last sign-off run: GDS, LEF, Liberty, netlist, SPEF,"
	@echo "                SDC, BIST runs, IR and EM at 1.25 times, port timing and a manifest"

# Sign-off groups that need only the sources
bench:
	signoff run signoff/aff_top.toml --only lock,design,bench --out build/signoff/aff_top.bench

ci:
	bash scripts/ci.sh

# Every level from the RTL to GDS, then the whole sign-off run of each and the
# project's own checks. The partition's sign-off runs beside the top's layout,
# and the top's after it, since its levels check reads the partition's report.
signoff:
	$(MAKE) band-gds band-views
	$(MAKE) -j2 signoff-band top-layout
	signoff run signoff/aff_top.toml --record --out build/signoff/aff_top
	$(MAKE) -k checks power-reports bist-summary

signoff-band:
	signoff run signoff/aff_band.toml --record --out build/signoff/aff_band

top-layout:
	$(MAKE) top-eco top-gds top-views

# Hand-off of both levels from the sign-off run of each (SIGNOFF_OUT) alone. The
# layouts, abstracts and Liberty views are taken only where their hashes tie them
# to the databases that those runs judged; netlists, parasitics, effective
# constraints and BIST runs come from the runs' own folders. The reports are
# written from the same runs, and the port timing from the gathered files.
HANDOFF ?= build/handoff
handoff:
	scripts/handoff.py $(SIGNOFF_OUT) $(HANDOFF) gather
	scripts/power_reports.py $(SIGNOFF_OUT) $(HANDOFF)/reports
	scripts/bist_summary.py $(SIGNOFF_OUT) $(HANDOFF)/reports/bist_summary.txt
	scripts/pin_report.py $(HANDOFF)/reports/pins.txt $(HANDOFF)/aff_top/aff_top.lef $(HANDOFF)/aff_band/aff_band.lef
	scripts/port_timing.py $(HANDOFF) $(HANDOFF)/reports/port_timing.txt $(SIGNOFF_OUT)
	scripts/handoff.py $(SIGNOFF_OUT) $(HANDOFF) manifest

# Port timing of a gathered hand-off, with the sign-off run's slacks beside it
port-timing:
	scripts/port_timing.py $(HANDOFF) $(HANDOFF)/reports/port_timing.txt $(SIGNOFF_OUT)

# Show that the gathering fails on a run that read another partition layout, and
# the port timing on a run whose slacks differ from the hand-off's
handoff-selftest:
	@mkdir -p $(SELFTEST)
	$(call expect_failure,handoff_gather,scripts/handoff.py $(CASES)/handoff_other_layout $(SELFTEST)/handoff gather,6_1_eco.gds is not the file that the sign-off run read)
	$(call expect_failure,port_timing,PORT_TIMING_MODES=func PORT_TIMING_CORNERS=slow scripts/port_timing.py $(HANDOFF) $(SELFTEST)/port_timing.txt $(CASES)/port_timing_other_run,FAIL func slow max: \S+ ns here. 0.4501 ns in sign-off)

-include flow/flow.mk
-include flow/top.mk
-include model/model.mk
-include scripts/checks.mk

.PHONY: help bench ci signoff signoff-band top-layout handoff port-timing handoff-selftest
