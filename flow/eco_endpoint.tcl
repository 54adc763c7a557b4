# The name of the net at a timing path's endpoint, for the ECO's stages. A
# register pin's net comes from the timer; an output port's from the
# database, since the timer has no net of a port (get_nets -of_objects
# gives none for a port's pin, and STA-0100 for the port). An endpoint
# whose net cannot be read stops the stage.
proc endpoint_net_name {block path_end} {
  if {$path_end eq "" || $path_end eq "NULL"} {
    error "a path end is empty"
  }
  set pin [get_property $path_end endpoint]
  if {$pin eq "" || $pin eq "NULL"} {
    error "a path end has no endpoint"
  }
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]] == 1} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "endpoint $name: the port has no net in the database"
    }
    return [[$bterm getNet] getName]
  }
  set nets [get_nets -quiet -of_objects $pin]
  if {[llength $nets] != 1} {
    error "endpoint $name: [llength $nets] nets"
  }
  return [get_full_name $nets]
}
