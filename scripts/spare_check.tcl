set check_name spares
source scripts/check_common.tcl
source flow/chain_trace.tcl
set stage [check_input $::env(STAGE)]
set name [file rootname [file tail $stage]]

# least count of each kind in a full cluster
# kinds in braces stand in for one another, so an XOR2 or an XNOR2 serves the group.
set cluster_mix {
    tseq_slice {inv 2 buf 2 nand2 2 nor2 2 and2 2 or2 2 {xor2 xnor2} 2 {aoi21 oai21} 2 {aoi22 oai22} 2 dff 2 tie 1}
    tseq_top {inv 1 buf 1 nand2 1 nor2 1 and2 1 or2 1 {xor2 xnor2} 1 {aoi21 oai21} 1 {aoi22 oai22} 1 dff 1 tie 1}
}
set kind_cells {
    inv INVx buf BUFx nand2 NAND2x nor2 NOR2x and2 AND2x or2 OR2x xor2 XOR2x xnor2 XNOR2x
    aoi21 AOI21x oai21 OAI21x aoi22 AOI22x oai22 OAI22x dff SDF[HL]x tie TIE(HI|LO)x
}
set share_limits {1.5 4.0}
set reach_limit 20.0
set clock_ports {tseq_slice {clk} tseq_top {clk axi_aclk}}

# revision cells of the top
# REVISION_PATTERN finds them by instance name, its first group giving the field and its second the bit.
set revision_level tseq_top
set revision_bits {id {0 15} idcode {1 11 28 31}}
set revision_pattern $::env(REVISION_PATTERN)
set package [check_input $::env(PACKAGE)]

read_db $stage
set block [ord::get_db_block]
set failures {}
proc miss {message} { lappend ::failures $message }

# spares and revision ties that a metal change wired in (release 1.3), by shown name
# an empty SPARE_USED counts as unset, so that make can give a list to one level alone.
set used {}
set used_file ""
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set used_file [check_input $::env(SPARE_USED)]
    set channel [open $used_file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines 0] ne "instance\tkind\tfunction"} {
        check_error "$used_file does not begin with the header instance, kind, function"
    }
    foreach line [lrange $lines 1 end] {
        if {[string trim $line] eq ""} continue
        set fields [split $line \t]
        if {[llength $fields] != 3} { check_error "$used_file has a line of [llength $fields] fields: $line" }
        lassign $fields instance kind function
        set instance [string map {\\ ""} $instance]
        if {[dict exists $used $instance]} { miss "$instance is in the used list twice" }
        dict set used $instance [list $kind $function]
    }
}

# names as the netlist shows them, without the database's escapes
proc shown {inst} { return [string map {\\ ""} [$inst getName]] }

proc centre {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# pins and ports on a net besides its driver
proc net_loads {net} {
    if {$net eq "NULL"} { return 0 }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# what drives a pin through buffers and inverters: {KIND OBJECT STAGES INVERSIONS}
# KIND is port, cell for the first driver that is neither, or open.
proc source_of {iterm} {
    set net [$iterm getNet]
    set stages 0
    set inversions 0
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [list port $term $stages $inversions] }
        }
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
            incr inversions
        } elseif {![is_buffer $inst]} {
            return [list cell $inst $stages $inversions]
        }
        incr stages
        set net [[$inst findITerm A] getNet]
    }
    return [list open "" $stages $inversions]
}

proc describe {kind object} {
    switch $kind {
        port { return "the port [$object getName]" }
        cell { return "[shown $object] ([[$object getMaster] getName])" }
        open { return "nothing" }
    }
}

proc is_tied {iterm} {
    lassign [source_of $iterm] kind object
    return [expr {$kind eq "cell" && [string match TIE* [[$object getMaster] getName]]}]
}

