# ============================================================================
# pin_wrong_edge.tcl  Placed database with one bus output moved west
# ============================================================================

read_db build/flow/results/3_4_place.odb

# bus_out[0] belongs on the east edge; here it lands between the buffer rows
# on the west edge, where the floorplan puts the bus inputs.
set die [[ord::get_db_block] getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2000.0}]
place_pin -pin_name {bus_out[0]} -layer Metal3 -location [list 0 $middle] -pin_size {0.4 0.4} \
    -force_to_die_boundary

write_db build/flow/cases/pin_wrong_edge.odb
