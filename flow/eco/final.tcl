# Final database, netlists and parasitics of the changed top, from the
# spliced DEF (ECO_DIR)

source flow/ketch_mwd/setup.tcl
source flow/common/spares.tcl
set ::clock_tree_built 1
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_lef $views/mwd_partition.lef
read_def $::env(ECO_DIR)/spliced.def
block_settings
read_sdc constraints/$design.func.sdc
set block [ord::get_db_block]

# The DEF holds no dont_touch, so the spares that are left get it back, as
# do their ties.
set taken {}
set in [open $results/final/spares_taken.txt]
while {[gets $in line] >= 0} {
    if {![string match "#*" $line]} {
        lappend taken [lindex $line 0]
    }
}
close $in
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_([a-z]+)_\d+$} [$inst getName] -> kind] && $kind ne "flop"
        && [$inst getName] ni $taken} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare_\d+_low_\d+$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# The DEF goes out ahead of extraction, which drops the router's patches.
write_db $results/final/$design.odb
write_def $results/final/$design.def
write_verilog $results/final/$design.v
write_verilog -include_pwr_gnd $results/final/${design}_pg.v

extract_corners $results/final/$design
