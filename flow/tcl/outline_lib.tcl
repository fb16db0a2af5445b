# ----------------------------------------------------------------------
# outline_lib.tcl    Outline and grid queries for both levels
# ----------------------------------------------------------------------

# Size in um of the first MACRO of a LEF file
proc outline_macro_size { lef } {
  set handle [open $lef]
  set text [read $handle]
  close $handle
  if { ![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height] } {
    utl::error FLW 911 "no SIZE in $lef"
  }
  return [list $width $height]
}

proc outline_site { db } {
  foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if { $site ne "NULL" } {
      return $site
    }
  }
  utl::error FLW 912 "site $::env(PLACE_SITE) not found"
}

proc outline_gcd { a b } {
  while { $b != 0 } {
    set t [expr { $a % $b }]
    set a $b
    set b $t
  }
  return $a
}

proc outline_lcm { a b } {
  return [expr { $a / [outline_gcd $a $b] * $b }]
}

# Horizontal grid in dbu on which a partition edge keeps the site and the
# tracks of the pin layers (the vertical layers among LLR_PIN_LAYERS) in step
proc outline_grid { db } {
  set tech [$db getTech]
  set grid [[outline_site $db] getWidth]
  foreach name $::env(LLR_PIN_LAYERS) {
    set layer [$tech findLayer $name]
    set grid [outline_lcm $grid [$layer getPitchX]]
  }
  return $grid
}

proc outline_ceil { value step } {
  return [expr { int(ceil(double($value) / $step)) * $step }]
}

# Slice outline in dbu, from the partition's and the bank's LEF sizes:
# partitions abut in one row over the south strip, each bank pair sits
# over its partition across the store channel, and the north strip
# closes the outline. Heights step on a grid that keeps rows and the
# banks' M4 pins on their tracks.
proc outline_slice_plan { db block } {
  set dbu  [$block getDbUnitsPerMicron]
  set tech [$db getTech]
  set port [$db findMaster llr_port]
  set bank [$db findMaster $::env(LLR_BANK_MASTER)]
  set row  [[outline_site $db] getHeight]
  set step [outline_lcm $row [[$tech findLayer M4] getPitchY]]

  set count 0
  foreach inst [$block getInsts] {
    if { [$inst getMaster] eq $port } {
      incr count
    }
  }

  set plan [dict create]
  dict set plan ports        $count
  dict set plan port_width   [$port getWidth]
  dict set plan port_height  [$port getHeight]
  dict set plan bank_width   [$bank getWidth]
  dict set plan bank_height  [$bank getHeight]
  dict set plan margin       [expr { 2 * $row }]
  dict set plan port_y       [outline_ceil [expr { $::env(LLR_SOUTH_STRIP) * $dbu }] $step]
  dict set plan bank_y       [outline_ceil [expr { [dict get $plan port_y] + [$port getHeight] \
                                 + $::env(LLR_STORE_CHANNEL) * $dbu }] $step]
  dict set plan die_width    [expr { $count * [$port getWidth] }]
  dict set plan die_height   [outline_ceil [expr { [dict get $plan bank_y] + [$bank getHeight] \
                                 + $::env(LLR_NORTH_STRIP) * $dbu }] $step]
  dict set plan bank_channel [expr { [$port getWidth] - 2 * [$bank getWidth] }]
  return $plan
}
