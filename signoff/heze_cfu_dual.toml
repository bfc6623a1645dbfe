include = "signoff/heze_cfu_dual.limits.toml"
design = "build/dual/src/design.json"
patience = 6

# The design file and its sources are the frozen ones with the respin's patches and the derivative's own
# applied (make dual-source), so the paths name the copy under build/dual/src.

[files]
synth = "build/heze_cfu_dual/synth.v"
odb = "build/heze_cfu_dual/final.odb"
gds = "build/heze_cfu_dual/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/heze_cfu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/heze_cfu_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the flow after placement; the RTL ties scan_out low"

# SCAN AND SHIFT-MODE PORTS
# As in the base configuration.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["hit*"]
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["trig_*"]
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["rec_*"]
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_registers.ack"]
reason = "the four-phase request and acknowledge between pclk and clk, each through a two-flop cfu_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset.second_stage", "u_core_reset.second_stage"]
reason = "each domain's reset state reaches the other domain only through a two-flop cfu_sync, for assertion and release"

[[crossing]]
scheme = "qualified"
from = ["u_apb.access_wdata", "u_apb.access_write", "u_apb.address_word"]
gated_by = ["u_registers.u_req_sync.data_out"]
reason = "APB hold registers, loaded on the pclk edge at which the request rises and held until the acknowledge is seen; the core first reads them three clk edges after its synchronizer's first stage takes the request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_hold"]
gated_by = ["u_apb.u_ack_sync.data_out"]
reason = "core read-data hold register, loaded a clk edge before the acknowledge rises; the APB side reads it only after its synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "the core reset pin is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.first_stage", "u_apb_reset.second_stage"]
modes = ["func"]
reason = "the APB reset pin is asserted asynchronously and released through the two-flop reset synchronizer"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are word-aligned and the interface ignores address bits [1:0]"

[[allow]]
what = "unread_input"
names = ["apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "no writable register has a field above bit 25"

[[allow]]
what = "unread_input"
names = ["apb_enable"]
reason = "the slave captures the access in its setup cycle and answers after at least five wait states, always inside the access phase, so apb_enable carries nothing it needs"
