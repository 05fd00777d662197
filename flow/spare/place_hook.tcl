# The spare groups come first, so that the stitch finds their flops and leaves them off the chains.
source flow/spare/spare_cells.tcl
source flow/scan_stitch.tcl
