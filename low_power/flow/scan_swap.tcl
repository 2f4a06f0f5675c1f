# Scan flop swap and clock gate test enables

source flow/scan_swap.tcl

# Put every clock gate's test enable on scan_en
# Synthesis ties the test enable of the gates it infers low. Shift must clock
# every flop, so each gate passes the clock while scan_en is high.
set connected 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] eq $scan_en} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_en
  incr connected
}
puts "connected the test enable of $connected clock gates to scan_en"

write_db $layout_dir/3_scan_swap.odb
write_def $layout_dir/3_scan_swap.def
