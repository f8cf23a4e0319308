# ============================================================================
# scan_cut_chain.tcl  Placed database with chain 3 cut at its first flop
# ============================================================================
# Usage: openroad scan_cut_chain.tcl with CASE_DATABASE, CASE_CHAINS, CASE_OUTPUT set

read_db $::env(CASE_DATABASE)
set block [ord::get_db_block]

set report [open $::env(CASE_CHAINS)]
set first ""
while {[gets $report line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "scan_in\[3\]"} {
        set first [lindex $fields 4]
    }
}
close $report

set inst [$block findInst $first]
if {$inst eq "NULL"} {
    puts "no instance $first"
    exit 1
}
[$inst findITerm SCD] disconnect
puts "cut chain 3 at $first"
write_db $::env(CASE_OUTPUT)
