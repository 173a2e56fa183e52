# Setup slack of the event arbiter's grant paths and urgent flags at SS, on a final cluster database and its
# extracted wires, in the same session setup as the ECO rounds (ECO_LEVEL=cluster)

source [file join [file dirname [info script]] level.tcl]
set label $::env(ECO_SLACK_LABEL)
set path_count 10

# The SDC propagates the clocks only once the tree is built, as the rounds take it to be
read_db $::env(ECO_SLACK_ODB)
eco_read_corners
set ::clock_tree_built 1
eco_read_sdc func
eco_set_rc
read_spef -corner slow $::env(ECO_SLACK_SPEF)
read_spef -corner fast $::env(ECO_SLACK_SPEF)

# Groups: paths into and out of the urgent flags, into the grant's registers in the arbiter (the specification's
# ECO reserve), and into the slice registers that the pops steer
proc data_pins {patterns} {
  return [get_pins -quiet -of_objects [get_cells -quiet $patterns] -filter "direction == input && name == D"]
}
set urgent_cells [get_cells -quiet {u_event_arbiter.urgent*}]
set groups [list \
  "urgent in" [list -to [data_pins {u_event_arbiter.urgent*}]] \
  "urgent out" [list -from [get_pins -quiet -of_objects $urgent_cells -filter "name == CLK"]] \
  "grant" [list -to [data_pins {u_event_arbiter.above_last* u_event_arbiter.m_evt_valid* u_event_arbiter.skid_valid*
    u_event_arbiter.m_evt_data* u_event_arbiter.skid_data*}]] \
  "slices" [list -to [data_pins {g_slice*.u_event_slice.count* g_slice*.u_event_slice.evt_ready*
    g_slice*.u_event_slice.out_valid* g_slice*.u_event_slice.read_pointer*}]]]

set report [open $::env(ECO_SLACK_REPORT) a]
puts $report "$label: [file normalize $::env(ECO_SLACK_ODB)]"
set endpoints {}
foreach {group selection} $groups {
  lassign $selection option pins
  if {![llength $pins]} {
    puts $report [format "  %-10s %4d pins" $group 0]
    continue
  }
  set path [lindex [find_timing_paths -path_delay max -scenes slow $option $pins -group_path_count 1 -slack_max 1e9 \
    -sort_by_slack] 0]
  if {$path eq ""} {
    error "arbiter_slack: no timed path for the $group group of $label"
  }
  puts $report [format "  %-10s %4d pins  worst %7.1f ps  %s -> %s" $group [llength $pins] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  foreach path [find_timing_paths -path_delay max -scenes slow $option $pins -group_path_count $path_count \
      -endpoint_path_count 1 -slack_max 1e9 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $endpoints $endpoint] || $slack < [dict get $endpoints $endpoint]} {
      dict set endpoints $endpoint $slack
    }
  }
}
puts $report "  worst $path_count endpoints:"
set worst [lsort -real -stride 2 -index 1 $endpoints]
foreach {endpoint slack} [lrange $worst 0 [expr {2 * $path_count - 1}]] {
  puts $report [format "    %7.1f ps  %s" $slack $endpoint]
}
close $report
