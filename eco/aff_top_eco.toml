# Filter top level after the release 1.2 ECO (lock hysteresis in the estimator):
# the routed release 1.1 top with the ECO's cells, judged against the patched RTL

include = "signoff/aff_top.limits.toml"
design = "eco/aff_top_eco.json"
patience = 6

[files]
synth = "build/aff_top_eco/1_synth.v"
odb = "build/aff_top_eco/6_1_eco.odb"
gds = "build/aff_top_eco/6_1_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/aff_top.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/aff_top.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aff_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

# The partition, hardened at its own level
[[macro]]
name = "aff_band"
lef = "build/aff_band/views/aff_band.lef"
gds = "build/aff_band/6_1_eco.gds"
lib = { slow = "build/aff_band/views/aff_band_slow.lib", typical = "build/aff_band/views/aff_band_typ.lib", fast = "build/aff_band/views/aff_band_fast.lib" }

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the top's four chains after global placement"

# Asynchronous core reset into the top's and the partitions' synchronizers
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_band*.core_rst_n"]
modes = ["func", "bist"]
reason = "each partition releases the core reset through its own synchronizer, which its own sign-off run checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "core_rst_n is asserted asynchronously and released through reset synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in scan the reset synchronizers are bypassed so that the tester controls every reset pin"

# Register bridge between hclk and core_clk, as the specification's Register port section gives it
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_bridge_core.acknowledge_reg", "u_registers.u_bridge_host.request_reg"]
reason = "request and acknowledge of the four-phase handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.second_stage_reg"]
reason = "the core's reset state reaches the hclk side through a synchronizer that the core reset sets"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_bridge_core.held_read_data[*]_reg", "u_registers.u_bridge_host.held_write_reg", "u_registers.u_bridge_host.held_write_data[*]_reg", "u_registers.u_bridge_host.held_address[*]_reg"]
reason = "held request and read data, loaded only while the handshake is idle and sampled after the synchronized request or acknowledge"

# AHB-Lite inputs that a word-aligned slave without burst handling does not read
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "registers are word-aligned, so haddr[1:0] is not read, and htrans[0] (sequential or not) does not change a single-register transfer"

# Scan ports outside shift: the chains' first and last flops stay timed in the
# functional and BIST modes at the event ports' budget
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist"]
input_ns = [0.1, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 4.0]

# The six supply taps per rail on TopMetal2, three on each of the north and
# south edges, where the top's power grid stage places them on the partition's
# 961.92 x 1908.90 um outline (its power_sources.toml, which the stage holds
# equal to this list)
[power]
mode = "func"
sources.VDD = [
  ["TopMetal2", 669.480, 0.500], ["TopMetal2", 669.480, 2218.780],
  ["TopMetal2", 1973.640, 0.500], ["TopMetal2", 1973.640, 2218.780],
  ["TopMetal2", 3321.960, 0.500], ["TopMetal2", 3321.960, 2218.780],
]
sources.VSS = [
  ["TopMetal2", 644.280, 0.500], ["TopMetal2", 644.280, 2218.780],
  ["TopMetal2", 2043.000, 0.500], ["TopMetal2", 2043.000, 2218.780],
  ["TopMetal2", 3347.160, 0.500], ["TopMetal2", 3347.160, 2218.780],
]

# The kit's extra DRC rules too, at release 1.1
[decks]
extra_rules = true

# The ECO starts from the routed, signed-off release 1.1 top as make rebuilds
# it. Its new cells stand in free sites of the strip, so start cells keep their
# places, and its flops join existing leaves of the register tree. The netlist
# and logic change by design, and so do the base layers, where the new cells
# take the place of fill. Removed are the start's fill cells under the new
# cells and the gates left without a load; the new flops are the tree's only
# new sinks.
[frozen]
start = "build/aff_top/6_1_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_15139_", "_15140_", "_15141_", "_15142_", "_15143_", "_15144_", "_15145_",
  "u_registers.u_register_file.cfg_lock_at*", "u_registers.u_register_file.cfg_unlock_at*",
  "u_estimator.stored_lock_reg",
]
reason = "a functional ECO: netlist, logic and base layers change with the new cells; placement excepts the seven gates of write_lock's old D, which the change leaves without a load, and clock_tree the nine new flops on existing leaves"

# Release 1.1 targets beside the specification's, and the ECO's own
[[goal]]
figure = "die_area_um2"
max = 8900000

[[goal]]
figure = "power_mw"
max = 95.0

# The ECO plan's counts, as the specification's Release 1.2 ECO section gives them
[[goal]]
figure = "cells_added"
max = 206

[[goal]]
figure = "cells_removed"
max = 7

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
