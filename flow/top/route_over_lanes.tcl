# Global routing over the lanes, sourced by the routing stage's hook and by
# the ECO before their first global_route.
#
# The global router blocks every routing layer over a hard macro (LEF CLASS
# BLOCK), whatever the macro's obstructions say. The lane's abstract
# obstructs M1 to M6 only, and the plan leaves M7 over a lane to the top's
# north-south wires; with the lanes blocked, M7 over them kept 3 of 384
# signal segments, and nets between channels went round the lanes through
# the east and west strips on M2 to M5: a scan input from the north edge to
# the channel under lane 3 took 215 um of wire for 112 um of distance and
# read 497 ps of slew at the slow corner, and clock leaves across a lane came
# up to 272 ps slow. Routing the floorplan at 4_cts, the lane as a core cell
# took M7's resources from 0.99 to 2.27 million with M2 to M6 unchanged (the
# obstructions still count), and the total wire from 485,470 to 463,273 um.
#
# So the lane master is a core cell while the global router runs, and a
# block again for everything else: pin access, placement, legalisation,
# detailed routing and the written database see the lane as it is.

# A global-routing cell that straddles a lane's west or east edge keeps the
# capacity of its sliver outside the lane on M2 to M6, so the router ran M7
# up such a column into the lane's height and dropped to M2 there; detailed
# routing then left 22 shorts and spacing faults against the lane's
# obstructions along the west edges of lanes 1 and 2. M7 is taken out of the
# cells within 0.9 um of those edges (a cell is 0.57 um), over each lane's
# height and 0.9 um beyond, which leaves the crossings to columns fully over
# the lane, entered from the channels. At 4_cts this left no M7 route in an
# edge column, against 12 without it.
proc block_lane_edge_columns {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "spmv_lane"} continue
    set box [$inst getBBox]
    set bottom [expr {[ord::dbu_to_microns [$box yMin]] - 0.9}]
    set top [expr {[ord::dbu_to_microns [$box yMax]] + 0.9}]
    foreach edge [list [$box xMin] [$box xMax]] {
      set x [ord::dbu_to_microns $edge]
      set_global_routing_region_adjustment [list [expr {$x - 0.9}] $bottom [expr {$x + 0.9}] $top] \
        -layer M7 -adjustment 1.0
      incr count
    }
  }
  if {$count != 8} { error "route over lanes: $count lane edges, not 8" }
}

if {[info commands global_route_over_blocks] eq ""} {
  block_lane_edge_columns
  rename global_route global_route_over_blocks
  proc global_route {args} {
    set master [[ord::get_db] findMaster spmv_lane]
    if {$master eq "NULL"} { error "route over lanes: no spmv_lane master" }
    if {[$master getType] ne "BLOCK"} { error "route over lanes: spmv_lane is [$master getType], not BLOCK" }
    $master setType CORE
    set code [catch {uplevel 1 [list global_route_over_blocks {*}$args]} result options]
    $master setType BLOCK
    return -options $options $result
  }
  puts "route over lanes: global routing takes the lanes' M7"
}
