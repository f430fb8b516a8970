include = "signoff/erx.limits.toml"
design = "design.json"
# The port audit of the timing checks takes about 75 minutes at this size, past the default time-out.
patience = 2

# CI's check of the RTL against the synthesized netlist (--only rtl), on the placed DEF of
# make ci-flow, since CI builds no final layout. The equivalence tool proves the placed netlist
# against the synthesized one there, and gave no answer against the RTL on release 1.3.
[files]
synth = "build/flow/synth/erx.v"
def = "build/flow/place.def"

[[mode]]
name = "func"
sdc = ["constraints/erx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erx_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "registers are 32-bit words, so the two low byte-address bits select nothing"

[[allow]]
what = "unread_input"
names = ["cmd_data[4]", "cmd_data[5]", "cmd_data[6]", "cmd_data[7]", "cmd_data[29]", "cmd_data[30]", "cmd_data[31]", "cmd_data[88]", "cmd_data[89]", "cmd_data[90]", "cmd_data[91]", "cmd_data[92]", "cmd_data[93]", "cmd_data[94]", "cmd_data[95]", "cmd_data[103]", "cmd_data[111]", "cmd_data[112]", "cmd_data[113]", "cmd_data[114]", "cmd_data[115]", "cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cmd_data[120]", "cmd_data[121]", "cmd_data[122]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]", "cmd_data[126]", "cmd_data[127]"]
reason = "bits that no command format of the interface specification defines"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the block answers only OKAY and SLVERR, so bit 0 of each response is always 0"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_reset.u_core_reset_sync.first_stage", "u_clock_reset.u_core_reset_sync.rst_n_sync"]
modes = ["func"]
reason = "an asynchronous reset port; it reaches only its domain's two-stage synchronizer, which releases it on that domain's clock"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_clock_reset.u_host_reset_sync.first_stage", "u_clock_reset.u_host_reset_sync.rst_n_sync"]
modes = ["func"]
reason = "an asynchronous reset port; it reaches only its domain's two-stage synchronizer, which releases it on that domain's clock"

[[crossing]]
scheme = "reset"
from = ["cmd_rst_n"]
to = ["u_clock_reset.u_cmd_reset_sync.first_stage", "u_clock_reset.u_cmd_reset_sync.rst_n_sync"]
modes = ["func"]
reason = "an asynchronous reset port; it reaches only its domain's two-stage synchronizer, which releases it on that domain's clock"

