# DESIGN
export DESIGN_NAME   = erx
export PLATFORM      = asap7
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)
export ASAP7_USE_VT  = RVT LVT SLVT
export LIB_CORNER    = SS
export MACRO_NAMES   = fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_64x64

# SYNTHESIS
export SLVT_MAX_PERCENT = 32

# FLOORPLAN
# The outline was fixed at the RTL freeze, in um (specification, RTL freeze). The floorplan
# only reports the utilization that the synthesized cells and macros give in it.
export DIE_AREA   = 0 0 267.84 168.48
export CORE_AREA  = 2.16 2.16 265.68 166.32
export PLACE_SITE = asap7sc7p5t

# MACROS
# Channels between macros are closed or at least this wide, so that every row piece gets a tap.
export MACRO_PLACE_CHANNEL = 10 10
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export MACRO_ORIENTATIONS  = R0 MY

# PINS
# Vertical layers for the north and south edges, and the pin pitch on the south edge.
export IO_PLACER_V   = M3 M5 M7
export IO_PIN_PITCH  = 0.2

# TAPS
export TAP_CELL_NAME    = TAPCELL_ASAP7_75t_R
export TAPCELL_DISTANCE = 25

# POWER GRID
export PDN_TCL        = flow/pdn.tcl
export PDN_PIN_LAYER  = M9

# PLACEMENT
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# SCAN
export SCAN_CHAIN_COUNT = 8

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MAX_SUPPLY_LAYER  = M9

# CORNERS AND MODES
# Repair times setup and hold at SS and FF in both modes; the macros have one view for both.
export FAST_LIB_CORNER = FF
export SHIFT_SDC_FILE  = constraints/erx_shift.sdc

# CELLS AFTER PLACEMENT
# The platform's weak cells stay barred, but for the delay cells that hold repair needs.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7*
export HOLD_CELLS     = HB*xp67_ASAP7*

# PORT BUFFERS
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R

# CLOCK TREE
# Clock wires are estimated on M5 and trunks routed on M5 to M7. The divider register and
# its inverter take fast cells, so that the divided trees can stay short.
export CLOCK_WIRE_LAYER      = M5
export MIN_CLK_ROUTING_LAYER = M5
export CTS_BUF_LIST          = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                               BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export DIVIDER_REGISTER      = DFFHQNx2_ASAP7_75t_SL
export DIVIDER_INVERTER      = INVx2_ASAP7_75t_SL
export DIVIDER_CLOCK_BUFFER  = BUFx4_ASAP7_75t_SL
export SCAN_CLOCK_BUFFER     = BUFx6f_ASAP7_75t_SL
export SCAN_CLOCK_INVERTER   = INVx4_ASAP7_75t_SL

# TIMING REPAIR
# Slack kept in hand, in ps, at every repair after the tree. Routing and sign-off's own
# extraction take 5 to 8 ps of hold, and the block keeps 10 ps at sign-off for the top.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN  = 20

# GLOBAL ROUTE
export ROUTING_LAYER_ADJUSTMENT = 0.25

# FILL AND GDS
export FILL_CELLS      = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                         FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
# The fakeram and fakeregfile macros have no layout.
export GDS_ALLOW_EMPTY = fake.*
