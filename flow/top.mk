# Top-level flow

TOP_BUILD := build/aff_top
TOP_RTL := rtl/aff_pkg.sv $(filter-out rtl/aff_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
TOP_SDC_DIR ?= constraints
TOP_SDC = $(sort $(wildcard $(TOP_SDC_DIR)/aff_top.*.sdc))
BAND_LEF ?= build/aff_band/views/aff_band.lef
BAND_LIB_SLOW ?= build/aff_band/views/aff_band_slow.lib
BAND_LIB_FAST ?= build/aff_band/views/aff_band_fast.lib
BAND_GDS ?= build/aff_band/6_1_eco.gds
# The partition's own clock latency at the slow corner, which the top's register tree
# is balanced to: the partition flow's report with its timing views, 1.0 ns without one
BAND_CLOCK_LATENCY ?= $(or $(shell sed -n 's/^clock_latency_ns //p' build/aff_band/reports/views_slow.txt 2>/dev/null),1.0)
TOP_ENV = DESIGN=aff_top BUILD=$(TOP_BUILD) MACROS="$(TOP_MACROS)" SDC_DIR=$(TOP_SDC_DIR) BAND_LEF=$(BAND_LEF) \
  BAND_LIB_SLOW=$(BAND_LIB_SLOW) BAND_LIB_FAST=$(BAND_LIB_FAST) BAND_GDS=$(BAND_GDS) \
  BAND_CLOCK_LATENCY=$(BAND_CLOCK_LATENCY) THREADS=$(THREADS) TMPDIR=/tmp
TOP_OPENROAD = openroad -exit -no_init -threads $(THREADS)

# Run one stage, keep its log, and show its warnings, or its last lines when it fails
define top_run
	@rm -f $@
	@echo "=== top $(1)"
	@start=$$SECONDS; \
	if ! $(TOP_ENV) $(2) > $(TOP_BUILD)/logs/$(1).log 2>&1; then \
	  tail -n 30 $(TOP_BUILD)/logs/$(1).log; echo "=== top $(1) FAILED"; exit 1; \
	fi; \
	echo "=== top $(1) done in $$((SECONDS - start)) s"
	@grep -E "^\[(ERROR|WARNING) " $(TOP_BUILD)/logs/$(1).log | grep -v ORD-2011 | cut -c1-160 | sort | uniq -c | sort -rn | head -n 20 || true
endef

# Rewrite a stage's hash file only when the content of its inputs changes, so that
# make reruns the stage on new content and never on new dates alone
define top_hash
	@mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	@{ echo "$(TOP_MACROS) $(BAND_LEF) $(BAND_LIB_SLOW) $(BAND_LIB_FAST) $(TOP_SDC_DIR)$(if $(2), $(2))"; sha256sum $(sort $(1)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Run layout checks on the stage's database, which a failure removes
define top_checks
	@for check in $(1); do \
	  log=$(TOP_BUILD)/logs/$$check.$(basename $(@F)).log; \
	  ODB=$@ $(TOP_OPENROAD) scripts/$$check.tcl > $$log 2>&1 || { grep "^check_" $$log; rm -f $@; exit 1; }; \
	  grep "^check_" $$log | tail -n 2; \
	done
endef

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-gplace: $(TOP_BUILD)/4_1_gplace.odb
top-place: $(TOP_BUILD)/4_place.odb
top-cts: $(TOP_BUILD)/5_cts.odb
top-groute: $(TOP_BUILD)/5_1_groute.odb
top-route: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_1_eco.gds
top-eco: $(TOP_BUILD)/6_1_eco.odb
top-views: $(TOP_BUILD)/views/aff_top.lef

$(TOP_BUILD)/1_synth.hash: FORCE
	$(call top_hash,flow/top_synth.tcl $(TOP_RTL))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.hash
	$(call top_run,1_synth,RTL_FILES="$(TOP_RTL)" yosys -c flow/top_synth.tcl)
	@cat $(TOP_BUILD)/reports/synth_count.txt

$(TOP_BUILD)/2_floorplan.hash: $(TOP_BUILD)/1_synth.v FORCE
	@test -s $(BAND_LEF) || { echo "=== top floorplan: no partition abstract at $(BAND_LEF); give BAND_LEF=FILE"; exit 1; }
	$(call top_hash,flow/top_floorplan.tcl flow/load.tcl $(TOP_BUILD)/1_synth.v $(BAND_LEF))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.hash
	$(call top_run,2_floorplan,$(TOP_OPENROAD) flow/top_floorplan.tcl)
	@cat $(TOP_BUILD)/reports/floorplan.txt

$(TOP_BUILD)/3_pdn.hash: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call top_hash,flow/top_pdn.tcl scripts/check_channels.tcl scripts/check_tm2_spacing.tcl $(TOP_BUILD)/2_floorplan.odb)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/3_pdn.hash
	$(call top_run,3_pdn,$(TOP_OPENROAD) flow/top_pdn.tcl)
	$(call top_checks,check_channels check_tm2_spacing)
	@cat $(TOP_BUILD)/reports/pdn.txt
	@python3 scripts/check_sources.py $(TOP_BUILD)/power_sources.toml signoff/aff_top.toml

$(TOP_BUILD)/4_1_gplace.hash: $(TOP_BUILD)/3_pdn.odb FORCE
	$(call top_hash,flow/top_global_place.tcl flow/top_regions.tcl flow/scan_chains.tcl flow/load.tcl $(TOP_BUILD)/3_pdn.odb $(TOP_SDC) $(wildcard $(BAND_LIB_SLOW) $(BAND_LIB_FAST)))

$(TOP_BUILD)/4_1_gplace.odb: $(TOP_BUILD)/4_1_gplace.hash
	$(call top_run,4_1_gplace,$(TOP_OPENROAD) flow/top_global_place.tcl)

$(TOP_BUILD)/4_place.hash: $(TOP_BUILD)/4_1_gplace.odb FORCE
	$(call top_hash,flow/top_place.tcl flow/tie_cells.tcl flow/image.py flow/load.tcl $(TOP_BUILD)/4_1_gplace.odb $(TOP_SDC) $(wildcard $(BAND_LIB_SLOW) $(BAND_LIB_FAST)))

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/4_place.hash
	$(call top_run,4_place,$(TOP_OPENROAD) flow/top_place.tcl)
	@cat $(TOP_BUILD)/reports/place_summary.txt

$(TOP_BUILD)/5_cts.hash: $(TOP_BUILD)/4_place.odb FORCE
	$(call top_hash,flow/top_cts.tcl flow/top_load.tcl flow/load.tcl $(TOP_BUILD)/4_place.odb $(TOP_SDC) $(BAND_LIB_SLOW) $(BAND_LIB_FAST),$(BAND_CLOCK_LATENCY))

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/5_cts.hash
	$(call top_run,5_cts,$(TOP_OPENROAD) flow/top_cts.tcl)
	@cat $(TOP_BUILD)/reports/cts_trunk.txt $(TOP_BUILD)/reports/cts_summary.txt

$(TOP_BUILD)/5_1_groute.hash: $(TOP_BUILD)/5_cts.odb FORCE
	$(call top_hash,flow/top_groute.tcl flow/top_load.tcl flow/load.tcl $(TOP_BUILD)/5_cts.odb $(TOP_SDC) $(BAND_LIB_SLOW) $(BAND_LIB_FAST))

$(TOP_BUILD)/5_1_groute.odb: $(TOP_BUILD)/5_1_groute.hash
	$(call top_run,5_1_groute,$(TOP_OPENROAD) flow/top_groute.tcl)
	@cat $(TOP_BUILD)/reports/groute_summary.txt

$(TOP_BUILD)/6_final.hash: $(TOP_BUILD)/5_1_groute.odb FORCE
	$(call top_hash,flow/top_route.tcl flow/extract.tcl flow/top_load.tcl flow/load.tcl flow/top_image.py scripts/check_trunk.tcl scripts/check_tm2_spacing.tcl $(TOP_BUILD)/5_1_groute.odb $(TOP_SDC) $(BAND_LIB_SLOW) $(BAND_LIB_FAST))

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_final.hash
	$(call top_run,6_final,$(TOP_OPENROAD) flow/top_route.tcl)
	$(call top_checks,check_trunk check_tm2_spacing)
	@cat $(TOP_BUILD)/reports/route_summary.txt

# Stream the repaired top with the kit's cells, the SRAMs and the partitions' own layout
TOP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_LEFS = $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(TOP_MACROS),$(TOP_SRAM_VIEWS)/lef/$(macro).lef) $(abspath $(BAND_LEF))
TOP_GDS = $(TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(TOP_MACROS),$(TOP_SRAM_VIEWS)/gds/$(macro).gds)

$(TOP_BUILD)/6_1_eco.gds.hash: $(TOP_BUILD)/6_1_eco.odb FORCE
	@test -s $(BAND_GDS) || { echo "=== top gds: no partition layout at $(BAND_GDS); give BAND_GDS=FILE"; exit 1; }
	$(call top_hash,flow/top_gds.py $(TOP_BUILD)/6_1_eco.def $(BAND_GDS))

$(TOP_BUILD)/6_1_eco.gds: $(TOP_BUILD)/6_1_eco.gds.hash
	$(call top_run,6_1_eco_gds,klayout -zz -r flow/top_gds.py -rd def=$(TOP_BUILD)/6_1_eco.def \
	  -rd lefs="$(TOP_LEFS)" -rd gds="$(TOP_GDS)" -rd band_gds=$(BAND_GDS) \
	  -rd tech=$(TOP_PLATFORM)/sg13g2.lyt -rd layer_map=$(TOP_PLATFORM)/sg13g2.map \
	  -rd top=aff_top -rd band=aff_band -rd out=$@)
	@grep "^top_gds" $(TOP_BUILD)/logs/6_1_eco_gds.log

# Write the top's timing view of each corner in a session of its own, with its abstract
# and netlist, for the block's integration. The slow session comes last, since it writes
# the abstract that names the target.
$(TOP_BUILD)/views/aff_top.hash: $(TOP_BUILD)/6_1_eco.odb FORCE
	@mkdir -p $(TOP_BUILD)/views
	$(call top_hash,flow/top_views.tcl flow/extract.tcl flow/top_load.tcl flow/load.tcl $(TOP_BUILD)/6_1_eco.odb $(TOP_SDC))

$(TOP_BUILD)/views/aff_top.lef: $(TOP_BUILD)/views/aff_top.hash
	$(call top_run,7_views_typ,TIMING_CORNERS=typ $(TOP_OPENROAD) flow/top_views.tcl)
	$(call top_run,7_views_fast,TIMING_CORNERS=fast $(TOP_OPENROAD) flow/top_views.tcl)
	$(call top_run,7_views_slow,TIMING_CORNERS=slow $(TOP_OPENROAD) flow/top_views.tcl)
	@cat $(foreach corner,slow typ fast,$(TOP_BUILD)/reports/views_$(corner).txt)

# ECO on the routed database: repairs, or the edits in TOP_ECO_EDITS, else an unchanged
# copy. Each round is a session of its own on the previous round's database, since a
# session that has extracted parasitics leaves wires that the router can't read.
# Three rounds, each repair on the previous round's routed extraction. In run 051
# the estimator's update paths went from -0.619 ns after routing to -0.487, -0.206
# and -0.241 ns, and the electrical violations from 172 to 34, 21 and 14; a fourth
# round stopped in repair_design on a net whose global route it could not rebuild
# (RSZ-0074).
TOP_ECO_EDITS ?=
TOP_ECO_ROUNDS ?= 3
$(TOP_BUILD)/6_1_eco.hash: $(TOP_BUILD)/6_final.odb FORCE
	$(call top_hash,flow/top_eco.tcl flow/top_clock_leaves.tcl flow/top_names.tcl flow/extract.tcl flow/top_load.tcl flow/load.tcl scripts/check_trunk.tcl scripts/check_tm2_spacing.tcl \
	  $(TOP_BUILD)/6_final.odb $(TOP_SDC) $(TOP_ECO_EDITS),$(TOP_ECO_ROUNDS))

$(TOP_BUILD)/6_1_eco.odb: $(TOP_BUILD)/6_1_eco.hash
	@rm -f $@
	@for round in $$(seq $(TOP_ECO_ROUNDS)); do \
	  echo "=== top 6_1_eco round $$round"; start=$$SECONDS; \
	  if ! $(TOP_ENV) ECO_ROUND=$$round TOP_ECO_EDITS=$(TOP_ECO_EDITS) $(TOP_OPENROAD) flow/top_eco.tcl \
	      > $(TOP_BUILD)/logs/6_1_eco_$$round.log 2>&1; then \
	    tail -n 30 $(TOP_BUILD)/logs/6_1_eco_$$round.log; echo "=== top 6_1_eco round $$round FAILED"; rm -f $@; exit 1; \
	  fi; \
	  echo "=== top 6_1_eco round $$round done in $$((SECONDS - start)) s"; \
	done
	@for pass in 1 2; do \
	  $(TOP_ENV) $(TOP_OPENROAD) flow/top_clock_leaves.tcl > $(TOP_BUILD)/logs/6_1_eco_clock_leaves_$$pass.log 2>&1 || \
	    { tail -n 30 $(TOP_BUILD)/logs/6_1_eco_clock_leaves_$$pass.log; rm -f $@; exit 1; }; \
	  grep -E "^(Clock leaves|SRAM pins):" $(TOP_BUILD)/logs/6_1_eco_clock_leaves_$$pass.log; \
	done
	$(TOP_ENV) $(TOP_OPENROAD) flow/top_names.tcl > $(TOP_BUILD)/logs/6_1_eco_names.log 2>&1 || \
	  { tail -n 30 $(TOP_BUILD)/logs/6_1_eco_names.log; rm -f $@; exit 1; }
	@grep "^Names:" $(TOP_BUILD)/logs/6_1_eco_names.log
	$(call top_checks,check_trunk check_tm2_spacing)
	@cat $(TOP_BUILD)/reports/eco_summary.txt

# Picture of the estimator's registers in the placed strip, for the run records
top-estimator-image: $(TOP_BUILD)/reports/estimator.png
$(TOP_BUILD)/reports/estimator.png: $(TOP_BUILD)/4_place.odb flow/top_estimator_image.py
	klayout -zz -r flow/top_estimator_image.py -rd def=$(TOP_BUILD)/4_place.def -rd lefs="$(TOP_LEFS)" \
	  -rd png=$@ -rd box="1000 1940 4007.52 2219.28"

# Channel and TopMetal2 spacing checks on the power grid's database
top-check: $(TOP_BUILD)/3_pdn.odb
	ODB=$(TOP_BUILD)/3_pdn.odb $(TOP_OPENROAD) scripts/check_channels.tcl 2>&1 | grep "^check_"
	ODB=$(TOP_BUILD)/3_pdn.odb $(TOP_OPENROAD) scripts/check_tm2_spacing.tcl 2>&1 | grep "^check_"

# Trunk rule on the routed top
top-check-trunk: $(TOP_BUILD)/6_final.odb
	ODB=$(TOP_BUILD)/6_final.odb $(TOP_OPENROAD) scripts/check_trunk.tcl 2>&1 | grep "^check_"

# Show that the checks fail on broken copies: the grid with a partition moved 25 um east
# and a wide TopMetal2 line 3 um beside a strap, the routed top with a single-width wire
# on one trunk and the rule taken off another
top-check-selftest: $(TOP_BUILD)/3_pdn.odb $(TOP_BUILD)/6_final.odb
	@echo "=== breaking a copy of $(TOP_BUILD)/3_pdn.odb"
	$(TOP_ENV) $(TOP_OPENROAD) flow/top_broken_copy.tcl > $(TOP_BUILD)/logs/broken.log 2>&1
	@grep "^broken copy" $(TOP_BUILD)/logs/broken.log
	@for check in check_channels check_tm2_spacing; do \
	  if ODB=$(TOP_BUILD)/broken.odb $(TOP_OPENROAD) scripts/$$check.tcl > $(TOP_BUILD)/logs/$$check.broken.log 2>&1; then \
	    grep "^check_" $(TOP_BUILD)/logs/$$check.broken.log; echo "=== $$check passed a broken layout"; exit 1; \
	  fi; \
	  grep "FAIL" $(TOP_BUILD)/logs/$$check.broken.log; echo "=== $$check failed on the broken copy, as it must"; \
	done
	@echo "=== breaking a copy of $(TOP_BUILD)/6_final.odb"
	$(TOP_ENV) $(TOP_OPENROAD) flow/top_broken_trunk.tcl > $(TOP_BUILD)/logs/broken_trunk.log 2>&1
	@grep "^broken copy" $(TOP_BUILD)/logs/broken_trunk.log
	@if ODB=$(TOP_BUILD)/broken_trunk.odb $(TOP_OPENROAD) scripts/check_trunk.tcl > $(TOP_BUILD)/logs/check_trunk.broken.log 2>&1; then \
	  grep "^check_" $(TOP_BUILD)/logs/check_trunk.broken.log; echo "=== check_trunk passed a broken layout"; exit 1; \
	fi
	@grep "FAIL" $(TOP_BUILD)/logs/check_trunk.broken.log
	@echo "=== check_trunk failed on the broken copy, as it must"

.PHONY: top-synth top-floorplan top-pdn top-gplace top-place top-cts top-groute top-route top-gds top-eco top-views top-estimator-image \
  top-check top-check-trunk top-check-selftest
