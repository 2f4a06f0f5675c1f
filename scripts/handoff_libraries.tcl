# Kit libraries and the set

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Ignore the output pins' timing groups
# The kit's output pins carry timing groups that the timer does not read
# (STA-1212), one message for each pin.
suppress_msg 1212

# Read one kit library of a corner
# The sequential libraries come from copies whose clock gate arcs carry no when
# condition, so that a gate held open by scan_en still passes the clock.
proc read_kit_library {family vt corner} {
  set suffix [string toupper $corner]
  switch $family {
    INVBUF {set path $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz}
    SEQ {set path $::env(CHECK_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib}
    default {set path $::lib_dir/asap7sc7p5t_${family}_${vt}_${suffix}_nldm_211120.lib.gz}
  }
  read_liberty $path
}

# Read every library of a corner, then the set's netlist and a mode's constraints
proc read_set {set_dir top mode corner} {
  foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      read_kit_library $family $vt $corner
    }
  }
  foreach macro {fakeram7_2048x39 fakeram_256x128 fakeram_256x64} {
    read_liberty $::lib_dir/$macro.lib
  }
  read_verilog $set_dir/$top.v
  link_design $top
  read_sdc $set_dir/${top}_$mode.sdc
}
