include = "signoff/charlock_cpe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
def = "build/flow/final/charlock_cpe.def"
gds = "build/flow/final/charlock_cpe.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits at word addresses, so the byte offset is ignored as the interface specifies"

# APB request and answer levels
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req_level", "u_regs.ack_level"]
reason = "four-phase request and acknowledge levels, each through a two-stage synchronizer of the receiving clock"

# Each domain's synchronized reset, seen by the other domain as a level
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset_sync.stage2_q", "u_core_reset_sync.stage2_q"]
reason = "each domain takes the other's reset through a two-stage synchronizer and aborts synchronously; it never reaches the other domain's asynchronous reset pins"

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-stage synchronizer of their own clock"

# Held request data, captured once the synchronized request is seen
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_address", "u_apb_bridge.req_write", "u_apb_bridge.req_wdata"]
reason = "held in the bridge from before the request level rises until the answer is back"

# Held answer data, captured once the synchronized acknowledge is seen
[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_error"]
reason = "held in the register file from before the acknowledge level rises until the request falls"
