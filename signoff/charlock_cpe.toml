include = "signoff/charlock_cpe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/change/synth.v"
def = "build/flow/final/charlock_cpe.def"
gds = "build/flow/final/charlock_cpe.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "atspeed"
sdc = ["constraints/atspeed.sdc"]

# The project's SRAM models equal the kit's (make sram-model-compare) and can plant a fault for the self-test
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"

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
plusargs = ["+seed=1", "+seed=2"]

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

# Static drop with the supply taken in where a chip TopMetal2 grid of about 635 um pitch would cross each
# TopMetal1 strap (y = 320 and 955 um), not along the straps' whole length
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
sources.VDD = [
    ["TopMetal1", 58.44, 320.0], ["TopMetal1", 118.44, 320.0], ["TopMetal1", 178.44, 320.0], ["TopMetal1", 238.44, 320.0],
    ["TopMetal1", 298.44, 320.0], ["TopMetal1", 358.44, 320.0], ["TopMetal1", 418.44, 320.0], ["TopMetal1", 478.44, 320.0],
    ["TopMetal1", 538.44, 320.0], ["TopMetal1", 598.44, 320.0], ["TopMetal1", 658.44, 320.0], ["TopMetal1", 718.44, 320.0],
    ["TopMetal1", 778.44, 320.0], ["TopMetal1", 838.44, 320.0], ["TopMetal1", 898.44, 320.0], ["TopMetal1", 958.44, 320.0],
    ["TopMetal1", 1018.44, 320.0], ["TopMetal1", 1078.44, 320.0], ["TopMetal1", 1138.44, 320.0], ["TopMetal1", 1198.44, 320.0],
    ["TopMetal1", 1258.44, 320.0], ["TopMetal1", 1318.44, 320.0], ["TopMetal1", 1378.44, 320.0], ["TopMetal1", 1438.44, 320.0],
    ["TopMetal1", 1498.44, 320.0], ["TopMetal1", 1558.44, 320.0], ["TopMetal1", 1618.44, 320.0], ["TopMetal1", 1678.44, 320.0],
    ["TopMetal1", 1738.44, 320.0], ["TopMetal1", 1798.44, 320.0], ["TopMetal1", 1858.44, 320.0], ["TopMetal1", 58.44, 955.0],
    ["TopMetal1", 118.44, 955.0], ["TopMetal1", 178.44, 955.0], ["TopMetal1", 238.44, 955.0], ["TopMetal1", 298.44, 955.0],
    ["TopMetal1", 358.44, 955.0], ["TopMetal1", 418.44, 955.0], ["TopMetal1", 478.44, 955.0], ["TopMetal1", 538.44, 955.0],
    ["TopMetal1", 598.44, 955.0], ["TopMetal1", 658.44, 955.0], ["TopMetal1", 718.44, 955.0], ["TopMetal1", 778.44, 955.0],
    ["TopMetal1", 838.44, 955.0], ["TopMetal1", 898.44, 955.0], ["TopMetal1", 958.44, 955.0], ["TopMetal1", 1018.44, 955.0],
    ["TopMetal1", 1078.44, 955.0], ["TopMetal1", 1138.44, 955.0], ["TopMetal1", 1198.44, 955.0], ["TopMetal1", 1258.44, 955.0],
    ["TopMetal1", 1318.44, 955.0], ["TopMetal1", 1378.44, 955.0], ["TopMetal1", 1438.44, 955.0], ["TopMetal1", 1498.44, 955.0],
    ["TopMetal1", 1558.44, 955.0], ["TopMetal1", 1618.44, 955.0], ["TopMetal1", 1678.44, 955.0], ["TopMetal1", 1738.44, 955.0],
    ["TopMetal1", 1798.44, 955.0], ["TopMetal1", 1858.44, 955.0],
]
sources.VSS = [
    ["TopMetal1", 28.44, 320.0], ["TopMetal1", 88.44, 320.0], ["TopMetal1", 148.44, 320.0], ["TopMetal1", 208.44, 320.0],
    ["TopMetal1", 268.44, 320.0], ["TopMetal1", 328.44, 320.0], ["TopMetal1", 388.44, 320.0], ["TopMetal1", 448.44, 320.0],
    ["TopMetal1", 508.44, 320.0], ["TopMetal1", 568.44, 320.0], ["TopMetal1", 628.44, 320.0], ["TopMetal1", 688.44, 320.0],
    ["TopMetal1", 748.44, 320.0], ["TopMetal1", 808.44, 320.0], ["TopMetal1", 868.44, 320.0], ["TopMetal1", 928.44, 320.0],
    ["TopMetal1", 988.44, 320.0], ["TopMetal1", 1048.44, 320.0], ["TopMetal1", 1108.44, 320.0], ["TopMetal1", 1168.44, 320.0],
    ["TopMetal1", 1228.44, 320.0], ["TopMetal1", 1288.44, 320.0], ["TopMetal1", 1348.44, 320.0], ["TopMetal1", 1408.44, 320.0],
    ["TopMetal1", 1468.44, 320.0], ["TopMetal1", 1528.44, 320.0], ["TopMetal1", 1588.44, 320.0], ["TopMetal1", 1648.44, 320.0],
    ["TopMetal1", 1708.44, 320.0], ["TopMetal1", 1768.44, 320.0], ["TopMetal1", 1828.44, 320.0], ["TopMetal1", 1888.44, 320.0],
    ["TopMetal1", 28.44, 955.0], ["TopMetal1", 88.44, 955.0], ["TopMetal1", 148.44, 955.0], ["TopMetal1", 208.44, 955.0],
    ["TopMetal1", 268.44, 955.0], ["TopMetal1", 328.44, 955.0], ["TopMetal1", 388.44, 955.0], ["TopMetal1", 448.44, 955.0],
    ["TopMetal1", 508.44, 955.0], ["TopMetal1", 568.44, 955.0], ["TopMetal1", 628.44, 955.0], ["TopMetal1", 688.44, 955.0],
    ["TopMetal1", 748.44, 955.0], ["TopMetal1", 808.44, 955.0], ["TopMetal1", 868.44, 955.0], ["TopMetal1", 928.44, 955.0],
    ["TopMetal1", 988.44, 955.0], ["TopMetal1", 1048.44, 955.0], ["TopMetal1", 1108.44, 955.0], ["TopMetal1", 1168.44, 955.0],
    ["TopMetal1", 1228.44, 955.0], ["TopMetal1", 1288.44, 955.0], ["TopMetal1", 1348.44, 955.0], ["TopMetal1", 1408.44, 955.0],
    ["TopMetal1", 1468.44, 955.0], ["TopMetal1", 1528.44, 955.0], ["TopMetal1", 1588.44, 955.0], ["TopMetal1", 1648.44, 955.0],
    ["TopMetal1", 1708.44, 955.0], ["TopMetal1", 1768.44, 955.0], ["TopMetal1", 1828.44, 955.0], ["TopMetal1", 1888.44, 955.0],
]

