# Band partition: the implementation's part of the sign-off configuration

include = "signoff/aff_band.limits.toml"
design = "designs/aff_band.json"
patience = 3

[files]
synth = "build/aff_band/1_synth.v"
odb = "build/aff_band/6_1_eco.odb"
gds = "build/aff_band/6_1_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/aff_band.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/aff_band.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aff_band.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"]

# The top's estimator SRAM, which the bench around the partition needs
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

# Port budgets, derived from the top's in the specification, section Clocks, resets and modes
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["ev_valid", "ev_data*"]
modes = ["func", "bist"]
input_ns = [0.1, 4.2]

[[timing.port]]
name = ["ev_ready"]
modes = ["func", "bist"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["band_index*", "fe_ready", "pred_valid", "pred_data*", "cfg_*", "mbist_active", "mbist_sram_enable", "mbist_memory_enable", "mbist_write", "mbist_read", "mbist_address*", "mbist_data", "mbist_check"]
modes = ["func", "bist"]
input_ns = [0.1, 2.0]

[[timing.port]]
name = ["fe_valid", "fe_data*", "obs_valid", "obs_data*", "stat_*", "mbist_fail*"]
modes = ["func", "bist"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches four chains after global placement"

# Asynchronous reset into the partition's own synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "core_rst_n is asserted asynchronously and released through the partition's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in scan the reset synchronizer is bypassed so that the tester controls every reset pin"

# Scan ports outside shift: straight to the top's test pins on the west edge,
# the top's 4.0 ns plus 2.0 ns of wire across the top strip
[[timing.port]]
name = ["scan_in*", "scan_mode", "scan_en"]
modes = ["func", "bist"]
input_ns = [0.1, 6.0]
optional = true

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 6.0]

# Release 1.1 targets beside the specification's: a smaller outline at the
# same 56% utilization, within one point
[[goal]]
figure = "die_area_um2"
max = 1850000

[[goal]]
figure = "cells_over_free_core_pct"
value = "100.0 * cell_area_um2 / (core_area_um2 - macro_area_um2)"
min = 55.0
max = 57.0
