include = "signoff/tqm_slice.limits.toml"
design = "designs/tqm_slice.json"
patience = 2

[files]
synth = "build/tqm_slice/1_synth.v"
odb = "build/tqm_slice/6_final.odb"
gds = "build/tqm_slice/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/tqm_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tqm_slice.sdc"]

# port budgets: every input comes from a station register of the spine and
# every output goes to one
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# memories
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement; the RTL ties scan outputs low"

# read tags
# The tag ports carry six bits for the largest ORT_DEPTH the plan allows (48).
# At ORT_DEPTH 16 the top two bits of an outgoing tag are always zero, and the
# slice never reads them on a returning one.
[[allow]]
what = "constant_output"
names = ["ar_tag[4]", "ar_tag[5]"]
reason = "read tags use four of their six bits at ORT_DEPTH 16"

[[allow]]
what = "unread_input"
names = ["r_tag[4]", "r_tag[5]"]
reason = "read tags use four of their six bits at ORT_DEPTH 16"
