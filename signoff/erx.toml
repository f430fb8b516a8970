include = "signoff/erx.limits.toml"
design = "design.json"
# The port audit of the timing checks takes about 75 minutes at this size, past the default time-out.
patience = 2

# The final layout is the hold recovery stage's. A trial layout in another build folder can be
# judged with -D flow=build/FOLDER.
[vars]
flow = "build/recovery/flow"

[files]
synth = "build/flow/synth/erx.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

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

# GOALS
# Release 1.2's cell area (12,228.2 um2) and workload power (110.96 mW) plus the release 1.3
# logic. Synthesis gives 618.5 um2 more than for release 1.1, and a tenth more is allowed for
# the buffers and hold cells that layout adds to it. Outside the macros (82.9 mW) release
# 1.2 spent 28.1 mW, 1.42 uW for each of its 19,770 registers with their share of logic and
# clock tree; the 2,118 new registers add about 3.0 mW, and a tenth more is allowed as for
# area.
[[goal]]
figure = "cell_area_um2"
max = 12910

[[goal]]
figure = "power_mw"
max = 114.3

# HAND-OFF VIEWS
# The committed abstract and timing models of the release equal the ones make handoff builds.
[[rebuilt]]
committed = "views/erx.lef"
built = "build/handoff/erx.lef"

[[rebuilt]]
committed = "views/erx_SS.lib"
built = "build/handoff/erx_SS.lib"

[[rebuilt]]
committed = "views/erx_TT.lib"
built = "build/handoff/erx_TT.lib"

[[rebuilt]]
committed = "views/erx_FF.lib"
built = "build/handoff/erx_FF.lib"

[[rebuilt]]
committed = "views/erx_scan_chains.txt"
built = "build/handoff/erx_scan_chains.txt"

# Faults that the bench must catch: each is planted in a copy of the project and fails the bench check.
[[fault]]
patch = "tests/cases/faults/fence_count_every_cycle.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/ring_read_mask_shift.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/credit_reserve_short.patch"
fails = "bench"
