# Layout picture of a saved stage: openroad -exit flow/common/image.tcl, with
# PLATFORM_DIR, IMAGE_DEF, IMAGE_FILE and, for the top, BLOCK_LEF set.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
if {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne ""} {
    read_lef $::env(BLOCK_LEF)
}
read_def $::env(IMAGE_DEF)

# the longer side is 800 pixels
set die [[ord::get_db_block] getDieArea]
set width [expr {min(800, round(800.0 * [$die dx] / [$die dy]))}]

# cells are too small to draw at this scale, so their density is shown
save_image -width $width -display_option {Misc/Instances/Names false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list "Heat Maps/Placement Density" true] $::env(IMAGE_FILE)
