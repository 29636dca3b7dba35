# Seram-RFMT parasitics at one extraction corner

source [file join [file dirname [info script]] rfmt_views_load.tcl]
set corner $::env(RFMT_VIEWS_CORNER)
read_db $::env(RFMT_VIEWS_ODB)
views_note "read $::env(RFMT_VIEWS_ODB)"

# Extract with model 0 at every corner. The kit's rules hold that one model, so the slow, typical
# and fast files carry the same values, as in the flow's own extraction.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RFMT_VIEWS_RULES)
views_note "extracted $corner"

# write_spef puts the time of the run into the *DATE line. Write a temporary file and copy it with
# a fixed date, so that two builds of the same database give the same file.
set written $::env(RFMT_VIEWS_SPEF).written
write_spef $written
file delete [file join [pwd] rfmt.totCap]
set source [open $written r]
set target [open $::env(RFMT_VIEWS_SPEF) w]
fconfigure $source -translation binary
fconfigure $target -translation binary
set dated 0
for {set line 0} {$line < 20 && [gets $source text] >= 0} {incr line} {
  if {[string match {\*DATE *} $text]} {
    set text {*DATE "not recorded"}
    incr dated
  }
  puts $target $text
  if {$dated} {
    break
  }
}
if {$dated != 1} {
  close $source
  close $target
  utl::error FLW 932 "rfmt_views: no *DATE line in the header of $written"
}
fcopy $source $target
close $source
close $target
file delete $written
views_note "wrote $::env(RFMT_VIEWS_SPEF) with a fixed date"
