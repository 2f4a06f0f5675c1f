# Scan flop swap

source flow/platform.tcl
read_db $layout_dir/2_power_grid.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# Hold scan inputs low until the chains are stitched
set tie_net [odb::dbNet_create $block scan_tie_lo]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie]
[$tie findITerm L] connect $tie_net

# Replace every DFFHQN by the SDFH of the same drive
# The masters differ in pin count, which dbInst swapMaster refuses, so each flop is
# rebuilt on its nets under its own name. SDFH has only QN, as DFFHQN does, so the
# chains invert.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] scan_swap_$swapped]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  [$scan_flop findITerm SI] connect $tie_net
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "swapped $swapped flops to SDFH"

# Report flops left without scan
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    puts "no scan twin: [$inst getName] ($name)"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

global_connect
write_db $layout_dir/3_scan_swap.odb
write_def $layout_dir/3_scan_swap.def
