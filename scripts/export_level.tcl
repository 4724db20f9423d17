# Netlists and parasitics of a handed-over level, from its DEF as sign-off reads and extracts it

source scripts/handoff_common.tcl
set level $::env(LEVEL)
set_thread_count $threads

read_level_layout $level
set block [ord::get_db_block]

# Netlists without the fill cells, which have no signal pin
set masters {}
foreach instance [$block getInsts] {
    dict set masters [[$instance getMaster] getName] [$instance getMaster]
}
set physical {}
dict for {name master} $masters {
    set signals 0
    foreach pin [$master getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical $name }
}
puts "left out of the netlists: [lsort $physical]"
write_verilog -remove_cells $physical $handoff/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $handoff/${level}_pg.v

# Via resistance
# The rules hold none, so each cut takes the technology LEF's value. The layout stages change these
# with set_layer_rc, which is why the DEF is read into a fresh database and not taken from theirs.
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        puts "cut [$layer getName] [$layer getResistance] ohm"
    }
}

# Extraction with the kit's nominal rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $ihp/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set raw $work/${level}_nominal.spef
write_spef $raw

set channel [open $raw]
set text [read $channel]
close $channel
set nets_at [string first "*D_NET" $text]
if {$nets_at < 0 || [string first "*C_UNIT 1 PF" $text] < 0} {
    error "extraction of $level gave no routed net"
}
set head [string range $text 0 [expr {$nets_at - 1}]]
set body [string range $text $nets_at end]

# Names
# The layout is flat, and names from kept modules hold slashes, which readers take for levels of
# hierarchy. The netlist escapes those slashes, and so do the hand-off's files. Sign-off reads the
# DEF, whose names are plain, and names '|' as the divider instead. That form goes to the work folder
# for the sessions here that read the DEF.
set escaped {}
set slashes 0
foreach line [split $head \n] {
    if {[regexp {^\*\d+ \S*[^\\\s]/} $line]} {
        regsub -all {([^\\])/} $line {\1\\/} line
        incr slashes
    }
    lappend escaped $line
}
set forms [list $handoff/$level [join $escaped \n]]
if {$slashes} {
    puts "$slashes names hold slashes"
    lappend forms $work/${level}_def [string map {"*DIVIDER /" "*DIVIDER |"} $head]
} else {
    lappend forms $work/${level}_def $head
}

# Corners
# The kit's rules are nominal only. Sign-off spreads them by the kit's other rule sets, 12% more
# capacitance for maximum RC at the slow corner and 12% less for minimum RC at the fast one, through
# the file's capacitance unit. The same unit line is written here, so the DEF's form equals sign-off's.
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    foreach {stem form} $forms {
        set path ${stem}_$corner.spef
        set channel [open $path.part w]
        puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $form]
        puts -nonewline $channel $body
        close $channel
        file rename -force $path.part $path
        puts "wrote $path with a capacitance unit of $scale pF"
    }
}
file delete $raw