# a miss in a spare flop's clock, or empty when it is a sink of the tree from one of the ports
proc clock_fault {iterm ports} {
    lassign [source_of $iterm] kind object stages inversions
    if {$kind ne "port"} { return "is driven by [describe $kind $object], not by the tree" }
    if {[$object getName] ni $ports} { return "comes from [$object getName], not from [join $ports { or }]" }
    if {$inversions % 2} { return "takes [$object getName] inverted" }
    set sinks [llength [[$iterm getNet] getITerms]]
    if {$stages == 0 && $sinks > 1} { return "hangs on the port [$object getName] beside [expr {$sinks - 1}] other pins, with no tree" }
    return ""
}

# inputs that carry data: all of a gate's, and a flop's D
proc data_inputs {inst} {
    lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI} ? $iterm : [continue]}
    }
}

# loads of a net that are logic, through buffers and inverters
# a scan element's input or a scan output is the chain, not logic. a tie's loads on spare cells are the
# cluster's tie net, so they are left out with SKIP_SPARES.
proc logic_loads {net {skip_spares 0}} {
    set loads 0
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {$current eq "NULL"} continue
        foreach term [$current getBTerms] {
            if {[$term getIoType] ne "INPUT" && ![string match scan_out_o* [$term getName]]} { incr loads }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[is_buffer $inst] || [regexp {^INV} $master] || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
                lappend pending [output_net $inst]
            } elseif {($pin eq "SI" && [regexp {^SDF} $master]) || ($pin eq "D" && [regexp {^DLL} $master])
                    || ($master eq "tseq_slice" && [string match scan_in_i* $pin])} {
                continue
            } elseif {!($skip_spares && [regexp {^spare_c\d} [$inst getName]])} {
                incr loads
            }
        }
    }
    return $loads
}

# how a spare is wired: {TIED LOGIC OPEN LOADS}, its data inputs on a tie, on logic and on nothing, and
# the logic loads of its output
proc wiring {inst kind} {
    set counts {tied 0 logic 0 open 0}
    if {$kind ne "tie"} {
        foreach iterm [data_inputs $inst] {
            set source [lindex [source_of $iterm] 0]
            if {[is_tied $iterm]} {
                dict incr counts tied
            } elseif {$source eq "open"} {
                dict incr counts open
            } else {
                dict incr counts logic
            }
        }
    }
    return [list {*}[dict values $counts] [logic_loads [output_net $inst] [expr {$kind eq "tie"}]]]
}

# spares and the placed standard cells
set cells {}
set clusters {}
set spare_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    lappend cells $inst
    set inst_name [$inst getName]
    if {![regexp {^spare_c\d} $inst_name]} continue
    if {![regexp {^spare_c(\d\d)_([a-z0-9]+)_(\d+)$} $inst_name -> cluster kind index]} {
        miss "$inst_name is not named spare_c<NN>_<kind>_<k>"
        continue
    }
    if {![dict exists $kind_cells $kind]} {
        miss "$inst_name is of no known kind"
        continue
    }
    if {![regexp "^[dict get $kind_cells $kind]" [$master getName]]} {
        miss "$inst_name is a [$master getName], not a $kind"
        continue
    }
    incr spare_count
    dict lappend clusters c$cluster [list $inst $kind]
}
if {![llength $cells]} { check_error "$stage holds no standard cells" }

# a pin moved to another net, or to none, past the dont_touch flags, which are restored
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    set nets [lsearch -all -inline -not -exact [list [$iterm getNet] $net] NULL]
    set flags [lmap item $nets { $item isDoNotTouch }]
    $inst setDoNotTouch 0
    foreach item $nets { $item setDoNotTouch 0 }
    $iterm disconnect
    if {$net ne "NULL"} { $iterm connect $net }
    foreach item $nets flag $flags { $item setDoNotTouch $flag }
    $inst setDoNotTouch $held
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

