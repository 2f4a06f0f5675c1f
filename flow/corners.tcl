# Slow and fast corners

source flow/layout_views.tcl
set lib_dir $platform/lib/NLDM

# Read every flavor at both corners
# The SRAMs have one typical view, which serves both corners under the wider
# derate that the constraints give them.
define_corners ss ff
foreach {corner suffix} {ss SS ff FF} {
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
