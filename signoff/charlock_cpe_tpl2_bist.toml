# The memory self-test as the power workload: the test of all four SRAMs in the registers run, at 7.60 ns.
# Run with --only power,ir and an --out of its own; the limits are the derivative's.
include = "signoff/charlock_cpe_tpl2.limits.toml"
name = "charlock_cpe_tpl2_bist"
design = "designs/charlock_cpe_tpl2.json"
patience = 4

[files]
synth = "build/tpl2/change/synth.v"
def = "build/tpl2/final/charlock_cpe_tpl2.def"
gds = "build/tpl2/final/charlock_cpe_tpl2.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/tpl2_reads.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/tpl2_reads.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc", "constraints/tpl2_reads.sdc"]

[[mode]]
name = "atspeed"
sdc = ["constraints/atspeed.sdc", "constraints/tpl2_reads.sdc"]

# The project's SRAM models equal the kit's (make sram-model-compare) and can plant a fault for the self-test
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = "tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"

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
from = ["u_cpe.u_apb_bridge.req_level", "u_cpe.u_regs.ack_level"]
reason = "four-phase request and acknowledge levels, each through a two-stage synchronizer of the receiving clock"

# Each domain's synchronized reset, seen by the other domain as a level
[[crossing]]
scheme = "synchroniser"
from = ["u_cpe.u_apb_reset_sync.stage2_q", "u_cpe.u_core_reset_sync.stage2_q"]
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
from = ["u_cpe.u_apb_bridge.req_address", "u_cpe.u_apb_bridge.req_write", "u_cpe.u_apb_bridge.req_wdata"]
reason = "held in the bridge from before the request level rises until the answer is back"

# Held answer data, captured once the synchronized acknowledge is seen
[[crossing]]
scheme = "qualified"
from = ["u_cpe.u_regs.ack_rdata", "u_cpe.u_regs.ack_error"]
reason = "held in the register file from before the acknowledge level rises until the request falls"

