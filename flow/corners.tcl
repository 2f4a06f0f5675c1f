# Timing corners

source flow/layout_views.tcl
set lib_dir $platform/lib/NLDM

# Read every flavor at each corner
# The layout stages load SS and FF together. The timing views load one corner
# a session, named in VIEW_CORNER. The SRAMs have one typical view, which
# serves every corner under the wider derate that the constraints give them.
set corners {ss ff}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners $::env(VIEW_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  set suffix [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
  }
  foreach macro {fakeram7_2048x39 fakeram_256x128 fakeram_256x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)
