# Top supply vias, the last step of the top's final stage (after finish.tcl)
#
# pdngen's stacked vias leave intermediate metal that breaks two width rules
# of the kit's DRC deck, as T11's sign-off DRC windows show (306 of the 672
# drawn, every judged marker one of these two):
#  - M6.W.2, M6 at most 0.64 um high: the 15-cut columns from the spine's M5
#    straps up to the M8 straps leave M6 patches 1.146 um high;
#  - M7.W.2, M7 at most 0.64 um wide: the arrays from the M8 straps down to
#    the slices' M6 pins leave one M7 bar 147 um wide, as wide as the slice.
# Each such via is replaced at its own place by arrays whose metal lies
# inside the old via's on every layer, so that no signal wire comes nearer to
# supply metal than before and nothing is routed again. The grid itself
# (top_pdn.tcl) is unchanged, so that this stage leaves every earlier one as
# it was built.
set build $::env(BUILD_DIR)
read_db $build/6_final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
if {[$block getDefUnits] != 1000} {
  error "top_pdn_vias: expected 1000 database units a micron, found [$block getDefUnits]"
}

# nm. The new cuts take the kit's V6/V7 size and pdngen's cut pitch here
# (add_pdn_connect -cut_pitch 0.078 in top_pdn.tcl).
set max_patch 640
set cut 32
set space 46
set pitch [expr {$cut + $space}]
set enclosure 11

# Extent of a via's metal on one side (bottom or top) in x and y.
proc metal_extent {params side axis} {
  set n [expr {$axis eq "x" ? [$params getNumCutCols] : [$params getNumCutRows]}]
  set size [expr {$axis eq "x" ? [$params getXCutSize] : [$params getYCutSize]}]
  set gap [expr {$axis eq "x" ? [$params getXCutSpacing] : [$params getYCutSpacing]}]
  set X [string toupper $axis]
  set enc [$params get${X}[string totitle $side]Enclosure]
  return [expr {$n * $size + ($n - 1) * $gap + 2 * $enc}]
}

proc side_of {params layer} {
  if {[[$params getBottomLayer] getName] eq $layer} { return bottom }
  if {[[$params getTopLayer] getName] eq $layer} { return top }
  return ""
}

proc new_via {name params old} {
  set block [ord::get_db_block]
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    if {[set rule [$old getViaGenerateRule]] ne "NULL"} {
      $via setViaGenerateRule $rule
    }
    $via setViaParams $params
  }
  return $via
}

# Sort the supply vias: A, an M6 patch too high (fewer rows); B, an M7
# patch too wide (rows of short arrays).
set fewer_rows {}
set split {}
set half_width [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL" || ![$via hasParams]} continue
      set params [$via getViaParams]
      set m6 [side_of $params M6]
      set m7 [side_of $params M7]
      set point [$box getViaXY]
      if {$m7 ne "" && [metal_extent $params $m7 x] > $max_patch} {
        lappend split [list $swire $box $via $point]
        # The arrays of one stack must coincide on M7, so they are laid out
        # from the narrowest metal of any via in the stack at this point.
        set half [expr {[metal_extent $params $m7 x] / 2}]
        foreach side {bottom top} {
          set half [expr {min($half, [metal_extent $params $side x] / 2)}]
        }
        if {![dict exists $half_width $point] || $half < [dict get $half_width $point]} {
          dict set half_width $point $half
        }
      } elseif {$m6 ne "" && [metal_extent $params $m6 y] > $max_patch} {
        lappend fewer_rows [list $swire $box $via $point]
      }
    }
  }
}
puts "top_pdn_vias: [llength $fewer_rows] vias with an M6 patch over $max_patch nm high,\
  [llength $split] with an M7 patch over $max_patch nm wide"

# A: as many rows as keep the M6 patch within the limit, centred as before.
set replaced 0
set m6_height [dict create]
set m6_rows [dict create]
foreach item $fewer_rows {
  lassign $item swire box via point
  set params [$via getViaParams]
  set side [side_of $params M6]
  set rows [$params getNumCutRows]
  while {$rows > 1 && [metal_extent $params $side y] > $max_patch} {
    incr rows -1
    $params setNumCutRows $rows
  }
  set new [new_via "[$via getName]_rows$rows" $params $via]
  set type [$box getWireShapeType]
  lassign $point x y
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $new $x $y $type
  incr replaced
  dict set m6_rows $point $rows
  set height [metal_extent $params $side y]
  if {![dict exists $m6_height $point] || $height > [dict get $m6_height $point]} {
    dict set m6_height $point $height
  }
}