# Static drop with the supply taken in where a chip TopMetal2 grid of about 614 um pitch would cross each
# TopMetal1 strap (y = 307 and 921 um, a quarter and three quarters of the die's height, as at charlock_cpe)
[power]
workload = "test=registers"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"
sources.VDD = [
    ["TopMetal1", 58.44, 307.0], ["TopMetal1", 118.44, 307.0], ["TopMetal1", 178.44, 307.0], ["TopMetal1", 238.44, 307.0],
    ["TopMetal1", 298.44, 307.0], ["TopMetal1", 358.44, 307.0], ["TopMetal1", 418.44, 307.0], ["TopMetal1", 478.44, 307.0],
    ["TopMetal1", 538.44, 307.0], ["TopMetal1", 598.44, 307.0], ["TopMetal1", 658.44, 307.0], ["TopMetal1", 718.44, 307.0],
    ["TopMetal1", 778.44, 307.0], ["TopMetal1", 838.44, 307.0], ["TopMetal1", 898.44, 307.0], ["TopMetal1", 958.44, 307.0],
    ["TopMetal1", 1018.44, 307.0], ["TopMetal1", 1078.44, 307.0], ["TopMetal1", 1138.44, 307.0], ["TopMetal1", 1198.44, 307.0],
    ["TopMetal1", 1258.44, 307.0], ["TopMetal1", 1318.44, 307.0], ["TopMetal1", 1378.44, 307.0], ["TopMetal1", 1438.44, 307.0],
    ["TopMetal1", 1498.44, 307.0], ["TopMetal1", 1558.44, 307.0], ["TopMetal1", 1618.44, 307.0], ["TopMetal1", 1678.44, 307.0],
    ["TopMetal1", 1738.44, 307.0], ["TopMetal1", 1798.44, 307.0], ["TopMetal1", 58.44, 921.0], ["TopMetal1", 118.44, 921.0],
    ["TopMetal1", 178.44, 921.0], ["TopMetal1", 238.44, 921.0], ["TopMetal1", 298.44, 921.0], ["TopMetal1", 358.44, 921.0],
    ["TopMetal1", 418.44, 921.0], ["TopMetal1", 478.44, 921.0], ["TopMetal1", 538.44, 921.0], ["TopMetal1", 598.44, 921.0],
    ["TopMetal1", 658.44, 921.0], ["TopMetal1", 718.44, 921.0], ["TopMetal1", 778.44, 921.0], ["TopMetal1", 838.44, 921.0],
    ["TopMetal1", 898.44, 921.0], ["TopMetal1", 958.44, 921.0], ["TopMetal1", 1018.44, 921.0], ["TopMetal1", 1078.44, 921.0],
    ["TopMetal1", 1138.44, 921.0], ["TopMetal1", 1198.44, 921.0], ["TopMetal1", 1258.44, 921.0], ["TopMetal1", 1318.44, 921.0],
    ["TopMetal1", 1378.44, 921.0], ["TopMetal1", 1438.44, 921.0], ["TopMetal1", 1498.44, 921.0], ["TopMetal1", 1558.44, 921.0],
    ["TopMetal1", 1618.44, 921.0], ["TopMetal1", 1678.44, 921.0], ["TopMetal1", 1738.44, 921.0], ["TopMetal1", 1798.44, 921.0],
]
sources.VSS = [
    ["TopMetal1", 28.44, 307.0], ["TopMetal1", 88.44, 307.0], ["TopMetal1", 148.44, 307.0], ["TopMetal1", 208.44, 307.0],
    ["TopMetal1", 268.44, 307.0], ["TopMetal1", 328.44, 307.0], ["TopMetal1", 388.44, 307.0], ["TopMetal1", 448.44, 307.0],
    ["TopMetal1", 508.44, 307.0], ["TopMetal1", 568.44, 307.0], ["TopMetal1", 628.44, 307.0], ["TopMetal1", 688.44, 307.0],
    ["TopMetal1", 748.44, 307.0], ["TopMetal1", 808.44, 307.0], ["TopMetal1", 868.44, 307.0], ["TopMetal1", 928.44, 307.0],
    ["TopMetal1", 988.44, 307.0], ["TopMetal1", 1048.44, 307.0], ["TopMetal1", 1108.44, 307.0], ["TopMetal1", 1168.44, 307.0],
    ["TopMetal1", 1228.44, 307.0], ["TopMetal1", 1288.44, 307.0], ["TopMetal1", 1348.44, 307.0], ["TopMetal1", 1408.44, 307.0],
    ["TopMetal1", 1468.44, 307.0], ["TopMetal1", 1528.44, 307.0], ["TopMetal1", 1588.44, 307.0], ["TopMetal1", 1648.44, 307.0],
    ["TopMetal1", 1708.44, 307.0], ["TopMetal1", 1768.44, 307.0], ["TopMetal1", 1828.44, 307.0], ["TopMetal1", 28.44, 921.0],
    ["TopMetal1", 88.44, 921.0], ["TopMetal1", 148.44, 921.0], ["TopMetal1", 208.44, 921.0], ["TopMetal1", 268.44, 921.0],
    ["TopMetal1", 328.44, 921.0], ["TopMetal1", 388.44, 921.0], ["TopMetal1", 448.44, 921.0], ["TopMetal1", 508.44, 921.0],
    ["TopMetal1", 568.44, 921.0], ["TopMetal1", 628.44, 921.0], ["TopMetal1", 688.44, 921.0], ["TopMetal1", 748.44, 921.0],
    ["TopMetal1", 808.44, 921.0], ["TopMetal1", 868.44, 921.0], ["TopMetal1", 928.44, 921.0], ["TopMetal1", 988.44, 921.0],
    ["TopMetal1", 1048.44, 921.0], ["TopMetal1", 1108.44, 921.0], ["TopMetal1", 1168.44, 921.0], ["TopMetal1", 1228.44, 921.0],
    ["TopMetal1", 1288.44, 921.0], ["TopMetal1", 1348.44, 921.0], ["TopMetal1", 1408.44, 921.0], ["TopMetal1", 1468.44, 921.0],
    ["TopMetal1", 1528.44, 921.0], ["TopMetal1", 1588.44, 921.0], ["TopMetal1", 1648.44, 921.0], ["TopMetal1", 1708.44, 921.0],
    ["TopMetal1", 1768.44, 921.0], ["TopMetal1", 1828.44, 921.0],
]

# The self-test stays within the functional power goal, so that the chip's supply and grid serve both
[[goal]]
figure = "power_mw"
max = 43.5

[[goal]]
figure = "clock_power"
value = "clock_power_mw"
