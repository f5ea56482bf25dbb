# Layout picture of the changed top with its changed nets drawn over it:
# openroad -gui -exit flow/eco/image.tcl (offscreen), with PLATFORM_DIR, IMAGE_DEF, BLOCK_LEF,
# CHANGED_NETS (one name a line) and IMAGE_FILE set

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $::env(BLOCK_LEF)
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# changed nets in one highlight group, and the box around their pins
set in [open $::env(CHANGED_NETS)]
set count 0
set area {}
while {[gets $in name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "image: no net $name in $::env(IMAGE_DEF)"
    }
    incr count [select -type Net -name $name -highlight 0]
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {$area eq ""} {
            set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            set area [list [expr {min([lindex $area 0], [$box xMin])}] [expr {min([lindex $area 1], [$box yMin])}] \
                [expr {max([lindex $area 2], [$box xMax])}] [expr {max([lindex $area 3], [$box yMax])}]]
        }
    }
}
close $in
if {!$count || $area eq ""} {
    error "image: none of the changed nets is drawn"
}
puts "image: $count changed nets highlighted"

# the whole die, then the changed part with 20 um around it
set options [list -display_option {Misc/Instances/Names false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
set die [$block getDieArea]
set whole [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
set area [lmap value $area sign {-1 -1 1 1} {expr {double($value + $sign * 20 * $dbu) / $dbu}}]
set close_up [file rootname $::env(IMAGE_FILE)]_change.png
file delete $::env(IMAGE_FILE) $close_up
save_image -area $whole -width [expr {min(800, round(800.0 * [$die dx] / [$die dy]))}] {*}$options $::env(IMAGE_FILE)
save_image -area $area -width 1200 {*}$options $close_up
foreach image [list $::env(IMAGE_FILE) $close_up] {
    if {![file exists $image]} {
        error "image: $image was not written"
    }
}
