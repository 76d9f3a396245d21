# WIRE ELEMENTS
# A routed net is read as a list of elements, each one a segment, a via or a
# patch, as the router writes them. Layers and vias are kept by name.
#   {seg LAYER X1 Y1 X2 Y2 TYPE RULE EXT1 EXT2}
#   {via LAYER X Y VIA TYPE RULE}
#   {patch LAYER X Y DX1 DY1 DX2 DY2 TYPE}

proc wire_elements {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set elements {}
  set layer ""
  set type ""
  set rule ""
  set last {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch $op {
      0 {
        set layer [[$decoder getLayer] getName]
        set type [$decoder getWireType]
        set rule ""
        set last {}
      }
      4 - 5 {
        if {$op == 4} {
          lassign [$decoder getPoint] x y
          set ext ""
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if {[llength $last] > 0} {
          lassign $last x0 y0 ext0
          lappend elements [list seg $layer $x0 $y0 $x $y $type $rule $ext0 $ext]
        }
        set last [list $x $y $ext]
      }
      6 - 7 {
        if {$op == 7} {
          set via [$decoder getTechVia]
        } else {
          set via [$decoder getVia]
        }
        lassign $last x y
        lappend elements [list via $layer $x $y [$via getName] $type $rule]
        set layer [via_other_layer $via $layer]
        set last [list $x $y ""]
      }
      8 {
        lassign $last x y
        lappend elements [list patch $layer $x $y {*}[$decoder getRect] $type]
      }
      11 {
        set rule [$decoder getRule]
      }
      1 - 2 - 3 {
        error "wire of [$net getName]: junction, short or virtual wire, which this edit does not take"
      }
    }
  }
  return $elements
}

proc via_layers {via} {
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc via_other_layer {via layer} {
  lassign [via_layers $via] bottom top
  return [expr {$layer eq $bottom ? $top : $bottom}]
}

proc find_via {name} {
  set via [[ord::get_db_tech] findVia $name]
  if {$via eq "NULL"} {
    set via [[ord::get_db_block] findVia $name]
  }
  if {$via eq "NULL"} {
    error "no via $name"
  }
  return $via
}

# The metal and cut layers that an element draws.
proc element_layers {element} {
  lassign $element kind layer
  if {$kind ne "via"} {
    return [list $layer]
  }
  set via [find_via [lindex $element 4]]
  set names [via_layers $via]
  foreach box [$via getBoxes] {
    lappend names [[$box getTechLayer] getName]
  }
  return [lsort -unique $names]
}

# Routing level of a layer name (M1 = 1, V1 = 1.5) or of an element.
proc layer_level {name} {
  if {[regexp {^M([0-9]+)$} $name -> index]} {
    return $index
  }
  if {[regexp {^V([0-9]+)$} $name -> index]} {
    return [expr {$index + 0.5}]
  }
  error "layer $name is no routing layer"
}

proc element_level {element} {
  set level 0
  foreach name [element_layers $element] {
    set level [expr {max($level, [layer_level $name])}]
  }
  return $level
}

# CONNECTIVITY
# Nodes are points on a layer. A segment joins its two ends and every other
# element's point that lies on it; a via joins its point on both layers.
proc element_nodes {element} {
  lassign $element kind layer x y
  switch $kind {
    seg {
      lassign $element - - x1 y1 x2 y2
      return [list "$layer:$x1:$y1" "$layer:$x2:$y2"]
    }
    via {
      set other [via_other_layer [find_via [lindex $element 4]] $layer]
      return [list "$layer:$x:$y" "$other:$x:$y"]
    }
    patch {
      return [list "$layer:$x:$y"]
    }
  }
}

proc on_segment {element node} {
  lassign [split $node :] layer x y
  lassign $element kind elayer x1 y1 x2 y2
  if {$kind ne "seg" || $layer ne $elayer} {
    return 0
  }
  return [expr {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)}]
}

proc point_in_boxes {node boxes} {
  lassign [split $node :] layer x y
  foreach box $boxes {
    lassign $box blayer x0 y0 x1 y1
    if {$layer eq $blayer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Pin shapes of instance terminals as {LAYER X0 Y0 X1 Y1}.
proc iterm_boxes {iterms} {
  set boxes {}
  foreach iterm $iterms {
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# PRUNING
# Drops the wiring that joins no pin that the net keeps. Elements that touch
# a removed pin are cut first; then loose ends are trimmed until every end
# meets a kept pin. Nothing above max_level is removed, so a cut always
# leaves on that level or below. Returns {kept removed}.
proc prune_elements {elements kept_boxes removed_boxes max_level} {
  set alive {}
  set removed {}
  foreach element $elements {
    set cut 0
    if {[element_level $element] <= $max_level} {
      foreach node [element_nodes $element] {
        if {[point_in_boxes $node $removed_boxes]} {
          set cut 1
        }
      }
      if {[lindex $element 0] eq "seg" && [segment_meets_boxes $element $removed_boxes]} {
        set cut 1
      }
    }
    if {$cut} {
      lappend removed $element
    } else {
      lappend alive $element
    }
  }

  set changed 1
  while {$changed} {
    set changed 0
    set degree [dict create]
    foreach element $alive {
      if {[lindex $element 0] eq "patch"} {
        continue
      }
      foreach node [element_nodes $element] {
        dict incr degree $node
      }
    }
    # points that lie inside another segment count once more
    foreach element $alive {
      if {[lindex $element 0] ne "seg"} {
        continue
      }
      foreach node [dict keys $degree] {
        if {[on_segment $element $node] && $node ni [element_nodes $element]} {
          dict incr degree $node
        }
      }
    }
    set next {}
    foreach element $alive {
      set kind [lindex $element 0]
      set drop 0
      if {$kind eq "patch"} {
        set drop [expr {![dict exists $degree [lindex [element_nodes $element] 0]]}]
      } elseif {[element_level $element] <= $max_level} {
        foreach node [element_nodes $element] {
          if {[dict get $degree $node] <= 1 && ![point_in_boxes $node $kept_boxes] && ![inner_junction $element $alive]} {
            set drop 1
          }
        }
      }
      if {$drop} {
        lappend removed $element
        set changed 1
      } else {
        lappend next $element
      }
    }
    set alive $next
  }
  return [list $alive $removed]
}

proc segment_meets_boxes {element boxes} {
  lassign $element - layer x1 y1 x2 y2
  foreach box $boxes {
    lassign $box blayer x0 y0 xe ye
    if {$layer eq $blayer && max($x1, $x2) >= $x0 && min($x1, $x2) <= $xe && max($y1, $y2) >= $y0 && min($y1, $y2) <= $ye} {
      return 1
    }
  }
  return 0
}

# A segment that carries a junction inside it stays, even with a loose end.
proc inner_junction {element alive} {
  if {[lindex $element 0] ne "seg"} {
    return 0
  }
  set ends [element_nodes $element]
  foreach other $alive {
    if {$other eq $element || [lindex $other 0] eq "patch"} {
      continue
    }
    foreach node [element_nodes $other] {
      if {$node ni $ends && [on_segment $element $node]} {
        return 1
      }
    }
  }
  return 0
}

# Writes the elements as the net's wire, one path each, as the router does.
proc write_elements {net elements} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength $elements] == 0} {
    return
  }
  set tech [ord::get_db_tech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach element $elements {
    set kind [lindex $element 0]
    set layer [$tech findLayer [lindex $element 1]]
    switch $kind {
      seg {
        lassign $element - - x1 y1 x2 y2 type rule ext1 ext2
        start_path $encoder $layer $type $rule
        add_point $encoder $x1 $y1 $ext1
        add_point $encoder $x2 $y2 $ext2
      }
      via {
        lassign $element - - x y name type rule
        start_path $encoder $layer $type $rule
        $encoder addPoint $x $y
        set via [find_via $name]
        if {[$tech findVia $name] ne "NULL"} {
          $encoder addTechVia $via
        } else {
          $encoder addVia $via
        }
      }
      patch {
        lassign $element - - x y dx1 dy1 dx2 dy2 type
        start_path $encoder $layer $type ""
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
    }
  }
  $encoder end
}

proc start_path {encoder layer type rule} {
  if {$rule ne "" && $rule ne "NULL"} {
    $encoder newPath $layer $type $rule
  } else {
    $encoder newPath $layer $type
  }
}

proc add_point {encoder x y ext} {
  if {$ext ne ""} {
    $encoder addPoint $x $y $ext
  } else {
    $encoder addPoint $x $y
  }
}

# Layers that a net's wiring uses, lowest first.
proc wire_layers {elements} {
  set names {}
  foreach element $elements {
    lappend names {*}[element_layers $element]
  }
  return [lsort -unique -command compare_layers $names]
}

proc compare_layers {a b} {
  return [expr {[layer_level $a] < [layer_level $b] ? -1 : ([layer_level $a] > [layer_level $b] ? 1 : 0)}]
}

# HELD NETS
# A net is held by turning its wiring into special wiring, which the router
# neither moves nor routes, and released by writing its elements back.
proc hold_net {net elements} {
  set tech [ord::get_db_tech]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  foreach element $elements {
    lassign $element kind name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    switch $kind {
      seg {
        set half [expr {[$layer getWidth] / 2}]
        odb::dbSBox_create $swire $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
          [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}] NONE
      }
      via {
        odb::dbSBox_create $swire [find_via [lindex $element 4]] $x1 $y1 NONE
      }
      patch {
        lassign $element - - x y dx1 dy1 dx2 dy2
        odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
      }
    }
  }
}

proc release_net {net elements} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  write_elements $net $elements
}
