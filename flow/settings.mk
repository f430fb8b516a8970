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
# Cells and macros over the core, in percent, and the core's height over its width (1.6:1).
export CORE_UTILIZATION  = 54
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN       = 2.16
export PLACE_SITE        = asap7sc7p5t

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
