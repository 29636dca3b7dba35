# Seram-RFMT mode constraints as resolved on the routed block

source [file join [file dirname [info script]] rfmt_views_load.tcl]
set corners $::env(RFMT_VIEWS_CORNERS)
views_load $corners
views_read_spef $corners

# Source the mode's constraints with the tree built, so that each port budget takes the register
# nearest the mean clock arrival as its reference pin
set ::clock_tree_built 1
source $::env(RFMT_VIEWS_MODE_SDC)
views_note "sourced $::env(RFMT_VIEWS_MODE_SDC)"

write_sdc -no_timestamp $::env(RFMT_VIEWS_SDC)

# write_sdc lists the derates on the memories' library cells, one for each corner's library, in
# an order that changes from run to run. Sort each run of such lines, so that two builds of the
# same database give the same file. The lines are independent, so their order has no meaning.
set channel [open $::env(RFMT_VIEWS_SDC) r]
set lines [split [read -nonewline $channel] \n]
close $channel
set sorted {}
set group {}
set derates 0
foreach line [concat $lines [list {}]] {
  if {[regexp {^set_timing_derate .*\[get_lib_cells } $line]} {
    lappend group $line
    incr derates
    continue
  }
  if {[llength $group]} {
    lappend sorted {*}[lsort $group]
    set group {}
  }
  lappend sorted $line
}
set channel [open $::env(RFMT_VIEWS_SDC) w]
puts -nonewline $channel [join [lrange $sorted 0 end-1] \n]
puts $channel ""
close $channel
views_note "sorted $derates library-cell derate lines"
views_stamp $::env(RFMT_VIEWS_SDC) "# %s"
views_note "wrote $::env(RFMT_VIEWS_SDC)"
