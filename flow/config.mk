# design
export DESIGN := atoll_tc
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export MACROS := fakeram7_128x64 fakeram7_64x256 fakeram7_64x28
export SITE := asap7sc7p5t
export VT_TAGS := R L SL
# DFFHQx4 has no scan twin, and latches, negative-edge and set-reset flops stay out; scan flops come after the floorplan
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*

# floorplan
# die in um once the RTL is frozen; left empty, it follows the netlist, never below the planned size
export DIE_WIDTH :=
export DIE_HEIGHT :=
export PLANNED_DIE_WIDTH := 186.732
export PLANNED_DIE_HEIGHT := 124.47
export CORE_MARGIN := 1.35
export WEST_COLUMN := 40.0
export MACRO_HALO := 2.0
export PIN_CHANNEL := 4.0
export TAP_DISTANCE := 25
export TAP_CELL := TAPCELL_ASAP7_75t_R
export UTILIZATION_TARGET := 54

# routing
export SIGNAL_LAYERS := M2-M7
export CLOCK_LAYERS := M4-M7
export PIN_LAYER_HORIZONTAL := M4
export PIN_LAYER_VERTICAL := M5

# scan: the clock of each chain, scan_in[k] to scan_out[k]
export SCAN_CHAIN_CLOCKS := core_clk core_clk core_clk cfg_clk rx_clk_a rx_clk_b rx_clk_i tx_clk
export SCAN_GATE_CELL := AND2x2_ASAP7_75t_R

# placement
export PLACE_DENSITY := 0.62
export PLACE_SEED := 1
