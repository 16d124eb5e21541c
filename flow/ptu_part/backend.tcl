# clock tree; clock wires are estimated on the layer that carries the trunks
set CLOCK_WIRE_LAYER M5
set CTS_BUFFERS {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set CTS_MAX_SKEW 30
set SRAM_CLOCK_PIN clk
set SRAM_CLOCK_BUFFER BUFx8_ASAP7_75t_R
set SRAM_CLOCK_LEVELS_UP 2

# timing repair after the tree, at both corners
set SETUP_MARGIN 10
# Port paths lose about 4 ps from global to detailed routes and sign-off reads
# them 6 ps below the flow's own extraction, so hold keeps 15 ps in hand.
# Shift paths start and end on one leaf and need less.
set HOLD_MARGIN 15
set SHIFT_HOLD_MARGIN 5
set HOLD_CELLS {HB*xp67_ASAP7_75t_*}
# hold repair mends only the ends that miss, by the layout tool's own option
source $::env(LAYOUT_HOOKS)/ptu_part.tcl

# global route: the share of each layer's tracks held back for the router
set GRT_ADJUSTMENT {M2 0.5 M3 0.15 M4 0.15 M5 0.15 M6 0.15}

# detailed route, always on four threads
set ROUTE_THREADS 4

# finishing
set FILL_CELLS {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# the requantizer's rounding stage, from its product register to the hidden
# byte, and the setup slack that it keeps for the change of its rounding
set ROUNDING_STAGE {u_requant/product* u_requant/hidden*}
set ROUNDING_CLOCK core_clk
set ROUNDING_RESERVE 300
