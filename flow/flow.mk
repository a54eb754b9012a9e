# Band partition flow

BAND_BUILD := build/aff_band
BAND_RTL := rtl/aff_pkg.sv $(filter-out rtl/aff_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BAND_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist
BAND_SDC := $(sort $(wildcard constraints/aff_band.*.sdc))
BAND_THREADS ?= $(or $(THREADS),4)
BAND_ROUTE_THREADS ?= 12
BAND_ENV = DESIGN=aff_band BUILD=$(BAND_BUILD) MACROS="$(BAND_MACROS)" SDC_DIR=constraints \
  THREADS=$(BAND_THREADS) TMPDIR=/tmp
BAND_OPENROAD = openroad -exit -no_init -threads $(BAND_THREADS)
BAND_ROUTE_OPENROAD = THREADS=$(BAND_ROUTE_THREADS) openroad -exit -no_init -threads $(BAND_ROUTE_THREADS)
BAND_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
BAND_LEFS = $(BAND_PLATFORM)/lef/sg13g2_tech.lef $(BAND_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(BAND_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
BAND_GDS_LIBRARIES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(BAND_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)

# Run one stage, keep its log, and show its warnings, or its last lines when it fails
define band_run
	@rm -f $@
	@echo "=== band $(1)"
	@start=$$SECONDS; \
	if ! $(BAND_ENV) $(2) > $(BAND_BUILD)/logs/$(1).log 2>&1; then \
	  tail -n 30 $(BAND_BUILD)/logs/$(1).log; echo "=== band $(1) FAILED"; exit 1; \
	fi; \
	echo "=== band $(1) done in $$((SECONDS - start)) s"
	@grep -E "^\[(ERROR|WARNING) " $(BAND_BUILD)/logs/$(1).log | cut -c1-160 | sort | uniq -c | sort -rn | head -n 12 || true
endef

# Rewrite a stage's hash file only when the content of its inputs changes, so that
# make reruns the stage on new content and never on new dates alone
define band_hash
	@mkdir -p $(BAND_BUILD)/reports $(BAND_BUILD)/logs $(@D)
	@{ echo "$(BAND_MACROS)"; sha256sum $(sort $(1)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

band-synth: $(BAND_BUILD)/1_synth.v
band-floorplan: $(BAND_BUILD)/2_floorplan.odb
band-pdn: $(BAND_BUILD)/3_pdn.odb
band-gplace: $(BAND_BUILD)/4_1_gplace.odb
band-place: $(BAND_BUILD)/4_place.odb
band-cts: $(BAND_BUILD)/5_cts.odb
band-groute: $(BAND_BUILD)/5_1_groute.odb
band-route: $(BAND_BUILD)/6_final.odb
band-gds: $(BAND_BUILD)/6_1_eco.gds
band-views: $(BAND_BUILD)/views/aff_band.lef
band-eco: $(BAND_BUILD)/6_1_eco.odb

$(BAND_BUILD)/1_synth.hash: FORCE
	$(call band_hash,flow/synth.tcl $(BAND_RTL))

$(BAND_BUILD)/1_synth.v: $(BAND_BUILD)/1_synth.hash
	$(call band_run,1_synth,RTL_FILES="$(BAND_RTL)" yosys -c flow/synth.tcl)
	@cat $(BAND_BUILD)/reports/synth_count.txt

$(BAND_BUILD)/2_floorplan.hash: $(BAND_BUILD)/1_synth.v FORCE
	$(call band_hash,flow/floorplan.tcl flow/pin_registers.tcl flow/load.tcl $(BAND_BUILD)/1_synth.v $(BAND_SDC))

$(BAND_BUILD)/2_floorplan.odb: $(BAND_BUILD)/2_floorplan.hash
	$(call band_run,2_floorplan,$(BAND_OPENROAD) flow/floorplan.tcl)

$(BAND_BUILD)/3_pdn.hash: $(BAND_BUILD)/2_floorplan.odb FORCE
	$(call band_hash,flow/pdn.tcl flow/load.tcl $(BAND_BUILD)/2_floorplan.odb)

$(BAND_BUILD)/3_pdn.odb: $(BAND_BUILD)/3_pdn.hash
	$(call band_run,3_pdn,$(BAND_OPENROAD) flow/pdn.tcl)

$(BAND_BUILD)/4_1_gplace.hash: $(BAND_BUILD)/3_pdn.odb FORCE
	$(call band_hash,flow/global_place.tcl flow/scan_chains.tcl flow/port_buffers.tcl flow/pin_registers.tcl flow/table_registers.tcl flow/load.tcl $(BAND_BUILD)/3_pdn.odb $(BAND_SDC))

$(BAND_BUILD)/4_1_gplace.odb: $(BAND_BUILD)/4_1_gplace.hash
	$(call band_run,4_1_gplace,$(BAND_OPENROAD) flow/global_place.tcl)

$(BAND_BUILD)/4_place.hash: $(BAND_BUILD)/4_1_gplace.odb FORCE
	$(call band_hash,flow/place.tcl flow/tie_cells.tcl flow/port_buffers.tcl flow/bank_crossings.tcl flow/image.py flow/load.tcl $(BAND_BUILD)/4_1_gplace.odb $(BAND_SDC))

$(BAND_BUILD)/4_place.odb: $(BAND_BUILD)/4_place.hash
	$(call band_run,4_place,$(BAND_OPENROAD) flow/place.tcl)
	@cat $(BAND_BUILD)/reports/place_summary.txt

$(BAND_BUILD)/5_cts.hash: $(BAND_BUILD)/4_place.odb FORCE
	$(call band_hash,flow/cts.tcl flow/gated_clocks.tcl flow/port_buffers.tcl flow/bank_crossings.tcl flow/load.tcl $(BAND_BUILD)/4_place.odb $(BAND_SDC))

$(BAND_BUILD)/5_cts.odb: $(BAND_BUILD)/5_cts.hash
	$(call band_run,5_cts,$(BAND_OPENROAD) flow/cts.tcl)
	@cat $(BAND_BUILD)/reports/cts_latency.txt $(BAND_BUILD)/reports/cts_banks.txt $(BAND_BUILD)/reports/cts_summary.txt

$(BAND_BUILD)/5_1_groute.hash: $(BAND_BUILD)/5_cts.odb FORCE
	$(call band_hash,flow/groute.tcl flow/bank_crossings.tcl flow/load.tcl $(BAND_BUILD)/5_cts.odb $(BAND_SDC))

$(BAND_BUILD)/5_1_groute.odb: $(BAND_BUILD)/5_1_groute.hash
	$(call band_run,5_1_groute,$(BAND_OPENROAD) flow/groute.tcl)
	@cat $(BAND_BUILD)/reports/groute_summary.txt

# Detailed routing and the ECO run on 12 threads
$(BAND_BUILD)/6_final.hash: $(BAND_BUILD)/5_1_groute.odb FORCE
	$(call band_hash,flow/route.tcl flow/image.py flow/load.tcl $(BAND_BUILD)/5_1_groute.odb $(BAND_SDC))

$(BAND_BUILD)/6_final.odb: $(BAND_BUILD)/6_final.hash
	$(call band_run,6_final,$(BAND_ROUTE_OPENROAD) flow/route.tcl)
	@cat $(BAND_BUILD)/reports/route_summary.txt

# Extract the routed partition for the ECO
$(BAND_BUILD)/eco/6_final.hash: $(BAND_BUILD)/6_final.odb FORCE
	$(call band_hash,flow/eco_parasitics.tcl flow/extract.tcl flow/load.tcl $(BAND_BUILD)/6_final.odb)

$(BAND_BUILD)/eco/6_final_slow.spef: $(BAND_BUILD)/eco/6_final.hash
	$(call band_run,6_eco_parasitics,$(BAND_OPENROAD) flow/eco_parasitics.tcl)

# Repair timing on the routed partition, where its extracted parasitics show a miss
$(BAND_BUILD)/6_1_eco.hash: $(BAND_BUILD)/eco/6_final_slow.spef FORCE
	$(call band_hash,flow/eco.tcl flow/port_buffers.tcl flow/load.tcl $(BAND_BUILD)/6_final.odb $(BAND_BUILD)/eco/6_final_slow.spef \
	  $(BAND_BUILD)/eco/6_final_fast.spef $(BAND_SDC))

$(BAND_BUILD)/6_1_eco.odb: $(BAND_BUILD)/6_1_eco.hash
	$(call band_run,6_1_eco,$(BAND_ROUTE_OPENROAD) flow/eco.tcl)
	@cat $(BAND_BUILD)/reports/eco_before.txt $(BAND_BUILD)/reports/eco_after.txt

# Stream the repaired layout with the kit's cell and SRAM layouts
$(BAND_BUILD)/6_1_eco.gds: $(BAND_BUILD)/6_1_eco.odb flow/stream.py
	$(call band_run,6_gds,klayout -zz -r flow/stream.py -rd design=aff_band -rd def=$(BAND_BUILD)/6_1_eco.def \
	  -rd lyt=$(BAND_PLATFORM)/sg13g2.lyt -rd layer_map=$(BAND_PLATFORM)/sg13g2.map \
	  -rd lefs="$(BAND_LEFS)" -rd libraries="$(BAND_GDS_LIBRARIES)" -rd out=$@)
	@grep "^stream: wrote" $(BAND_BUILD)/logs/6_gds.log

# Write the timing view of each corner in a session of its own, so that no view
# takes another corner's delays. The slow session comes last, since it writes the
# abstract that names the target, and each session clears the target first.
$(BAND_BUILD)/views/aff_band.hash: $(BAND_BUILD)/6_1_eco.odb FORCE
	$(call band_hash,flow/views.tcl flow/extract.tcl flow/load.tcl $(BAND_BUILD)/6_1_eco.odb $(BAND_SDC))

$(BAND_BUILD)/views/aff_band.lef: $(BAND_BUILD)/views/aff_band.hash
	$(call band_run,6_views_typ,TIMING_CORNERS=typ $(BAND_OPENROAD) flow/views.tcl)
	$(call band_run,6_views_fast,TIMING_CORNERS=fast $(BAND_OPENROAD) flow/views.tcl)
	$(call band_run,6_views_slow,TIMING_CORNERS=slow $(BAND_OPENROAD) flow/views.tcl)
	@cat $(foreach corner,slow typ fast,$(BAND_BUILD)/reports/views_$(corner).txt)

# Build every hand-off file of the partition and hold the routed partition to
# the floorplan targets, utilisation at 56% among them
band-final: $(BAND_BUILD)/6_1_eco.gds $(BAND_BUILD)/views/aff_band.lef
	$(MAKE) --no-print-directory band-check BAND_CHECKED=$(BAND_BUILD)/6_1_eco.odb

# Hold a placed database to the floorplan and scan targets
BAND_CHECKED ?= $(BAND_BUILD)/4_1_gplace.odb
band-check: $(BAND_CHECKED)
	$(BAND_ENV) ODB=$(BAND_CHECKED) $(BAND_OPENROAD) scripts/check_floorplan.tcl

# Show that the check fails on a copy with ev_valid moved to the east edge and
# bank 1 turned to MX
band-check-selftest: $(BAND_BUILD)/4_1_gplace.odb
	@echo "=== band check on a broken copy"
	@mkdir -p $(BAND_BUILD)/broken
	@echo 'read_db $(BAND_BUILD)/4_1_gplace.odb; \
	  set block [ord::get_db_block]; \
	  place_pin -pin_name ev_valid -layer Metal3 -location {950 900} -pin_size {1.0 0.28} -force_to_die_boundary; \
	  foreach inst [$$block getInsts] { \
	    if {[string match {*bank*1*} [$$inst getName]] && [[$$inst getMaster] isBlock]} { $$inst setPlacementStatus PLACED; $$inst setOrient MX } \
	  }; \
	  write_db $(BAND_BUILD)/broken/4_1_gplace.odb' | $(BAND_OPENROAD) > $(BAND_BUILD)/logs/broken.log 2>&1
	@if $(BAND_ENV) ODB=$(BAND_BUILD)/broken/4_1_gplace.odb $(BAND_OPENROAD) scripts/check_floorplan.tcl \
	    > $(BAND_BUILD)/logs/check_broken.log 2>&1; then \
	  cat $(BAND_BUILD)/logs/check_broken.log; echo "=== band check passed a broken floorplan"; exit 1; \
	fi
	@grep "FAIL" $(BAND_BUILD)/logs/check_broken.log
	@echo "=== band check failed on the broken copy, as it must"

# The part of the flow that CI runs
band-ci: band-gplace
	$(MAKE) --no-print-directory band-check
	$(MAKE) --no-print-directory band-check-selftest

.PHONY: band-synth band-floorplan band-pdn band-gplace band-place band-cts band-groute band-route band-gds band-views \
  band-eco band-final band-check band-check-selftest band-ci FORCE
FORCE:
