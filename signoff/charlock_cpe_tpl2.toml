include = "signoff/charlock_cpe_tpl2.limits.toml"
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

[[extra_bench]]
top = "template_access_tb"
files = ["tests/template_access_tb.sv"]
defines = ["CPE_TPL2"]
plusargs = ["+seed=1", "+seed=2"]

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
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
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

# Goals of the derivative: the 7.60 ns grade; cells and area at most release 1.8's closing figures, since two
# collars, half the template observe trees and two SRAMs' pin registers go; power with 0.75 mW more for the
# larger SRAM's reads (91.83 against 68.90 pJ, one read every four cycles at 7.60 ns)
# Outline fixed at the derivative's RTL freeze: the die at 1.5:1 with charlock_cpe's margins, 53% starting
# utilization on its synthesized netlist, 1842.72 x 1228.50 um (the specification's outline section)
[[goal]]
figure = "die_area_um2"
max = 2263800

[[goal]]
figure = "period_ns"
max = 7.60

[[goal]]
figure = "placed_cells"
max = 34900

[[goal]]
figure = "cell_area_um2"
max = 577000

[[goal]]
figure = "power_mw"
max = 43.5

[[goal]]
figure = "clock_power"
value = "clock_power_mw"

# Planted faults of the two-cycle template read; the bench must fail on each
[[fault]]
# an access in the free cycle after an array read, caught by the RTL assertion
patch = "tests/faults/tpl2_access_in_free_cycle.patch"
fails = "bench"

[[fault]]
# the capture register loading on the first edge, caught by the RTL assertion
patch = "tests/faults/tpl2_capture_early.patch"
fails = "bench"

[[fault]]
# the same early capture with the RTL assertions removed, caught by the SRAM model's word
patch = "tests/faults/tpl2_capture_early_model.patch"
fails = "bench"

[[fault]]
# an access in the free cycle with the RTL assertions removed, caught by the SRAM model
patch = "tests/faults/tpl2_access_in_free_cycle_model.patch"
fails = "bench"

# The ID of the derivative
[[fault]]
patch = "tests/faults/tpl2_id_device.patch"
fails = "bench"

# A partial spectrum held by a cleared CTRL.ENABLE
[[fault]]
# counted by STATUS.BUSY
patch = "tests/faults/busy_counts_held_spectrum.patch"
fails = "bench"

[[fault]]
# not guarding a self-test start
patch = "tests/faults/bist_start_while_held.patch"
fails = "bench"

[decks]
extra_rules = false
