# the partitions' timing views at each corner, beside the slow one that the
# make file names for synthesis and placement
set BLOCK_LIBS {}
foreach corner {slow fast} {
  dict set BLOCK_LIBS $corner [string map [list _slow.lib _$corner.lib] $::env(EXTRA_LIBS)]
}

# clock tree; clock wires are estimated on the layer that carries the trunks
set CLOCK_WIRE_LAYER M5
set CTS_BUFFERS {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
# The builder spends its skew limit on timing. At 80 ps it clocked one leaf of
# the row 3 weight bus 55 ps late, which broke the port-register window, so
# the limit is 40 ps.
set CTS_MAX_SKEW 40
set CTS_CLUSTER_SIZE 24
set CTS_CLUSTER_DIAMETER 40

# timing repair after the tree, at both corners
set SETUP_MARGIN 10
set HOLD_MARGIN 10
set HOLD_CELLS {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# global route: the share of each layer's tracks held back for the router.
# The horizontal layers keep less back than in the partition, because the
# weight and partial-sum buses turn out of the central channel into the 10 um
# row channels, and the partition's shares left 12 to 15 edges over capacity there.
set GRT_ADJUSTMENT {M2 0.3 M3 0.15 M4 0.1 M5 0.15 M6 0.1 M7 0.15}

# detailed route, always on four threads
set ROUTE_THREADS 4

# finishing
set FILL_CELLS {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
