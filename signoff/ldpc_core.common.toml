design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/ldpc_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_core_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
# run-time view with pins that reach the router once turned (flow/views/macro_lef.py)
lef = "$build/views/fakeram7_256x256.lef"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeregfile_64x64"
# run-time view with pins that reach the router once turned (flow/views/macro_lef.py)
lef = "$build/views/fakeregfile_64x64.lef"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into chains after synthesis"

# scan ports in functional mode: half a clk period on each side of the pin
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"