# The 7.60 ns grade since release 1.2. Release 1.7's cell and area goals follow the specification's size table: the
# first synthesis with the memory self-test and the layout of the first trial that met every layout bar, with room
# for the closing run's repair. The power goal is the bench workload's with the self-test idle.
[[goal]]
figure = "period_ns"
max = 7.60

[[goal]]
figure = "placed_cells"
max = 35800

[[goal]]
figure = "cell_area_um2"
max = 582000

[[goal]]
figure = "power_mw"
max = 43.0

[[goal]]
figure = "clock_power"
value = "clock_power_mw"

# Planted faults of STATUS.EDGE_PEAK's terms and of the version field; the bench must fail on each
[[fault]]
# set term
patch = "tests/faults/edge_peak_no_set.patch"
fails = "bench"

[[fault]]
# the threshold in the edge event (CR5-2)
patch = "tests/faults/edge_peak_no_threshold.patch"
fails = "bench"

[[fault]]
# clear term, bit 3 of the write
patch = "tests/faults/edge_peak_clear_any_write.patch"
fails = "bench"

[[fault]]
# hold term
patch = "tests/faults/edge_peak_no_hold.patch"
fails = "bench"

[[fault]]
# the write-1 race
patch = "tests/faults/edge_peak_clear_wins.patch"
fails = "bench"

[[fault]]
# read bit
patch = "tests/faults/edge_peak_read_bit.patch"
fails = "bench"

[[fault]]
# core reset of the event and the flag
patch = "tests/faults/edge_peak_no_reset.patch"
fails = "bench"

[[fault]]
# version field
patch = "tests/faults/version_03.patch"
fails = "bench"

# Planted faults of the memory self-test; the bench must fail on each
[[fault]]
# the SRAM models' enable timing check
patch = "tests/faults/bist_enable_drops_early.patch"
fails = "bench"

[[fault]]
# the SRAM models' clock net check
patch = "tests/faults/bist_clock_apart.patch"
fails = "bench"

[[fault]]
# the compare of a template collar
patch = "tests/faults/bist_no_compare.patch"
fails = "bench"

[[fault]]
# port B's read data in a spectrum collar
patch = "tests/faults/bist_port_b_unread.patch"
fails = "bench"

[[fault]]
# the start refused with the input enabled
patch = "tests/faults/bist_start_while_enabled.patch"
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

# The kit's extra rules run flat, one part to a core, and take almost two hours on this 2.4 mm2 layout, the latch-up
# part most of it. They are left out of the routine run as at a release of over 10,000 cells; a DRC run with them
# passed on the signed-off layout (run R9).
[decks]
extra_rules = false
