# spare cells
# Clusters of common gates are spread over the core for metal-only changes, each
# with its inputs on one tie-low cell. No spare flop is added, because a fixed flop
# stops the clock tree builder.
proc insert_spares {fraction} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set masters {NAND2x1 NOR2x1 AOI21x1 OAI21x1 INVx2 BUFx2 AND2x2 OR2x2 XOR2x1}
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { incr count }
  }
  set clusters [expr {max(1, round($fraction * $count / ([llength $masters] + 1)))}]

  set core [$block getCoreArea]
  set columns [expr {int(ceil(sqrt($clusters * 1.6)))}]
  set rows [expr {int(ceil(double($clusters) / $columns))}]
  set dx [expr {[$core dx] / $columns}]
  set dy [expr {[$core dy] / $rows}]
  set placed 0
  set spares {}
  for {set row 0} {$row < $rows && $placed < $clusters} {incr row} {
    for {set column 0} {$column < $columns && $placed < $clusters} {incr column} {
      set x [expr {int([$core xMin] + ($column + 0.5) * $dx)}]
      set y [expr {int([$core yMin] + ($row + 0.5) * $dy)}]
      set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${placed}_tie]
      set low [odb::dbNet_create $block spare_${placed}_low]
      [$tie findITerm L] connect $low
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      lappend spares [$tie getName]
      foreach name $masters {
        set cell [odb::dbInst_create $block [$db findMaster ${name}_ASAP7_75t_L] spare_${placed}_[string tolower $name]]
        foreach iterm [$cell getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend spares [$cell getName]
      }
      incr placed
    }
  }

  # supplies first, since global_connect skips a cell once it is dont_touch
  global_connect
  set_dont_touch [get_cells $spares]
  return [llength $spares]
}
