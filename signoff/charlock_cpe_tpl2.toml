include = "signoff/charlock_cpe_tpl2.limits.toml"
design = "designs/charlock_cpe_tpl2.json"
patience = 4

[files]
synth = "build/tpl2/synth.v"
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

# Goals of the derivative: the 7.60 ns grade; cells and area at most release 1.8's closing figures, since two
# collars, half the template observe trees and two SRAMs' pin registers go; power with 0.75 mW more for the
# larger SRAM's reads (91.83 against 68.90 pJ, one read every four cycles at 7.60 ns)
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

[decks]
extra_rules = false
