# Clock tree hook of laypnr, for the clock stage of each level

# The tree builder spends skew on timing unless a bound is given.
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}
