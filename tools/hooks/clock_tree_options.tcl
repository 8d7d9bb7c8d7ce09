# The skew and slew bounds come from the flow settings. Leaves aimed at the libraries' 33 ps of
# slew cost a level, and 60 ps at the slow corner stays near 45 ps at typical. The tree is built
# without looking at the data paths: with the clock gate copies a timing-driven build took 217 s
# for no earlier tree, and setup repair after the tree has ample room.
lappend clock_tree_options -max_skew $clock_skew_bound -max_slew $clock_slew_bound -no_timing

# trunk layers
# Keeps the long trunk wires on M6 and M7, the widest-pitch layers that the block routes on.
set_net_routing -layers M6-M7 [get_nets $clock_trunk_nets]
