# ----------------------------------------------------------------------
# stream_nets.tcl    Nets of the core stream from the slice's ports to
#                    the partitions' pins
# ----------------------------------------------------------------------
# The constraints split each core stream input (sw_valid, sw_data, sw_sop,
# sw_eop, sw_bytes) between the levels for setup, and give its hold to
# the partition alone, next to the capture registers' clock insertion
# (constraints document, core stream). The slice's repair of the tree and
# global-routing steps nevertheless buffered these nets for hold on the
# placement and global-route estimates: in release run 2, 500 of the
# 2,112 stream inputs carried 57.9 ps of the slice's hold buffers at FF
# (108.1 ps at SS) where sign-off's extraction, without them, read at
# least +2.2 ps of hold slack at FF, and flat timing missed setup by
# 39.6 ps on a path with those buffers and the partition's own.
#
# stream_nets returns the nets from each such port through its buffers
# to the partition's pin. The tree step marks them dont_touch, so that
# the estimates' repairs leave them, and the ECO takes the mark off
# before its hold fix on the extracted parasitics, which buffers a real
# miss at the partition's pin.

proc stream_nets { block } {
  set nets {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "INPUT"
         || ![regexp {^sw_(valid|data|sop|eop|bytes)_[0-9]+} [$bterm getName]] } {
      continue
    }
    set net [$bterm getNet]
    set seen 0
    while { $net ne "NULL" && $seen < 8 } {
      incr seen
      lappend nets $net
      # Follow a single buffer load; stop at the partition's pin
      set loads [lmap iterm [$net getITerms] {
        if { [$iterm isInputSignal] } { set iterm } else { continue }
      }]
      if { [llength $loads] != 1 } {
        break
      }
      set inst   [[lindex $loads 0] getInst]
      set master [$inst getMaster]
      if { [$master isBlock] || ![string match "BUF*" [$master getName]] } {
        break
      }
      set net "NULL"
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } {
          set net [$iterm getNet]
        }
      }
    }
  }
  return $nets
}
