include = "signoff/charlock_cpe.limits.toml"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco1/synth.v"
def = "build/eco1/final/charlock_cpe.def"
gds = "build/eco1/final/charlock_cpe.gds"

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

[[extra_bench]]
top = "template_access_tb"
files = ["build/eco1/src/tests/template_access_tb.sv"]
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

# Release 1.3 keeps the goals of release 1.2, and bounds the change itself
[[goal]]
figure = "period_ns"
max = 7.60

[[goal]]
figure = "placed_cells"
max = 32000

[[goal]]
figure = "cell_area_um2"
max = 545000

[[goal]]
figure = "power_mw"
max = 42.5

[[goal]]
figure = "clock_power"
value = "clock_power_mw"

[[goal]]
figure = "cell_growth"
value = "cells_added - cells_removed"
max = 600

[[goal]]
figure = "cells_added"
max = 900

[[goal]]
figure = "removed"
value = "cells_removed"

[[goal]]
figure = "resized"
value = "cells_resized"

[[goal]]
figure = "rerouted"
value = "nets_rerouted"

# The change is made on the routed database of release 1.2. Removed are the cells of the replaced cones, added
# are the new flops and the statistics clock gate with its copies; every other start cell keeps its place, and the
# clock trees keep their cells and sinks.
[frozen]
start = "build/flow/final/charlock_cpe.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_line_stats.*",
    "u_peak.amp_saturated_q*",
    "u_regs.amp_saturated_flag*",
    # Removed cells, written by eco/frozen_except.py from the patch plan
    "fanout24884",
    "fanout24885",
    "u_regs._0626_",
    "u_regs._0627_",
    "u_regs._0628_",
    "u_regs._0629_",
    "u_regs._0630_",
    "u_regs._0675_",
    "u_regs._0676_",
    "u_regs._0677_",
    "u_regs._0678_",
    "u_regs._0679_",
    "u_regs._0680_",
    "u_regs._0681_",
    "u_regs._0686_",
    "u_regs._0689_",
    "u_regs._0690_",
    "u_regs._0693_",
    "u_regs._0696_",
    "u_regs._0699_",
    "u_regs._0700_",
    "u_regs._0701_",
    "u_regs._0703_",
    "u_regs._0704_",
    "u_regs._0710_",
    "u_regs._0711_",
    "u_regs._0712_",
    "u_regs._0717_",
    "u_regs._0718_",
    "u_regs._0719_",
    "u_regs._0720_",
    "u_regs._0721_",
    "u_regs._0726_",
    "u_regs._0727_",
    "u_regs._0728_",
    "u_regs._0729_",
    "u_regs._0730_",
    "u_regs._0731_",
    "u_regs._0734_",
    "u_regs._0735_",
    "u_regs._0737_",
    "u_regs._0738_",
    "u_regs._0741_",
    "u_regs._0745_",
    "u_regs._0746_",
    "u_regs._0747_",
    "u_regs._0748_",
    "u_regs._0749_",
    "u_regs._0750_",
    "u_regs._0753_",
    "u_regs._0754_",
    "u_regs._0755_",
    "u_regs._0756_",
    "u_regs._0757_",
    "u_regs._0758_",
    "u_regs._0759_",
    "u_regs._0762_",
    "u_regs._0763_",
    "u_regs._0764_",
    "u_regs._0765_",
    "u_regs._0766_",
    "u_regs._0767_",
    "u_regs._0768_",
    "u_regs._0771_",
    "u_regs._0772_",
    "u_regs._0773_",
    "u_regs._0776_",
    "u_regs._0777_",
    "u_regs._0778_",
    "u_regs._0781_",
    "u_regs._0782_",
    "u_regs._0783_",
    "u_regs._0786_",
    "u_regs._0787_",
    "u_regs._0788_",
    "u_regs._0791_",
    "u_regs._0792_",
    "u_regs._0793_",
    "u_regs._0796_",
    "u_regs._0829_",
    "u_regs._0830_",
    "u_regs._0831_",
    "u_regs._0833_",
    "u_regs._0834_",
    "u_regs._0835_",
    "u_regs._0836_",
    "u_regs._0837_",
    "u_regs._0838_",
    "u_regs._0839_",
    "u_regs._0840_",
    "u_regs._0843_",
    "u_regs._0844_",
    "u_regs._0845_",
    "u_regs._0848_",
    "u_regs._0849_",
    "u_regs._0852_",
    "u_regs._0853_",
    "u_regs._0854_",
    "u_regs._0855_",
    "u_regs._0858_",
    "u_regs._0859_",
    "u_regs._0860_",
    "u_regs._0861_",
    "u_regs._0863_",
    "u_regs._0864_",
    "u_regs._0867_",
    "u_regs._0868_",
    "u_regs._0869_",
    "u_regs._1137_",
    "u_regs._1138_",
    "u_regs._1139_",
    "u_regs._1140_",
    # End of removed cells
]
reason = "a functional change: the new flops and the statistics gate with its copies join the clk tree, and the cells of the replaced cones go"

# The kit's extra rules run flat, one part to a core, and take almost two hours on this 2.4 mm2 layout, the latch-up
# part most of it. They are left out of the routine run as at a release of over 10,000 cells; a DRC run with them
# passed on the signed-off layout (run R9).
[decks]
extra_rules = false
