# Macro lookup

set macro_names {u_dly0 u_dly1 u_dly2 u_win0 u_lvl_a u_lvl_b u_lvl_c}

# Map each macro name to its instance, failing on a missing or unknown macro
proc find_macros {block} {
  global macro_names
  set found [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set matched 0
    foreach name $macro_names {
      if {[regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
        dict set found $name $inst
        set matched 1
      }
    }
    if {!$matched} {
      error "macro [$inst getName] has no place in the floorplan"
    }
  }
  foreach name $macro_names {
    if {![dict exists $found $name]} {
      error "no macro instance named $name"
    }
  }
  return $found
}

# Bounding box of a macro in microns
proc macro_box {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
