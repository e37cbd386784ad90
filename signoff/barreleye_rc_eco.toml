# barreleye_rc protection-reserve revision

include = "signoff/barreleye_rc.limits.toml"
design = "build/barreleye_rc_eco/src/design_eco.json"

# Stage folder of the revision
[vars]
eco = "build/barreleye_rc_eco"

# The synthesized netlist is that of the patched RTL, so equiv proves the ECO against the changed design.
[files]
synth = "$eco/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# What the ECO leaves in place
# The start is the routed base database. The TopMetal layers hold only the supply straps and the chip's layer,
# which no ECO wire may touch.
[frozen]
start = "build/barreleye_rc/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["u_registers.threshold*"]
reason = "The threshold register and its hold flop (u_registers.threshold*) are new flops on existing leaves of the ungated clk tree, so they add sinks to it. No other cell may move: on run 12 the ECO placed its 159 new cells without moving any, and an exception for the lane flops matched no change, which sign-off fails."

# Cells added or moved
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 250

# Modes
[[mode]]
name = "func"
sdc = ["constraints/barreleye_rc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/barreleye_rc.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by placement after global placement, and the ECO's flops join the chains"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the bridge starts a transfer on apb_psel in the setup phase and registers are word aligned"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through rc_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request*", "u_registers.bridge_ack*", "u_map_manager.init_done*", "u_registers.irq_core*"]
reason = "request, acknowledge, core-ready and interrupt levels of the APB bridge, each through rc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.bridge_address*", "u_apb_bridge.bridge_write*", "u_apb_bridge.bridge_wdata*"]
reason = "held address and write data, loaded into the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.bridge_rdata*", "u_registers.bridge_error*"]
reason = "held read data and error, loaded into the APB side only after the synchronized acknowledge"

# Routing layers
# Signals stay on Metal2 to Metal5. TopMetal1 carries the supply straps and TopMetal2 stays free for the chip.
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Coverage
[[coverage.exclude]]
module = "rc_map_manager"
text = ["default: find = 1'b0;"]
reason = "walk_phase takes only the read, wait and write codes, so no input reaches its fourth code"

[[coverage.exclude]]
module = "rc_engine"
text = ["if (!debug_valid) begin"]
reason = "debug_valid falls in the cycle that the debug state enters release, and the next debug command is issued two cycles later at the earliest"

# Power windows of the workload run
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
