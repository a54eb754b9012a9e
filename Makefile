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
	@echo "make signoff    every level from a clean checkout to GDS, then signoff run and the project's own checks"
	@echo "make handoff    the hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC"

# Sign-off groups that need only the sources
bench:
	signoff run signoff/aff_top.toml --only lock,design,bench --out build/signoff/aff_top.bench

ci:
	bash scripts/ci.sh

# Every level from the RTL to GDS, then the whole sign-off run of each and the project's own checks
signoff:
	$(MAKE) band-gds band-views
	signoff run signoff/aff_band.toml --out build/signoff/aff_band
	$(MAKE) top-eco top-gds top-views
	signoff run signoff/aff_top.toml --out build/signoff/aff_top
	$(MAKE) checks

# Hand-off views of both levels, with the memory BIST runs on the final netlists
# from the last sign-off run of the top. The constraints come twice: as written,
# where the port budgets call the signoff command's sdc.tcl for the registers'
# mean clock arrival, and as the effective SDC that each sign-off timing session
# wrote (one per mode and corner), with that reference resolved to a register
# clock pin of the final netlist.
HANDOFF := build/handoff
handoff: band-gds band-views top-gds top-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/aff_band $(HANDOFF)/aff_top $(HANDOFF)/mbist
	cp build/aff_band/6_1_eco.gds $(HANDOFF)/aff_band/aff_band.gds
	cp build/aff_band/views/aff_band.lef build/aff_band/views/aff_band.v build/aff_band/views/aff_band_*.lib \
	  build/aff_band/views/aff_band_*.spef $(HANDOFF)/aff_band/
	cp constraints/aff_band.*.sdc $(HANDOFF)/aff_band/
	cp build/aff_top/6_final.gds $(HANDOFF)/aff_top/aff_top.gds
	cp build/aff_top/views/aff_top.lef build/aff_top/views/aff_top.v build/aff_top/views/aff_top_*.lib \
	  build/aff_top/views/aff_top_*.spef $(HANDOFF)/aff_top/
	cp constraints/aff_top.*.sdc $(HANDOFF)/aff_top/
	@for level in aff_band aff_top; do \
	  mkdir -p $(HANDOFF)/$$level/effective; found=0; \
	  for sdc in build/signoff/$$level/timing/*/*/effective.sdc; do \
	    [ -f "$$sdc" ] || continue; corner=$$(basename $$(dirname $$sdc)); mode=$$(basename $$(dirname $$(dirname $$sdc))); \
	    cp "$$sdc" $(HANDOFF)/$$level/effective/$$level.$$mode.$$corner.sdc; found=1; \
	  done; \
	  if [ $$found = 0 ]; then echo "handoff: no effective SDC of $$level under build/signoff/$$level/timing; run make signoff first"; exit 1; fi; \
	done
	@found=0; for log in $$(find build/signoff/aff_top/gatesim/final -name 'run.test=mbist*.log' 2>/dev/null); do \
	  cp "$$log" $(HANDOFF)/mbist/; found=1; \
	done; \
	if [ $$found = 0 ]; then echo "handoff: no BIST runs on the final netlist under build/signoff/aff_top/gatesim/final; run make signoff first"; exit 1; fi
	cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(find $(HANDOFF) -type f | wc -l) files in $(HANDOFF)"

-include flow/flow.mk
-include flow/top.mk
-include model/model.mk
-include scripts/checks.mk

.PHONY: help bench ci signoff handoff