# spoiled input for the check's own test in 1.3, in memory
# the first used gate of the list leaves it, the second has its first input put back on its cluster's tie
# net, the first free gate joins the list, and at the top the first moved revision bit goes back to its
# old tie.
if {$used_file ne "" && [info exists ::env(SPOIL)] && $::env(SPOIL)} {
    set spare_cells {}
    dict for {cluster members} $clusters {
        foreach member $members { dict set spare_cells [[lindex $member 0] getName] $member }
    }
    set listed_gates [lsort [lmap entry [dict keys $used] {
        expr {[dict exists $spare_cells $entry] && [lindex [dict get $spare_cells $entry] 1] ni {dff tie} ? $entry : [continue]}
    }]]
    if {[llength $listed_gates] < 2} { check_error "the used list names fewer than two spare gates to spoil" }
    lassign $listed_gates dropped retied
    dict unset used $dropped

    set free_gates {}
    foreach spare_name [lsort [dict keys $spare_cells]] {
        lassign [dict get $spare_cells $spare_name] inst kind
        if {$kind in {dff tie} || [dict exists $used $spare_name] || $spare_name eq $dropped} continue
        lassign [wiring $inst $kind] tied logic open loads
        if {$logic == 0 && $open == 0 && $loads == 0} { lappend free_gates $inst }
    }
    regexp {^(spare_c\d\d)_} $retied -> cluster
    set tie_nets [lmap inst $free_gates {
        expr {[string match ${cluster}_* [$inst getName]] ? [[lindex [data_inputs $inst] 0] getNet] : [continue]}
    }]
    if {![llength $tie_nets]} { check_error "$cluster has no free gate whose tie net could be taken" }
    set pin [lindex [data_inputs [lindex [dict get $spare_cells $retied] 0]] 0]
    move_pin $pin [lindex $tie_nets 0]
    set joined [lindex $free_gates 0]
    dict set used [$joined getName] [list [lindex [dict get $spare_cells [$joined getName]] 1] "spoiled entry"]
    puts "spoiled: $dropped left the list, $retied/[[$pin getMTerm] getName] on [[lindex $tie_nets 0] getName], [$joined getName] listed"

    set moved [lsort [lmap entry [dict keys $used] { expr {[lindex [dict get $used $entry] 0] eq "revision" ? $entry : [continue]} }]]
    if {$level eq $revision_level && [llength $moved]} {
        set listed_tie ""
        set partner ""
        foreach inst [$block getInsts] {
            if {[string match TIE* [[$inst getMaster] getName]] && [regexp -- $revision_pattern [shown $inst] -> field bit]} {
                dict lappend pairs [list $field $bit] $inst
                if {[shown $inst] eq [lindex $moved 0]} { set key [list $field $bit] }
            }
        }
        foreach inst [dict get $pairs $key] {
            if {[shown $inst] eq [lindex $moved 0]} { set listed_tie $inst } else { set partner $inst }
        }
        set bit_net [[output_pin $listed_tie] getNet]
        set spare_net [[output_pin $partner] getNet]
        move_pin [output_pin $listed_tie] NULL
        move_pin [output_pin $partner] $bit_net
        if {$spare_net ne "NULL"} { move_pin [output_pin $listed_tie] $spare_net }
        puts "spoiled: [shown $partner] drives [$bit_net getName] again in place of [shown $listed_tie]"
    }
}

# in 1.3, each spare's wiring: {LISTED FREE TIED LOGIC OPEN LOADS}
# a spare is free while every data input is on a tie and its output drives no logic.
set state {}
if {$used_file ne ""} {
    dict for {cluster members} $clusters {
        foreach member $members {
            lassign $member inst kind
            lassign [wiring $inst $kind] tied logic open loads
            dict set state [$inst getName] [list [dict exists $used [$inst getName]] \
                [expr {$logic == 0 && $open == 0 && $loads == 0}] $tied $logic $open $loads]
        }
    }
}
proc remaining {inst_name} {
    lassign [dict get $::state $inst_name] listed free
    return [expr {!$listed && $free}]
}

