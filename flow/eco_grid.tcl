set_thread_count $::env(ECO_GRID_THREADS)

# LAYOUT
read_lef $::env(PNR_TECH_LEF)
foreach lef [concat $::env(PNR_CELL_LEFS) $::env(PNR_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_GRID_INPUT)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [$block getDbUnitsPerMicron]

# WIDE M7 PADS
# The macro grid's stacks from the M9 straps down to the macros' M4 stripes use one row of eight V6 and
# eight V7 cuts, whose shared M7 pad is 872 nm wide against the 640 nm that M7 allows. Each of these
# vias is replaced by narrower vias over the same cuts, so every cut stays and the M6 and M8 shapes of
# the stack still join them. A pad of one cut (32 x 54 nm) is below the M7 minimum area, so the cuts
# are split into the fewest equal groups whose pads fit. A pad width that is an even multiple of the
# minimum width is also forbidden on M7.
set pad_layer [$tech findLayer M7]
set max_pad_width [expr {round(0.640 * $microns)}]
set min_pad_width [$pad_layer getWidth]

proc pad_width {via layer} {
    set width 0
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
            set width [expr {max($width, [$box getDX])}]
        }
    }
    return $width
}

set wide_vias {}
foreach via [$block getVias] {
    if {[$via hasParams] && [pad_width $via $pad_layer] > $max_pad_width} {
        lappend wide_vias $via
    }
}
if {[llength $wide_vias] == 0} {
    error "eco grid: no via has an M7 pad wider than $max_pad_width"
}

# NARROW VIAS
# Same cut, spacing, enclosures and rule as the wide via, fewer columns.
array set narrow_via {}
array set group_offsets {}
foreach via $wide_vias {
    set params [$via getViaParams]
    if {[$params getXOrigin] != 0 || [$params getXTopOffset] != 0 || [$params getXBottomOffset] != 0} {
        error "eco grid: [$via getName] has an offset cut array"
    }
    set columns [$params getNumCutCols]
    set cut [$params getXCutSize]
    set pitch [expr {$cut + [$params getXCutSpacing]}]
    set enclosure [expr {[$params getTopLayer] eq $pad_layer ? [$params getXTopEnclosure] : [$params getXBottomEnclosure]}]
    set group 0
    for {set size $columns} {$size >= 2} {incr size -1} {
        set width [expr {($size - 1) * $pitch + $cut + 2 * $enclosure}]
        if {$columns % $size == 0 && $width <= $max_pad_width && $width % (2 * $min_pad_width) != 0} {
            set group $size
            break
        }
    }
    if {$group == 0} {
        error "eco grid: [$via getName] has no group of cuts whose M7 pad fits"
    }
    set offsets {}
    for {set first 0} {$first < $columns} {incr first $group} {
        lappend offsets [expr {(2 * $first + $group - $columns) * $pitch / 2}]
    }
    set group_offsets($via) $offsets

    $params setNumCutCols $group
    set name [format "via%s_%s_%d_%d_%d_%d_%d_%d" \
        [string range [[$params getBottomLayer] getName] 1 end] [string range [[$params getTopLayer] getName] 1 end] \
        [expr {($group - 1) * $pitch + $cut}] [$params getYCutSize] [$params getNumCutRows] $group $pitch \
        [expr {[$params getYCutSize] + [$params getYCutSpacing]}]]
    set narrow [$block findVia $name]
    if {$narrow eq "NULL"} {
        set narrow [odb::dbVia_create $block $name]
        $narrow setViaGenerateRule [$via getViaGenerateRule]
        $narrow setViaParams $params
    }
    set narrow_via($via) $narrow
    puts "eco grid: [$via getName] (M7 pad [pad_width $via $pad_layer]) becomes [llength $offsets] x $name\
        (M7 pad [pad_width $narrow $pad_layer]) at offsets $offsets"
}

# SPLIT
array set split_count {}
array set cuts_before {}
array set cuts_after {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set split_count($name) 0
    foreach swire [$net getSWires] {
        set wide_boxes {}
        foreach box [$swire getWires] {
            set via [$box getBlockVia]
            if {$via ne "NULL" && [info exists narrow_via($via)]} {
                lappend wide_boxes $box
            }
        }
        foreach box $wide_boxes {
            set via [$box getBlockVia]
            lassign [$box getViaXY] x y
            set shape [$box getWireShapeType]
            set cut_layer [[$via getViaParams] getCutLayer]
            set key "$name [$cut_layer getName]"
            incr cuts_before($key) [[$via getViaParams] getNumCutCols]
            odb::dbSBox_destroy $box
            foreach offset $group_offsets($via) {
                odb::dbSBox_create $swire $narrow_via($via) [expr {$x + $offset}] $y $shape
                incr cuts_after($key) [[$narrow_via($via) getViaParams] getNumCutCols]
            }
            incr split_count($name)
        }
    }
}
foreach name [lsort [array names split_count]] {
    puts "eco grid: $name, $split_count($name) vias split"
}
foreach key [lsort [array names cuts_before]] {
    puts "eco grid: $key cuts in the split vias, $cuts_before($key) before, $cuts_after($key) after"
}

# The wide definitions are no longer used.
foreach via $wide_vias {
    puts "eco grid: [$via getName] left unused"
}

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

set reports $::env(ECO_GRID_REPORTS)
file mkdir $reports
drt::check_drc -output_file $reports/grid_drc.rpt
set markers 0
set drc_file [open $reports/grid_drc.rpt]
foreach line [split [read $drc_file] \n] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $drc_file
puts "eco grid: $markers router design rule markers"
if {$markers > 0} {
    error "eco grid: $markers design rule markers, see $reports/grid_drc.rpt"
}

write_def $::env(ECO_GRID_OUTPUT)
