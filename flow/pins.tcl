# The level's pin-order file for one edge, which scripts/pin_order writes from
# the RTL. Every name must be a port of the block.
proc read_pin_order {edge} {
  set path $::env(PROJECT_ROOT)/flow/$::env(DESIGN_NAME)/pin_order_$edge.txt
  set file [open $path]
  set names {}
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[[ord::get_db_block] findBTerm $line] eq "NULL"} {
      error "$path names $line, which is not a port"
    }
    lappend names $line
  }
  close $file
  return $names
}

# Spread the names evenly from one end of a span to the other, each on a track
# of the layer, and return the name of every port that was placed.
proc place_row {names edge layer from to} {
  set die [[ord::get_db_block] getDieArea]
  set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {bottom top}} {
    set grid [$tracks getGridX]
  } else {
    set grid [$tracks getGridY]
  }
  set offset [microns [lindex $grid 0]]
  set pitch [expr {[microns [lindex $grid 1]] - $offset}]
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  if {$step < 2 * $pitch} {
    error "[llength $names] pins do not fit on $edge between $from and $to"
  }
  set width [expr {$pitch / 2}]
  set depth [expr {4 * $width}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      bottom { set location [list $along [microns [$die yMin]]] ; set size [list $width $depth] }
      top    { set location [list $along [microns [$die yMax]]] ; set size [list $width $depth] }
      left   { set location [list [microns [$die xMin]] $along] ; set size [list $depth $width] }
      right  { set location [list [microns [$die xMax]] $along] ; set size [list $depth $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
