# ============================================================================
# eco_names_fault.tcl  A copy of a database with one instance name changed
# ============================================================================
# Bad input for scripts/eco_names.py: the first instance whose name holds an
# escaped slash loses the backslash, as sign-off's frozen check prints such
# names. Environment: ECO_NAMES_DB (read), ECO_NAMES_FAULT (written).
read_db $::env(ECO_NAMES_DB)
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string first "\\/" $name] >= 0} {
        set plain [string map [list "\\/" "/"] $name]
        $inst rename $plain
        puts "renamed $name to $plain"
        write_db $::env(ECO_NAMES_FAULT)
        exit 0
    }
}
puts "no instance name with an escaped slash"
exit 1
