# Timing views of one corner

# Read the cells of handoff_corner, the macros' typical view at every corner
# The platform ships the FF SIMPLE library twice under one library name, so the copy dated 250407 is left out.
# The sequential cells come from the run-time copies beside the views, whose clock gates pass the clock in shift.
foreach tag [dict keys $vt_flavours] {
  foreach file [cell_libs $tag $handoff_corner] {
    if {[string match *_250407.lib* $file]} continue
    if {[string match *_SEQ_* [file tail $file]]} {
      set file $::env(HANDOFF_LIBERTY_DIR)/[file tail $file]
    }
    read_liberty $file
  }
}
foreach file $macro_libs {
  read_liberty $file
}
