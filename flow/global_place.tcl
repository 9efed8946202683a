# After the first global placement
source flow/scan_stitch.tcl
source flow/tie_share.tcl
