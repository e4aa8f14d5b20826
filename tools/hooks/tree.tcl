# ----------------------------------------------------------------------------
# tree.tcl  laypnr options of the clock tree builder
# ----------------------------------------------------------------------------

# The tree builder spends skew on timing unless a limit bounds it.
lappend ::tree_options -max_skew $::tree(max_skew)
