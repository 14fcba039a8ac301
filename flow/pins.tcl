proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $found $name] < 0 && [lsearch -exact $group $name] < 0} {
        lappend group $name
      }
    }
    lappend found {*}[lsort -command compare_bits $group]
  }
  return $found
}

# Bus bits go least significant first, buses in the order of their names.
proc compare_bits {a b} {
  regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $a -> a_base a_bit
  regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $b -> b_base b_bit
  if {$a_base ne $b_base} {
    return [string compare $a_base $b_base]
  }
  return [expr {($a_bit eq "" ? 0 : $a_bit) - ($b_bit eq "" ? 0 : $b_bit)}]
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
