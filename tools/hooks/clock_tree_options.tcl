# The tree builder spends skew on timing unless a skew bound holds it, and aims its leaves at the
# libraries' 33 ps of slew, which costs a level; 60 ps at the slow corner stays near 45 ps at typical.
lappend clock_tree_options -max_skew 40 -max_slew 60
