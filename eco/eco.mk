# Release 1.2's lock ECO scripts, run from commit c50531e and not part of the build
# Release 1.2: the lock hysteresis as a functional ECO on the routed release 1.1 top.
# The patched sources are laid under build/, never in rtl/ or tb/.

ECO_BUILD := build/aff_top_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_RTL = $(ECO_SRC)/rtl/aff_pkg.sv $(filter-out $(ECO_SRC)/rtl/aff_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

# The patched copy, laid again on every call; unchanged files keep their dates
eco-src: FORCE
	@bash eco/apply.sh $(ECO_SRC) $(ECO_PATCHES)

# The patched RTL's synthesis with the top's own script: the reference of the
# ECO's equivalence proof, and the netlist that sign-off reads as files.synth
$(ECO_BUILD)/1_synth.hash: eco-src FORCE
	@mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	@{ echo "$(TOP_MACROS)"; sha256sum flow/top_synth.tcl $(ECO_RTL); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.hash
	@rm -f $@
	@echo "=== eco 1_synth"
	@if ! BUILD=$(ECO_BUILD) MACROS="$(TOP_MACROS)" RTL_FILES="$(ECO_RTL)" yosys -c flow/top_synth.tcl > $(ECO_BUILD)/logs/1_synth.log 2>&1; then \
	  tail -n 30 $(ECO_BUILD)/logs/1_synth.log; echo "=== eco 1_synth FAILED"; exit 1; fi
	@cat $(ECO_BUILD)/reports/synth_count.txt

eco-synth: $(ECO_BUILD)/1_synth.v

# Sign-off's source groups on the patched copy
eco-bench: eco-src
	signoff run signoff/aff_top_eco.toml --only lock,design,bench --out build/signoff/aff_top_eco.bench

.PHONY: eco-src eco-synth eco-bench eco-layout eco-gds eco-views eco-start-check eco-start-check-selftest FORCE

# The ECO's logic at the routed top's register boundary, mapped as the top's
# synthesis maps, and written as cells for the stage
define eco_hash
	@mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	@{ echo "$(1)"; sha256sum $(sort $(2)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(ECO_BUILD)/lock_patch.hash: FORCE
	$(call eco_hash,patch,eco/lock_patch.sv eco/lock_patch.tcl eco/patch_tcl.py flow/top_synth.tcl)

$(ECO_BUILD)/lock_patch_cells.tcl: $(ECO_BUILD)/lock_patch.hash
	@rm -f $@
	@if ! BUILD=$(ECO_BUILD) yosys -c eco/lock_patch.tcl > $(ECO_BUILD)/logs/lock_patch.log 2>&1; then \
	  tail -n 30 $(ECO_BUILD)/logs/lock_patch.log; echo "=== eco lock patch FAILED"; exit 1; fi
	python3 eco/patch_tcl.py $(ECO_BUILD)/lock_patch.json $@ --module aff_lock_patch \
	  --prefix cfg_=u_registers.u_register_file. --prefix stored_=u_estimator. \
	  --scan sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 --scan sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2

# The stage on the routed, signed-off release 1.1 top
ECO_START := $(TOP_BUILD)/6_1_eco
ECO_ENV = $(subst BUILD=$(TOP_BUILD),BUILD=$(ECO_BUILD),$(TOP_ENV)) ECO_START=$(ECO_START)

$(ECO_BUILD)/6_1_eco.hash: $(ECO_BUILD)/lock_patch_cells.tcl $(TOP_BUILD)/6_1_eco.odb FORCE
	$(call eco_hash,$(TOP_MACROS) $(THREADS),eco/lock_eco.tcl flow/top_load.tcl flow/load.tcl flow/extract.tcl \
	  $(ECO_BUILD)/lock_patch_cells.tcl $(ECO_START).odb $(ECO_START)_slow.spef $(ECO_START)_fast.spef \
	  $(TOP_SDC) $(BAND_LIB_SLOW) $(BAND_LIB_FAST) scripts/check_trunk.tcl scripts/check_tm2_spacing.tcl)

$(ECO_BUILD)/6_1_eco.odb: $(ECO_BUILD)/6_1_eco.hash
	@rm -f $@
	@echo "=== eco 6_1_eco"
	@cp eco/lock_eco.tcl $(ECO_BUILD)/lock_eco.tcl
	@start=$$SECONDS; if ! $(ECO_ENV) $(TOP_OPENROAD) $(ECO_BUILD)/lock_eco.tcl > $(ECO_BUILD)/logs/6_1_eco.log 2>&1; then \
	  tail -n 30 $(ECO_BUILD)/logs/6_1_eco.log; echo "=== eco 6_1_eco FAILED"; rm -f $@; exit 1; fi; \
	echo "=== eco 6_1_eco done in $$((SECONDS - start)) s"
	@for check in check_trunk check_tm2_spacing; do \
	  log=$(ECO_BUILD)/logs/$$check.6_1_eco.log; \
	  ODB=$@ $(TOP_OPENROAD) scripts/$$check.tcl > $$log 2>&1 || { grep "^check_" $$log; rm -f $@; exit 1; }; \
	  grep "^check_" $$log | tail -n 2; \
	done
	@cat $(ECO_BUILD)/reports/eco_lock.txt

eco-layout: $(ECO_BUILD)/6_1_eco.odb

# Stream the ECO'd top with the release 1.1 partition's own layout
$(ECO_BUILD)/6_1_eco.gds.hash: $(ECO_BUILD)/6_1_eco.odb FORCE
	$(call eco_hash,gds,flow/top_gds.py $(ECO_BUILD)/6_1_eco.def $(BAND_GDS))

$(ECO_BUILD)/6_1_eco.gds: $(ECO_BUILD)/6_1_eco.gds.hash
	@rm -f $@
	@echo "=== eco 6_1_eco_gds"
	@if ! klayout -zz -r flow/top_gds.py -rd def=$(ECO_BUILD)/6_1_eco.def \
	    -rd lefs="$(TOP_LEFS)" -rd gds="$(TOP_GDS)" -rd band_gds=$(BAND_GDS) \
	    -rd tech=$(TOP_PLATFORM)/sg13g2.lyt -rd layer_map=$(TOP_PLATFORM)/sg13g2.map \
	    -rd top=aff_top -rd band=aff_band -rd out=$@ > $(ECO_BUILD)/logs/6_1_eco_gds.log 2>&1; then \
	  tail -n 30 $(ECO_BUILD)/logs/6_1_eco_gds.log; echo "=== eco 6_1_eco_gds FAILED"; rm -f $@; exit 1; fi
	@grep "^top_gds" $(ECO_BUILD)/logs/6_1_eco_gds.log

# Timing views, abstract and netlist of the ECO'd top, a corner a session as for release 1.1
$(ECO_BUILD)/views/aff_top.hash: $(ECO_BUILD)/6_1_eco.odb FORCE
	@mkdir -p $(ECO_BUILD)/views
	$(call eco_hash,$(TOP_MACROS),flow/top_views.tcl flow/extract.tcl flow/top_load.tcl flow/load.tcl $(ECO_BUILD)/6_1_eco.odb $(TOP_SDC))

$(ECO_BUILD)/views/aff_top.lef: $(ECO_BUILD)/views/aff_top.hash
	@rm -f $@
	@for corner in typ fast slow; do \
	  echo "=== eco views $$corner"; \
	  if ! $(ECO_ENV) TIMING_CORNERS=$$corner $(TOP_OPENROAD) flow/top_views.tcl > $(ECO_BUILD)/logs/7_views_$$corner.log 2>&1; then \
	    tail -n 30 $(ECO_BUILD)/logs/7_views_$$corner.log; echo "=== eco views $$corner FAILED"; rm -f $@; exit 1; fi; \
	done
	@cat $(foreach corner,slow typ fast,$(ECO_BUILD)/reports/views_$(corner).txt)

eco-gds: $(ECO_BUILD)/6_1_eco.gds
eco-views: $(ECO_BUILD)/views/aff_top.lef

# The partition of release 1.2 is release 1.1's: its layout, abstract and
# timing views must equal the release 1.1 hand-off's, and the top that the ECO
# starts from release 1.1's routed top, byte for byte, a GDS's dates aside
START_SUMS ?= eco/release_1_1_start.sha256
eco-start-check:
	python3 eco/start_check.py $(START_SUMS)

# Show that the check fails on a list whose partition layout differs
eco-start-check-selftest:
	@mkdir -p build/checks/selftest
	@sed -E '0,/^[0-9a-f]{64}/s//0000000000000000000000000000000000000000000000000000000000000000/' \
	  eco/release_1_1_start.sha256 > build/checks/selftest/other_start.sha256
	@if $(MAKE) --no-print-directory eco-start-check START_SUMS=build/checks/selftest/other_start.sha256; then \
	  echo "=== eco-start-check passed a partition that differs"; exit 1; fi
	@echo "=== eco-start-check failed on the differing partition, as it must"

checks-selftest: eco-start-check-selftest
checks: eco-start-check
