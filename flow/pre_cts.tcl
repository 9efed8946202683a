# Ahead of the clock tree

source flow/reset_trees.tcl
source flow/scan_enable_tree.tcl

# scan_clk input buffer
# In shift mode every tree hangs from scan_clk, whose input buffer (a buf_2 from
# port buffering) drove the five clock muxes over 2.3 mm of wire (279 fF, 0.88 ns
# of slew). With the mux's own delay at that slew it added 0.99 ns to every
# domain's insertion delay. It is sized up to the largest buffer.
set scan_clk_net [[[ord::get_db_block] findBTerm scan_clk] getNet]
set scan_clk_buffers 0
foreach iterm [$scan_clk_net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        error "scan_clk drives [$inst getName] directly"
    }
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    incr scan_clk_buffers
}
if {$scan_clk_buffers != 1} { error "scan_clk drives $scan_clk_buffers cells, one input buffer expected" }

# The tree builder drops the clock pins of flops that stand on one point, so the
# moved cells are legalized first.
detailed_placement
