# The tree is built without looking at the data paths: with the clock gate copies a timing-driven
# build takes far longer for no earlier tree, and setup repair after the tree has room.
lappend clock_tree_options -max_skew $clock_skew_bound -max_slew $clock_slew_bound -no_timing

# trunk layers
set_net_routing -layers [join $trunk_layers -] [get_nets $clock_trunk_nets]