# mix and position of each cluster
set mix [dict get $cluster_mix $level]
set rows {}
set full {}
foreach cluster [lsort [dict keys $clusters]] {
    set members [dict get $clusters $cluster]
    set counts {}
    set xs {}
    set ys {}
    foreach member $members {
        lassign $member inst kind
        if {$used_file eq "" || [remaining [$inst getName]]} { dict incr counts $kind }
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set complete 1
    set row [list $cluster [llength $members] [format %.2f $x] [format %.2f $y]]
    foreach {group least} $mix {
        set held 0
        foreach kind $group {
            if {[dict exists $counts $kind]} { incr held [dict get $counts $kind] }
        }
        lappend row $held
        if {$held < $least} {
            if {$used_file eq ""} { miss "cluster $cluster holds $held [join $group /] of the $least that a full cluster of $level holds" }
            set complete 0
        }
    }
    lappend row [expr {$complete ? "full" : "short"}]
    lappend rows $row
    if {$complete} { lappend full [list $cluster $x $y] }
}
if {![llength $full] && $used_file eq ""} { miss "$level has no full cluster" }

# share of the placed cells
set share [expr {100.0 * $spare_count / [llength $cells]}]
lassign $share_limits low high
if {$share < $low || $share > $high} {
    miss [format "spares are %.2f%% of the %d placed cells of %s, outside %.1f to %.1f%%" $share [llength $cells] $level $low $high]
}

# every cell within reach of a full cluster
set worst 0.0
set worst_cell ""
set worst_cluster ""
set far {}
foreach inst $cells {
    lassign [centre $inst] x y
    set nearest 1e9
    set nearest_cluster ""
    foreach item $full {
        lassign $item cluster cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_cluster $cluster
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [shown $inst]
        set worst_cluster $nearest_cluster
    }
    if {$nearest > $reach_limit} { lappend far [list $nearest [shown $inst]] }
}
if {[llength $far] && [llength $full] && $used_file eq ""} {
    set named [lmap item [lrange [lsort -real -decreasing -index 0 $far] 0 9] {
        format "%s (%.1f um)" [lindex $item 1] [lindex $item 0]
    }]
    miss [format "%d cells lie over %.0f um from a full cluster: %s" [llength $far] $reach_limit [join $named ", "]]
}

# in 1.3, the cell farthest from a free spare of each kind, and of each pair of kinds that stand in for
# one another
# a cell is passed over once a spare lies within the worst distance so far, starting from the spare
# nearest to the cell before, since cells come in rows.
proc farthest {places points} {
    if {![llength $points]} { return {- -} }
    set farthest -1.0
    set farthest_cell -
    set start 0
    set count [llength $points]
    foreach place $places {
        lassign $place cell_name x y
        set nearest 1e9
        set first $start
        for {set step 0} {$step < $count} {incr step} {
            set index [expr {($first + $step) % $count}]
            lassign [lindex $points $index] px py
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$distance < $nearest} {
                set nearest $distance
                set start $index
                if {$nearest <= $farthest} break
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_cell $cell_name
        }
    }
    return [list [format %.1f $farthest] $farthest_cell]
}

set kinds {}
if {$used_file ne ""} {
    set places [lmap inst $cells { list [shown $inst] {*}[centre $inst] }]
    foreach {group least} $mix {
        set group_figures {0 0 0}
        set group_points {}
        foreach kind $group {
            set figures {0 0 0}
            set points {}
            dict for {cluster members} $clusters {
                foreach member $members {
                    lassign $member inst member_kind
                    if {$member_kind ne $kind} continue
                    lset figures 0 [expr {[lindex $figures 0] + 1}]
                    if {[dict exists $used [$inst getName]]} { lset figures 1 [expr {[lindex $figures 1] + 1}] }
                    if {[remaining [$inst getName]]} { lappend points [centre $inst] }
                }
            }
            lset figures 2 [llength $points]
            dict set kinds $kind [concat $figures [farthest $places $points]]
            set group_figures [lmap total $group_figures item $figures { expr {$total + $item} }]
            lappend group_points {*}$points
        }
        if {[llength $group] > 1} { dict set kinds [join $group /] [concat $group_figures [farthest $places $group_points]] }
    }
}

# scan chains
set chained {}
foreach port [scan_inputs] {
    if {[catch {trace_chain $port} elements]} {
        miss "the chain from $port cannot be traced: $elements"
        continue
    }
    set position 0
    foreach element $elements {
        lassign $element kind object
        if {$kind eq "flop"} { dict set chained [$object getName] [list $port [incr position]] }
    }
}

# a used spare against its entry in the list
proc listed_faults {inst kind} {
    set inst_name [$inst getName]
    lassign [dict get $::used $inst_name] listed_kind function
    if {$listed_kind ne $kind} { miss "$inst_name is in the used list as $listed_kind, but is a $kind spare" }
    lassign [dict get $::state $inst_name] listed free tied logic open loads
    if {$free} {
        miss "$inst_name is in the used list ($function) but is still free"
        return
    }
    foreach iterm [data_inputs $inst] {
        set pin [[$iterm getMTerm] getName]
        if {[is_tied $iterm]} {
            miss "$inst_name/$pin is still tied, though the used list has $inst_name for $function"
        } elseif {[lindex [source_of $iterm] 0] eq "open"} {
            miss "$inst_name/$pin is driven by nothing"
        }
    }
    if {!$loads} { miss "the output of $inst_name drives no logic, though the used list has it for $function" }
}

proc unlisted_wiring {inst_name} {
    if {$::used_file eq "" || [dict exists $::used $inst_name]} return
    lassign [dict get $::state $inst_name] listed free tied logic open loads
    if {$logic || $loads} { miss "$inst_name is wired into logic but is not in the used list" }
}

# combinational spares and ties
# an input may reach its tie through buffers and inverters, which repair can add on a net that is not held.
# in 1.3 a used spare is held to its entry in the list, and every other spare to the rules of 1.2.
set combinational 0
set flops 0
set roots {}
foreach cluster [dict keys $clusters] {
    foreach member [dict get $clusters $cluster] {
        lassign $member inst kind
        set inst_name [$inst getName]
        if {$kind eq "dff"} continue
        incr combinational
        if {![$inst isDoNotTouch]} { miss "$inst_name is not dont_touch" }
        if {[dict exists $used $inst_name]} {
            listed_faults $inst $kind
            continue
        }
        unlisted_wiring $inst_name
        if {$kind eq "tie"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![is_tied $iterm]} {
                miss "$inst_name/[[$iterm getMTerm] getName] is driven by [describe {*}[lrange [source_of $iterm] 0 1]], not by a tie cell"
            }
        }
        set loads [net_loads [output_net $inst]]
        if {$loads} { miss "the output of $inst_name drives $loads pins" }
    }
}

