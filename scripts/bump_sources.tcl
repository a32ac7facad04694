# dcg bump feed points

read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set pitch 50.0
set pad 16.0

# Collect each rail's M9 straps
set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {![llength [dict get $straps $name]]} {
    error "bump_sources: $name has no M9 straps"
  }
}

# Place each rail's bumps on a 50 um grid
# VDD bumps sit at odd multiples of 25 um and VSS bumps at even ones, so the
# two rails form a checkerboard. A bump moves sideways onto the nearest strap
# of its rail, since the straps stand 20 um apart and a 16 um pad can miss one.
set output [open $::env(BUMP_TOML) w]
puts $output "# Feed points of the top's bumps, written by scripts/bump_sources.tcl from the power grid"
puts $output "\[power\]"
foreach {name start} {VDD 25.0 VSS 50.0} {
  set points {}
  set moved 0.0
  for {set y $start} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
    for {set x $start} {$x + $pad / 2 <= $width} {set x [expr {$x + $pitch}]} {
      set nearest {}
      foreach strap [dict get $straps $name] {
        if {![llength $nearest] || abs([lindex $strap 0] - $x) < abs([lindex $nearest 0] - $x)} {
          set nearest $strap
        }
      }
      lassign $nearest strap_x low high
      if {abs($strap_x - $x) > $pitch / 4} {
        error "bump_sources: no $name strap within [expr {$pitch / 4}] um of the bump at $x $y"
      }
      set moved [expr {max($moved, abs($strap_x - $x))}]
      foreach offset {-6.0 0.0 6.0} {
        set point_y [expr {min(max($y + $offset, $low), $high)}]
        lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
      }
    }
  }
  puts $output "sources.$name = \[\n  [join $points ",\n  "]\n\]"
  puts [format "bump_sources: %s %d bumps, %d feed points, moved by %.2f um at most" \
    $name [expr {[llength $points] / 3}] [llength $points] $moved]
}
close $output
