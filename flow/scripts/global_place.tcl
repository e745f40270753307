# Global placement, then scan chains stitched by location

source $::env(SCRIPTS_DIR)/load.tcl
set ::scan_en_free 1
read_constraints $::env(SDC_FILE)

flow_hook global_place
# The placer's own repair passes run at overflows of 0.3 and 0.18, before the cells settle. At
# the top they kept 13,468 buffers, 38% more cell area, and later repairs took few of them out
# (run 055), so they are not kept, and repair starts from the legal placement.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

source $::env(SCRIPTS_DIR)/scan_stitch.tcl
check_constrained

save_stage 1
