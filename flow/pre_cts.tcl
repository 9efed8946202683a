# Ahead of the clock tree

source flow/reset_trees.tcl
source flow/scan_enable_tree.tcl

# The tree builder drops the clock pins of flops that stand on one point, so the
# moved cells are legalized first.
detailed_placement
