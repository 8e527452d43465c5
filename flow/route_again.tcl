# Route again past pins without an access point

# The detailed router's first pass reworks every tile, standing wires too.
# In the top's routed repair it stopped on a pin without an access point
# (DRT-1231): the sixth pass's on a flop 7 um from the nearest change (run
# ecoroute-pick-top), this pass's on the scan enable pin of
# u_pick.class_length[75], more than 20 um from any change, with every net
# of that flop standing (run ecoroute-pin-probe). With that pin's net
# unrouted as well, the router went past it. A second route in the same
# session kept the first one's 3,249 violations through all its passes
# (run ecoroute-again-probe), so the stage is run again instead: where the
# file that ROUTE_AGAIN_NETS names exists, the router first unroutes the
# nets it lists, and when it stops on a pin without an access point, that
# pin's net is added to the file before the stage fails. The routed
# repair's command (flow/route_again.sh) runs the stage again while the list
# grows. The confirm's routed repair stopped in the same way on the scan
# enable pin of u_hold.g_step[3].word_hold[43] (run make-signoff-5), so the
# partitions' routed repair runs the same way.
if {[info commands detailed_route_once] eq ""} {
  rename detailed_route detailed_route_once
  proc detailed_route {args} {
    if {![info exists ::env(ROUTE_AGAIN_NETS)]} {
      detailed_route_once {*}$args
      return
    }
    set block [ord::get_db_block]
    set list_file $::env(ROUTE_AGAIN_NETS)
    if {[file exists $list_file]} {
      set stream [open $list_file]
      set names [split [string trim [read $stream]] "\n"]
      close $stream
      foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "no net $name to unroute"
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        puts "SUMMARY detail_route: $name unrouted first, as a pin of it had no access point"
      }
    }
    set status [catch {tee -variable output [list detailed_route_once {*}$args]} message options]
    if {$status && [regexp {Pin (\S+)/([^/\s]+) does not have access point} $output -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [[$inst findITerm $pin_name] getNet] ne "NULL"} {
        set stream [open $list_file a]
        puts $stream [[[$inst findITerm $pin_name] getNet] getName]
        close $stream
      }
    }
    if {$status} {
      return -options $options $message
    }
  }
}
