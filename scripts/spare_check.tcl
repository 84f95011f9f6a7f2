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
        dict incr counts $kind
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
            miss "cluster $cluster holds $held [join $group /] of the $least that a full cluster of $level holds"
            set complete 0
        }
    }
    lappend row [expr {$complete ? "full" : "short"}]
    lappend rows $row
    if {$complete} { lappend full [list $cluster $x $y] }
}
if {![llength $full]} { miss "$level has no full cluster" }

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
if {[llength $far] && [llength $full]} {
    set named [lmap item [lrange [lsort -real -decreasing -index 0 $far] 0 9] {
        format "%s (%.1f um)" [lindex $item 1] [lindex $item 0]
    }]
    miss [format "%d cells lie over %.0f um from a full cluster: %s" [llength $far] $reach_limit [join $named ", "]]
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

# combinational spares and ties
# an input may reach its tie through buffers and inverters, which repair can add on a net that is not held.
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
        if {![is_tied $data]} { miss "$inst_name/D is driven by [describe {*}[lrange [source_of $data] 0 1]], not by a tie cell" }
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
    if {[dict size $values] == [dict size $expected]} {
        set revision_summary [format "%d revision bits of %d tie cells read ID\[15:0\] 0x%04X, IDCODE\[31:28\] 0x%X and IDCODE\[11:1\] 0x%03X, partners at most %.1f um apart" \
            [dict size $values] [expr {2 * [dict size $values]}] [expr {[dict get $readback id] & 0xFFFF}] \
            [expr {[dict get $readback idcode] >> 28 & 0xF}] [expr {[dict get $readback idcode] >> 1 & 0x7FF}] $apart]
    }
}

# report
set groups [lmap {group least} $mix { join $group / }]
say [format "%s %s: %d clusters, %d full; %d spares in %d placed cells without fill and taps, %.2f%% (limits %.1f to %.1f%%)" \
    $level $name [dict size $clusters] [llength $full] $spare_count [llength $cells] $share $low $high]
say [format "%s %s: worst distance %.1f um, %s to cluster %s (limit %.0f um)" $level $name $worst $worst_cell $worst_cluster $reach_limit]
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