# spare flops
foreach cluster [dict keys $clusters] {
    foreach member [dict get $clusters $cluster] {
        lassign $member inst kind
        if {$kind ne "dff"} continue
        incr flops
        set inst_name [$inst getName]
        set data [$inst findITerm D]
        if {[dict exists $used $inst_name]} {
            listed_faults $inst $kind
            if {![$inst isDoNotTouch]} { miss "$inst_name is not dont_touch" }
        } else {
            unlisted_wiring $inst_name
            if {![is_tied $data]} { miss "$inst_name/D is driven by [describe {*}[lrange [source_of $data] 0 1]], not by a tie cell" }
        }
        set clock [$inst findITerm CLK]
        set fault [clock_fault $clock [dict get $clock_ports $level]]
        if {$fault ne ""} {
            miss "$inst_name/CLK $fault"
        } else {
            dict incr roots [[lindex [source_of $clock] 1] getName]
        }
        lassign [source_of [$inst findITerm SE]] kind object stages inversions
        if {$kind ne "port" || [$object getName] ne "scan_en_i" || $inversions % 2} {
            miss "$inst_name/SE is driven by [describe $kind $object], not by scan_en_i"
        }
        if {![dict exists $chained $inst_name]} { miss "$inst_name is on no scan chain" }
    }
}

