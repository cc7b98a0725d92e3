# Flow settings of hint_mapper, by stage

# Kit and tools
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS = 6
export DESIGN = hint_mapper

# Synthesis
export SYNTH_SCRIPT = flow/synth.tcl

# Floorplan
export CORE_UTILIZATION = 53
export ASPECT_RATIO = 4
export WEST_ZONE_WIDTH = 80
export MACRO_HALO = 2
export FIELD_COLUMN_GAP = 4
export FIELD_ROW_GAP = 4
export FIELD_CHANNEL = 8
export FIELD_BACK_GAP = 4

# Turned field SRAMs failed the pin-access trial (DRT-0073), so the field
# stands upright. FIELD_ORIENT = turned repeats the trial.
export FIELD_ORIENT ?= upright
export FIELD_DENSITY = 35
export NODE_SRAM_OFFSET = 40
# The walker's area, in um from the east end of the field (cut at the die
# edge) and from the south edge, where placement puts the walker's registers
# east of the south node SRAM. A larger area also holds down the aggregator
# and cost it 125 ns of TNS.
export WALKER_X = 60 140
export WALKER_Y = 0 45
export WALKER_DENSITY = 60
export PIN_LAYER = M4
export TAP_DISTANCE = 25
export SCAN_SWAP_TCL ?= flow/scan_swap.tcl

# Power grid
export RAIL_PITCH = 0.54
export STRAP_PITCH = 5.4
export TOP_STRAP_PITCH = 21.6
export TOP_STRAP_WIDTH = 0.544
export TOP_CUT_PITCH = 0.34 0.08

# Placement
export PLACE_CORNERS = ss
export PLACE_DENSITY = 0.55
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export SCAN_STITCH_TCL ?= flow/scan_stitch.tcl
export FUNC_SDC ?= constraints/func.sdc
export OCV_DERATE = 0.05
export TYPICAL_ONLY_DERATE = 0.10
export ROUTING_LAYERS = M2-M7
export CLOCK_ROUTING_LAYERS = M4-M7
