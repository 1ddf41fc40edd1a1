# outline
# The core stays that of release 1.0.1, because the chip has placed that outline and its pins. The utilization and
# aspect are the targets that the outline was derived from and that the floorplan check holds it to.
set core_width 188.352
set core_height 226.260
set utilization 0.52
set aspect 1.2
set die_margin 1.08

# strips and channels, um
set fclk_strip 12.0
set plane_strip 12.0
set pin_channel 8.0
set macro_halo 2.0
set macro_spacing 4.0

# the global placer may fill a pin channel to this percentage, which leaves the rest for hold buffers; after
# placement a channel may hold at most channel_limit of cells
set channel_density 30
set channel_limit 0.60

# signal layers
set min_signal_layer M1
set max_signal_layer M7