# revision cells
proc package_constant {text constant} {
    set pattern [string map [list NAME $constant] {localparam\s+logic\s*\[\d+:0\]\s+NAME\s*=\s*\d+'h([0-9A-Fa-f_]+)\s*;}]
    if {![regexp $pattern $text -> digits]} { check_error "$::package sets no $constant" }
    return [expr "0x[string map {_ {}} $digits]"]
}

set revision_summary ""
set moved_bits {}
if {$level eq $revision_level} {
    set channel [open $package]
    set text [read $channel]
    close $channel
    set words [dict create id [package_constant $text ID_VALUE] idcode [expr {([package_constant $text IDCODE_VERSION] << 28) \
        | ([package_constant $text IDCODE_PART] << 12) | ([package_constant $text IDCODE_MANUFACTURER] << 1) | 1}]]

    set expected {}
    dict for {field ranges} $revision_bits {
        foreach {first last} $ranges {
            for {set bit $first} {$bit <= $last} {incr bit} {
                dict set expected [list $field $bit] [expr {([dict get $words $field] >> $bit) & 1}]
            }
        }
    }

    set found {}
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        if {[regexp -- $revision_pattern [shown $inst] -> field bit]} {
            dict lappend found [list $field $bit] $inst
        }
    }

    set values {}
    set readback {id 0 idcode 0}
    set apart 0.0
    dict for {key bit_value} $expected {
        lassign $key field bit
        set label "[string toupper $field]\[$bit\]"
        if {![dict exists $found $key]} {
            miss "$label has no revision cells"
            continue
        }
        set ties [dict get $found $key]
        set masters [lsort [lmap tie $ties { regsub {x\d.*$} [[$tie getMaster] getName] "" }]]
        if {$masters ne {TIEHI TIELO}} {
            miss "$label has the revision cells [join [lmap tie $ties { shown $tie }] {, }], not one TIEHI and one TIELO"
            continue
        }
        lassign [concat {*}[lmap tie $ties { centre $tie }]] x0 y0 x1 y1
        set apart [expr {max($apart, abs($x0 - $x1) + abs($y0 - $y1))}]
        set driving [lmap tie $ties { expr {[net_loads [output_net $tie]] ? $tie : [continue]} }]
        if {[llength $driving] != 1} {
            miss "$label is driven by [llength $driving] of its two tie cells, not by one"
            continue
        }
        set tie [lindex $driving 0]
        set value [string match TIEHI* [[$tie getMaster] getName]]
        dict set values $key $value
        dict set readback $field [expr {[dict get $readback $field] | ($value << $bit)}]
        if {$value != $bit_value} { miss "$label reads $value from [shown $tie], and the package sets $bit_value" }
    }
    dict for {key ties} $found {
        if {![dict exists $expected $key]} {
            miss "[join [lmap tie $ties { shown $tie }] {, }] match the revision cells' names but stand for no revision bit"
        }
    }

    # in 1.3, each tie that the list gives a bit must drive it
    dict for {key ties} $found {
        foreach tie $ties {
            set tie_name [shown $tie]
            if {![dict exists $used $tie_name]} continue
            dict set moved_bits $tie_name $key
            lassign [dict get $used $tie_name] listed_kind function
            set value [string match TIEHI* [[$tie getMaster] getName]]
            if {$listed_kind ne "revision"} { miss "$tie_name is in the used list as $listed_kind, but is a revision cell" }
            if {![net_loads [output_net $tie]]} { miss "$tie_name is in the used list ($function) but drives nothing" }
            if {[regexp {now ([01])$} $function -> now] && $now != $value} { miss "$tie_name gives $value, and the used list has $now" }
        }
    }
    if {[dict size $values] == [dict size $expected]} {
        set revision_summary [format "%d revision bits of %d tie cells read ID\[15:0\] 0x%04X, IDCODE\[31:28\] 0x%X and IDCODE\[11:1\] 0x%03X, partners at most %.1f um apart" \
            [dict size $values] [expr {2 * [dict size $values]}] [expr {[dict get $readback id] & 0xFFFF}] \
            [expr {[dict get $readback idcode] >> 28 & 0xF}] [expr {[dict get $readback idcode] >> 1 & 0x7FF}] $apart]
    }
}

# entries of the list that name no cell of the level
dict for {entry item} $used {
    if {![dict exists $state $entry] && ![dict exists $moved_bits $entry]} {
        miss "$entry of the used list is no spare or revision cell of $level"
    }
}

# report
set groups [lmap {group least} $mix { join $group / }]
if {$used_file eq ""} {
    say [format "%s %s: %d clusters, %d full; %d spares in %d placed cells without fill and taps, %.2f%% (limits %.1f to %.1f%%)" \
        $level $name [dict size $clusters] [llength $full] $spare_count [llength $cells] $share $low $high]
    say [format "%s %s: worst distance %.1f um, %s to cluster %s (limit %.0f um)" $level $name $worst $worst_cell $worst_cluster $reach_limit]
} else {
    set taken [llength [lmap entry [dict keys $used] { expr {[dict exists $state $entry] ? 1 : [continue]} }]]
    set free_count [llength [lmap entry [dict keys $state] { expr {[remaining $entry] ? 1 : [continue]} }]]
    say [format "%s %s: %d clusters; %d spares in %d placed cells without fill and taps, %.2f%% (limits %.1f to %.1f%%)" \
        $level $name [dict size $clusters] $spare_count [llength $cells] $share $low $high]
    say [format "%s %s: %d spares used and %d revision bits moved, as %s lists; %d spares free" \
        $level $name $taken [dict size $moved_bits] $used_file $free_count]
    say [format "%s %s: the full mix of a cluster and the %.0f um reach are reported and not held in 1.3, %s" $level $name \
        $reach_limit "since a used cluster no longer holds the full mix"]
    if {[llength $full]} {
        say [format "%s %s: %d clusters keep the full mix in free spares; worst distance %.1f um, %s to cluster %s (not held)" \
            $level $name [llength $full] $worst $worst_cell $worst_cluster]
    } else {
        say "$level $name: no cluster keeps the full mix in free spares (not held)"
    }
    say "$level $name: farthest cell from a free spare of each kind (not held)"
    say [join {kind spares used free farthest_um cell} \t]
    dict for {kind figures} $kinds { say [join [list $kind {*}$figures] \t] }
    write_rows $checks_dir/spares/${level}_kinds.tsv {kind spares used free farthest_um cell} \
        [lmap {kind figures} $kinds { list $kind {*}$figures }]
}
say [format "%s %s: %d combinational spares and ties, %d spare flops clocked from %s" $level $name $combinational $flops \
    [join [lmap {port count} $roots { format "%s (%d)" $port $count }] ", "]]
if {$revision_summary ne ""} { say "$level $name: $revision_summary" }
say [join [concat cluster cells x_um y_um $groups mix] \t]
foreach row $rows { say [join $row \t] }
write_rows $checks_dir/spares/$level.tsv [concat cluster cells x_um y_um $groups mix] $rows
write_rows $checks_dir/spares/${level}_summary.tsv \
    {level database clusters full_clusters spares cells share_pct worst_um spare_flops} \
    [list [list $level $name [dict size $clusters] [llength $full] $spare_count [llength $cells] [format %.2f $share] \
        [format %.1f $worst] $flops]]

foreach failure $failures { say "spares: FAIL: $failure" }
if {[llength $failures]} { exit 3 }
say "spares: PASS"
