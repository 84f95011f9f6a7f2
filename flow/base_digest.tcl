source flow/common.tcl
read_db $::env(BASE_DB)
file mkdir $build/reports
source flow/eco_common.tcl
source flow/metal_common.tcl

# the digest of a signed-off base, or its check
# a spoiled base, one cell moved by a site, must be refused.
if {$::env(MODE) eq "write"} {
    lassign [instance_digest $build/reports/base_instances.txt] count sum
    set channel [open $::env(DIGEST) w]
    puts $channel "# $::env(ORIGIN), written by flow/base_digest.tcl (make base-digest)"
    puts $channel "level $level"
    puts $channel "gds_sha256 [lindex [exec sha256sum $::env(BASE_GDS)] 0]"
    puts $channel "instances $count"
    puts $channel "instance_sha256 $sum"
    close $channel
    puts "base: $count instances of $level in $::env(DIGEST)"
} else {
    if {[info exists ::env(SPOIL)]} {
        set inst [lindex [$block getInsts] 0]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [[lindex [$block getRows] 0] getSpacing]}] $y
        puts "base: [$inst getName] moved by one site"
    }
    check_base $::env(DIGEST) $::env(BASE_GDS)
}
