# lanes as the router sees them
# This router takes the whole area of a BLOCK master as blocked up to the top
# routing layer, whatever its obstructions, so the buses could not cross the
# lanes on M7. The lane's abstract blocks M1 to M6 over its whole core and
# leaves M7 free, which the detailed router reads from the shapes. For global
# routing only, the lane master is given the class RING, whose obstructions
# and pins are read as drawn; the post-route hook gives the class back before
# the database is written.
set lane_master [[ord::get_db] findMaster fsed_lane]
if {$lane_master eq "NULL" || [$lane_master getType] ne "BLOCK"} {
  error "global_route_pre: no fsed_lane master of class BLOCK"
}
$lane_master setType RING
utl::info FLW 940 "global_route_pre: fsed_lane routed through its obstructions, M7 free over it"
