# Liberty text of the timing views, read without the timing tool
# A group is {type arguments items}; an item is {attribute name value},
# {complex name arguments} or {group type arguments items}.

proc liberty_read {path} {
  if {![file readable $path]} { error "cannot read $path" }
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {\\\n} $text " " text
  set tokens [regexp -all -inline {"[^"]*"|[^\s(){};:,"]+|[(){};:,]} $text]
  set position 0
  set items [liberty_items $tokens position $path]
  set library [lsearch -inline -index 0 -exact $items group]
  if {$library eq "" || [lindex $library 1] ne "library"} { error "$path: no library group" }
  return $library
}

proc liberty_items {tokens position_name path} {
  upvar $position_name position
  set items {}
  set count [llength $tokens]
  while {$position < $count} {
    set name [string trim [lindex $tokens $position] \"]
    if {$name eq "\}"} {
      incr position
      return $items
    }
    set next [lindex $tokens [expr {$position + 1}]]
    if {$next eq ":"} {
      set value {}
      set position [expr {$position + 2}]
      while {$position < $count && [lindex $tokens $position] ni {; \}}} {
        lappend value [string trim [lindex $tokens $position] \"]
        incr position
      }
      if {[lindex $tokens $position] eq ";"} { incr position }
      lappend items [list attribute $name [join $value " "]]
    } elseif {$next eq "("} {
      set arguments {}
      set position [expr {$position + 2}]
      while {$position < $count && [lindex $tokens $position] ne ")"} {
        set token [lindex $tokens $position]
        if {$token ne ","} { lappend arguments [string trim $token \"] }
        incr position
      }
      incr position
      if {[lindex $tokens $position] eq "\{"} {
        incr position
        lappend items [list group $name $arguments [liberty_items $tokens position $path]]
      } else {
        if {[lindex $tokens $position] eq ";"} { incr position }
        lappend items [list complex $name $arguments]
      }
    } else {
      error "$path: unexpected '$name' near token $position"
    }
  }
  return $items
}

proc liberty_groups {group type} {
  set found {}
  foreach item [lindex $group 3] {
    if {[lindex $item 0] eq "group" && [lindex $item 1] eq $type} { lappend found $item }
  }
  return $found
}

proc liberty_attribute {group name {default ""}} {
  foreach item [lindex $group 3] {
    if {[lindex $item 0] eq "attribute" && [lindex $item 1] eq $name} { return [lindex $item 2] }
  }
  return $default
}

proc liberty_complex {group name} {
  set found {}
  foreach item [lindex $group 3] {
    if {[lindex $item 0] eq "complex" && [lindex $item 1] eq $name} { lappend found [lindex $item 2] }
  }
  return $found
}

# Every signal pin of the cell by bit name, each as {attributes timing_groups}.
# A bus's own attributes and timing groups reach every bit without its own.
proc liberty_pins {library cell} {
  set types {}
  foreach type [liberty_groups $library type] {
    dict set types [lindex $type 2 0] [list [liberty_attribute $type bit_from] [liberty_attribute $type bit_to]]
  }
  foreach type [liberty_groups $cell type] {
    dict set types [lindex $type 2 0] [list [liberty_attribute $type bit_from] [liberty_attribute $type bit_to]]
  }
  set pins {}
  foreach group [liberty_groups $cell pin] {
    foreach name [lindex $group 2] { dict set pins $name [liberty_pin_data $group {}] }
  }
  foreach bus [liberty_groups $cell bus] {
    set name [lindex $bus 2 0]
    set type [liberty_attribute $bus bus_type]
    if {![dict exists $types $type]} { error "bus $name: no type $type" }
    lassign [dict get $types $type] from to
    set shared [liberty_pin_data $bus {}]
    set own {}
    foreach group [liberty_groups $bus pin] {
      foreach bit [lindex $group 2] {
        if {![regexp {\[(\d+)\]$} $bit -> index]} { set index [lindex [split $bit {[]}] end-1] }
        dict set own $index [liberty_pin_data $group $shared]
      }
    }
    for {set index [expr {min($from, $to)}]} {$index <= max($from, $to)} {incr index} {
      dict set pins "$name\[$index\]" [expr {[dict exists $own $index] ? [dict get $own $index] : $shared}]
    }
  }
  return $pins
}

proc liberty_pin_data {group inherited} {
  lassign $inherited attributes timings
  foreach item [lindex $group 3] {
    if {[lindex $item 0] eq "attribute"} { dict set attributes [lindex $item 1] [lindex $item 2] }
  }
  set own [liberty_groups $group timing]
  if {[llength $own]} { set timings $own }
  return [list $attributes $timings]
}

# numbers of a table, {index_1 index_2 values}, from its template when it gives no index
proc liberty_table {library table} {
  set templates {}
  foreach kind {lu_table_template} {
    foreach template [liberty_groups $library $kind] { dict set templates [lindex $template 2 0] $template }
  }
  set axes {}
  foreach axis {index_1 index_2} {
    set values [lindex [liberty_complex $table $axis] 0]
    if {![llength $values]} {
      set name [lindex $table 2 0]
      if {[dict exists $templates $name]} { set values [lindex [liberty_complex [dict get $templates $name] $axis] 0] }
    }
    lappend axes [liberty_numbers [join $values ,]]
  }
  set rows {}
  foreach row [lindex [liberty_complex $table values] 0] { lappend rows [liberty_numbers $row] }
  return [list {*}$axes $rows]
}

proc liberty_numbers {text} {
  set numbers {}
  foreach word [split $text ", "] {
    if {$word ne ""} { lappend numbers $word }
  }
  return $numbers
}

# linear interpolation and extrapolation, as a timing tool reads a table
proc liberty_lookup {table x {y ""}} {
  lassign $table first second rows
  if {![llength $second]} { return [liberty_line $first [lindex $rows 0] $x] }
  set across {}
  foreach row $rows { lappend across [liberty_line $second $row $y] }
  return [liberty_line $first $across $x]
}

proc liberty_line {axis values x} {
  if {[llength $axis] < 2 || [llength $values] < 2} { return [lindex $values 0] }
  set last [expr {[llength $axis] - 2}]
  for {set index 0} {$index < $last && $x > [lindex $axis [expr {$index + 1}]]} {incr index} {}
  set x0 [lindex $axis $index]
  set x1 [lindex $axis [expr {$index + 1}]]
  set y0 [lindex $values $index]
  set y1 [lindex $values [expr {$index + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
}