# The M7-to-M8 via of each such stack takes as many rows: its own M7 patch
# ends flush with its cuts, and the 11 nm enclosure of V7 on two sides
# (V7.M7.EN.1) came from the longer M7 patch of the via below, which is now
# as short as its own 8 rows (T12a's DRC read 173 markers without this).
set above {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL" || ![$via hasParams]} continue
      set params [$via getViaParams]
      set point [$box getViaXY]
      if {[[$params getBottomLayer] getName] ne "M7" || ![dict exists $m6_rows $point]} continue
      if {[$params getNumCutRows] > [dict get $m6_rows $point]} {
        lappend above [list $swire $box $via $point]
      }
    }
  }
}
foreach item $above {
  lassign $item swire box via point
  set params [$via getViaParams]
  set rows [dict get $m6_rows $point]
  $params setNumCutRows $rows
  set new [new_via "[$via getName]_rows$rows" $params $via]
  set type [$box getWireShapeType]
  lassign $point x y
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $new $x $y $type
  incr replaced
}
puts "top_pdn_vias: [llength $above] M7-to-M8 vias above them given as many rows"

# pdngen also draws an M6 rectangle (DRCFILL) over each such stack, which
# joins its two vias' M6 patches; it takes the height of the new patches.
set fills 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set tall {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      if {[$box getDY] > $max_patch} { lappend tall $box }
    }
    foreach box $tall {
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$box getWireShapeType] ne "DRCFILL" || ![dict exists $m6_height $point]} {
        error "top_pdn_vias: an M6 supply shape [$box getDY] nm high at $point is not a via stack's fill"
      }
      set half [expr {[dict get $m6_height $point] / 2}]
      lassign $point x y
      set layer [$box getTechLayer]
      set x0 [$box xMin]
      set x1 [$box xMax]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x0 [expr {$y - $half}] $x1 [expr {$y + $half}] DRCFILL
      incr fills
    }
  }
}
puts "top_pdn_vias: $fills M6 fill rectangles made as high as the new patches"

# B: arrays of the kit's cut size, as many columns as keep the M7 patch
# within the limit, one cut pitch apart; enclosure on each side as the
# deck's enclosure rules ask, and the old rows.
set columns 1
while {($columns + 1) * $cut + $columns * $space + 2 * $enclosure <= $max_patch} {
  incr columns
}
set array_width [expr {$columns * $cut + ($columns - 1) * $space + 2 * $enclosure}]
set step [expr {($columns + 1) * $pitch}]
set arrays 0
foreach item $split {
  lassign $item swire box via point
  set params [$via getViaParams]
  $params setXCutSize $cut
  $params setXCutSpacing $space
  $params setNumCutCols $columns
  $params setXBottomEnclosure $enclosure
  $params setXTopEnclosure $enclosure
  set new [new_via "[$via getName]_split$columns" $params $via]
  set half [dict get $half_width $point]
  set count [expr {int(floor(($half - $array_width / 2) / double($step)))}]
  if {$count < 0} {
    error "top_pdn_vias: no array of $columns cuts fits the via at $point"
  }
  set type [$box getWireShapeType]
  lassign $point x y
  odb::dbSBox_destroy $box
  for {set k [expr {-$count}]} {$k <= $count} {incr k} {
    odb::dbSBox_create $swire $new [expr {$x + $k * $step}] $y $type
    incr arrays
  }
  incr replaced
}
puts "top_pdn_vias: $replaced vias replaced, [llength $split] of them by $arrays arrays of $columns columns"

# No supply via may keep a patch over the limit.
set left 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
        if {($layer eq "M6" && [$box getDY] > $max_patch) || ($layer eq "M7" && [$box getDX] > $max_patch)} { incr left }
        continue
      }
      if {[set via [$box getBlockVia]] eq "NULL" || ![$via hasParams]} continue
      set params [$via getViaParams]
      if {[set side [side_of $params M6]] ne "" && [metal_extent $params $side y] > $max_patch} { incr left }
      if {[set side [side_of $params M7]] ne "" && [metal_extent $params $side x] > $max_patch} { incr left }
    }
  }
}
if {$left} {
  error "top_pdn_vias: $left supply vias still have patches over $max_patch nm"
}

write_db $build/6_final.odb
write_def $build/6_final.def
