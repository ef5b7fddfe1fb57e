# Clock tree options of the router

# Options that bound the tree's skew and aim its slew at the register pins, in
# the session's time unit; the router otherwise spends skew on paths inside the block
proc clock_tree_bounds {skew slew} {
    list -max_skew $skew -max_slew $slew
}
