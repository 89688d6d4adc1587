include = "signoff/parma_tqm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/parma_tqm/1_synth.v"
odb = "build/parma_tqm/6_final.odb"
gds = "build/parma_tqm/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/parma_tqm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/parma_tqm.sdc"]

# port budgets beside the specification's
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks and resets: drive only, since their timing is set by the clocks and
# the reset bounds
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx4_ASAP7_75t_R"

# memories and the hardened slice
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "tqm_slice"
lef = "build/tqm_slice/views/tqm_slice.lef"
gds = "build/tqm_slice/6_final.gds"
lib = { slow = "build/tqm_slice/views/tqm_slice_SS.lib", typical = "build/tqm_slice/views/tqm_slice_TT.lib", fast = "build/tqm_slice/views/tqm_slice_FF.lib" }

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asynchronous input with its own synchroniser in the south band"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset, asynchronous input with its own synchroniser in the APB bridge"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_apb_bridge.request", "u_spine.u_registers.acknowledge"]
reason = "APB access handshake: the bridge's request level and the register block's acknowledge level, each through a two-stage synchroniser in the other clock's domain"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_apb_bridge.request_write", "u_spine.u_apb_bridge.request_address", "u_spine.u_apb_bridge.request_wdata"]
reason = "the bridge holds direction, address and write data from before it raises the request until the acknowledge returns; the register block captures them on its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_registers.response_error", "u_spine.u_registers.response_rdata"]
reason = "the register block holds the response with its acknowledge until the request falls; the bridge captures it on its synchronised acknowledge"

[[crossing]]
scheme = "static"
from = ["g_slice[*].u_slice.ar_tag[4]", "g_slice[*].u_slice.ar_tag[5]"]
reason = "read tag bits 5:4 are zero in every slice, since the ORT index has 4 bits at ORT_DEPTH 16; the slice drives them from tie cells, so its timing view gives them no clock"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement; the RTL ties scan outputs low"

# port bits that the interface fixes
# Ring bursts are 64-byte aligned, so the six low bits of both burst
# addresses are always zero.
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "ring bursts are 64-byte aligned, so the six low address bits are zero"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-wide and the byte address's bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "OKAY and EXOKAY both succeed, so bit 1 alone tells a failed response"
