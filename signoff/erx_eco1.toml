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
    "_063765_",
    "_064798_",
    "_065054_",
    "_068448_",
    "_068449_",
    "_069704_",
    "_069731_",
    "_069734_",
    "_069735_",
    "_069737_",
    "_069740_",
    "_069749_",
    "_075302_",
    "_075364_",
    "_075502_",
    "_075505_",
    "_076620_",
    "_076642_",
    "_076645_",
    "_076650_",
    "_076664_",
    "_076677_",
    "_076735_",
    "_076736_",
    "_077359_",
    "_077360_",
    "_077361_",
    "_077362_",
    "_077366_",
    "_077367_",
    "_077369_",
    "_077370_",
    "_077377_",
    "_077380_",
    "_077381_",
    "_077382_",
    "_077383_",
    "_077385_",
    "_077386_",
    "_077388_",
    "_077389_",
    "_077396_",
    "_077402_",
    "_077403_",
    "_077404_",
    "_077405_",
    "_077406_",
    "_077409_",
    "_077412_",
    "_077413_",
    "_077414_",
    "_077415_",
    "_077416_",
    "_077419_",
    "_077420_",
    "_077421_",
    "_077422_",
    "_077423_",
    "_077427_",
    "_077436_",
    "_077439_",
    "_077440_",
    "_077441_",
    "_077442_",
    "_077443_",
    "_077444_",
    "_077446_",
    "_079112_",
    "_079155_",
    "_079159_",
    "_079160_",
    "_079168_",
    "_079175_",
    "_079179_",
    "_079180_",
    "_079183_",
    "_079186_",
    "_079188_",
    "_079199_",
    "_079200_",
    "_079218_",
    "_079219_",
    "_079221_",
    "_079225_",
    "_079226_",
    "_079230_",
    "_079233_",
    "_079239_",
    "_079241_",
    "_079243_",
    "_079247_",
    "_079249_",
    "_079253_",
    "_079255_",
    "_079257_",
    "_079258_",
    "_079259_",
    "_079262_",
    "_079263_",
    "_079264_",
    "_079267_",
    "_079268_",
    "_079269_",
    "_079270_",
    "_079533_",
    "_079538_",
    "_079540_",
    "_081289_",
    "_081634_",
    "_082250_",
    "_082251_",
    "_082252_",
    "_082253_",
    "_082254_",
    "_082255_",
    "_082256_",
    "_082257_",
    "_082259_",
    "_082262_",
    "_082267_",
    "_082268_",
    "_082269_",
    "_082288_",
    "_082290_",
    "_082295_",
    "_082300_",
    "_082301_",
    "_082306_",
    "_082309_",
    "_082311_",
    "_084351_",
    "_084352_",
    "_084353_",
    "_084354_",
    "_084355_",
    "_084356_",
    "_084357_",
    "_084358_",
    "_084359_",
    "_084360_",
    "_084362_",
    "_084363_",
    "_084364_",
    "_084365_",
    "_084366_",
    "_084370_",
    "_084372_",
    "_084374_",
    "_084376_",
    "_084515_",
    "_084518_",
    "_084520_",
    "_084538_",
    "_084539_",
    "_084543_",
    "_084546_",
    "_084547_",
    "_084550_",
    "_084552_",
    "_084553_",
    "_084554_",
    "_084556_",
    "_084559_",
    "_084560_",
    "_084561_",
    "_084562_",
    "_084565_",
    "_084566_",
    "_084567_",
    "_084568_",
    "_084571_",
    "_084572_",
    "_084574_",
    "_084576_",
    "_084579_",
    "_084580_",
    "_084583_",
    "_084584_",
    "_084585_",
    "_084586_",
    "_084588_",
    "_084589_",
    "_084590_",
    "_084592_",
    "_084593_",
    "_084596_",
    "_084597_",
    "_084598_",
    "_084600_",
    "_084601_",
    "_084602_",
    "_084603_",
    "_084604_",
    "_084606_",
    "_084608_",
    "_084609_",
    "_084610_",
    "_084612_",
    "_084615_",
    "_084616_",
    "_084617_",
    "_084618_",
    "_084621_",
    "_084624_",
    "_084625_",
    "_084626_",
    "_084630_",
    "_084631_",
    "_084632_",
    "_084634_",
    "_084635_",
    "_084636_",
    "_084638_",
    "_084639_",
    "_084640_",
    "_084642_",
    "_084643_",
    "_084644_",
    "_084647_",
    "_084648_",
    "_084649_",
    "_084650_",
    "_087228_",
    "_087511_",
    "_087517_",
    "_087519_",
    "_087520_",
    "_087525_",
    "_087532_",
    "_087799_",
    "_087802_",
    "_088467_",
    "_089256_",
    "_089257_",
    "_089259_",
    "_089260_",
    "_089262_",
    "_089263_",
    "_089265_",
    "output10733",
    "rebuffer10913",
    "rebuffer10927",
    "rebuffer12236",
    "rebuffer1631",
    "rebuffer3869",
    "rebuffer4191",
    "rebuffer8278",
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
    "u_cmd_event.u_registers.global_index[1]$_DFFE_PP_",
    "u_cmd_event.u_registers.low_full[6]$_DFFE_PP_",
    "u_place.cnt_ring_discard$_DFF_P_",
    "u_place.u_open_lines.shared_line$_DFFE_PP_",
]
# end of exceptions

# ECO TARGETS
# Derived from the patched synthesis taken into the 1.0 database, before placement and
# routing: the netlist step brings 674 cells and removes 244, and 1,350 nets change pins
# (run record of the ECO). Repair may add a tenth more cells, a removed cell's name may come
# back elsewhere on a new cell, and the router may move neighbouring wires to make way.
[[goal]]
figure = "cells_added"
max = 750

[[goal]]
figure = "cells_removed"
max = 270

[[goal]]
figure = "cells_moved"
max = 25

[[goal]]
figure = "nets_rerouted"
max = 2000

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
