read_db $::env(STAGE)
set block [ord::get_db_block]

proc spare_names {pattern} {
    lsort [lmap inst [[ord::get_db_block] getInsts] { expr {[string match $pattern [$inst getName]] ? [$inst getName] : [continue]} }]
}

# an edit of a dont_touch cell or of one on a dont_touch net, which keeps the flags
proc release {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            lappend nets $net
            $net setDoNotTouch 0
        }
    }
    return $nets
}

proc edit {inst script} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set nets [release $inst]
    uplevel 1 $script
    foreach net $nets { $net setDoNotTouch 1 }
    $inst setDoNotTouch $held
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

# the first cluster loses a NAND2, and a NOR2 of another cluster its input A
set nand [lindex [spare_names spare_c*_nand2_*] 0]
regexp {^spare_c(\d\d)_} $nand -> cluster
set removed [$block findInst $nand]
$removed setDoNotTouch 0
set nets [release $removed]
odb::dbInst_destroy $removed
foreach net $nets { $net setDoNotTouch 1 }
set nor [lindex [lsearch -all -inline -not [spare_names spare_c*_nor2_*] spare_c${cluster}_*] 0]
set opened [$block findInst $nor]
edit $opened { [$opened findITerm A] disconnect }
puts "spoiled: $nand removed, $nor/A open"

# at the top, the first revision bit moves to its partner
set pairs {}
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]] &&
            [regexp -- $::env(REVISION_PATTERN) [string map {\\ ""} [$inst getName]] -> field bit]} {
        dict lappend pairs [list $field $bit] $inst
    }
}
if {[dict size $pairs]} {
    foreach inst [dict get $pairs [lindex [lsort [dict keys $pairs]] 0]] {
        set net [[output_of $inst] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            set driving $inst
            set bit_net $net
        } else {
            set partner $inst
        }
    }
    edit $driving {
        [output_of $driving] disconnect
        edit $partner {
            [output_of $partner] disconnect
            [output_of $partner] connect $bit_net
        }
    }
    puts "spoiled: [$partner getName] drives [$bit_net getName] in place of [$driving getName]"
}

# one scan hop passes a single inverter, which inverts the chain behind it
set hop ""
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver ne "" && [string match SDF* [[$driver getMaster] getName]]} { set hop $inst; break }
}
if {$hop eq ""} { error "spoil: no scan hop from flop to flop" }
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] spoil_scan_inverter]
$inverter setLocation {*}[$hop getLocation]
$inverter setPlacementStatus PLACED
set inverted [odb::dbNet_create $block spoil_scan_inverted]
set si [$hop findITerm SI]
set net [$si getNet]
$si disconnect
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
$si connect $inverted
puts "spoiled: [$hop getName]/SI behind one inverter"

write_db $::env(OUTPUT)
