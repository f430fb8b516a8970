include = "signoff/erx.limits.toml"
# Release 1.1: the functional ECO on the routed release 1.0 database, from the patched copy
# that make eco-source builds.
design = "build/eco1/src/design.json"
# The port audit of the timing checks takes about 75 minutes at this size, past the default time-out.
patience = 2

# A trial layout in another build folder can be judged with -D flow=build/FOLDER.
[vars]
flow = "build/eco1/flow"

[files]
synth = "$flow/synth/erx.v"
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
model = ["build/eco1/src/tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco1/src/tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco1/src/tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco1/src/tb/macros/fakeregfile_64x64.v"]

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

# FROZEN
# The ECO places new cells around the released ones and routes only nets whose pins changed or
# moved. The exceptions are the cells that it removes or resizes, the new flops on the clock
# trees, and the fill it takes out (listed by scripts/eco_frozen.py from the ECO's report).
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 is a functional ECO on release 1.0; only its own cells may differ"
# exceptions: written by scripts/eco_frozen.py from build/eco1/flow/reports/eco_changes.tsv
except = [
    "_064798_",
    "_069503_",
    "_069514_",
    "_069515_",
    "_069544_",
    "_069545_",
    "_069547_",
    "_069548_",
    "_069549_",
    "_069564_",
    "_075292_",
    "_075294_",
    "_075301_",
    "_075302_",
    "_075504_",
    "_075505_",
    "_076735_",
    "_076736_",
    "_077359_",
    "_077360_",
    "_077362_",
    "_077378_",
    "_077382_",
    "_077383_",
    "_077396_",
    "_077399_",
    "_077402_",
    "_077409_",
    "_077426_",
    "_077436_",
    "_079218_",
    "_079219_",
    "_079224_",
    "_079239_",
    "_079241_",
    "_079242_",
    "_079243_",
    "_079244_",
    "_079269_",
    "_079271_",
    "_079273_",
    "_079280_",
    "_079281_",
    "_079305_",
    "_079306_",
    "_079307_",
    "_079309_",
    "_079310_",
    "_079311_",
    "_079316_",
    "_079317_",
    "_079318_",
    "_079319_",
    "_079335_",
    "_079336_",
    "_079338_",
    "_079339_",
    "_079340_",
    "_079341_",
    "_079353_",
    "_079354_",
    "_079359_",
    "_079361_",
    "_079363_",
    "_079365_",
    "_079366_",
    "_079367_",
    "_079368_",
    "_079369_",
    "_079370_",
    "_079372_",
    "_079376_",
    "_079380_",
    "_079381_",
    "_079382_",
    "_079385_",
    "_079386_",
    "_079410_",
    "_079412_",
    "_079413_",
    "_079446_",
    "_079448_",
    "_079449_",
    "_079450_",
    "_079451_",
    "_079464_",
    "_079465_",
    "_079466_",
    "_079476_",
    "_079477_",
    "_079478_",
    "_079479_",
    "_079482_",
    "_079483_",
    "_079484_",
    "_081454_",
    "_081634_",
    "_081819_",
    "_082259_",
    "_082264_",
    "_082267_",
    "_082269_",
    "_082289_",
    "_082295_",
    "_082301_",
    "_082308_",
    "_084538_",
    "_084539_",
    "_084543_",
    "_084546_",
    "_084638_",
    "_087513_",
    "_087514_",
    "_087520_",
    "_087530_",
    "_087864_",
    "output10740",
    "u_cmd_event.u_registers.count_high[100]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_high[101]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_high[102]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_high[103]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_high[104]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_high[105]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_high[106]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_high[107]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_high[108]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_high[109]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_high[110]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_high[111]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_high[96]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_high[97]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_high[98]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_high[99]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_low[100]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_low[101]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_low[102]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_low[103]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_low[104]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_low[105]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_low[106]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_low[107]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_low[108]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_low[109]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_low[110]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_low[111]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_low[96]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_low[97]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_low[98]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_low[99]$_DFFE_PP_",
    "u_cmd_event.u_registers.count_pulse[6]$_DFF_P_",
    "u_cmd_event.u_registers.low_full[6]$_DFFE_PP_",
    "u_place.cnt_ring_discard$_DFF_P_",
]
# end of exceptions

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/eco1/erx.lef"
built = "build/eco1/handoff/erx.lef"

[[rebuilt]]
committed = "views/eco1/erx_SS.lib"
built = "build/eco1/handoff/erx_SS.lib"

[[rebuilt]]
committed = "views/eco1/erx_TT.lib"
built = "build/eco1/handoff/erx_TT.lib"

[[rebuilt]]
committed = "views/eco1/erx_FF.lib"
built = "build/eco1/handoff/erx_FF.lib"
