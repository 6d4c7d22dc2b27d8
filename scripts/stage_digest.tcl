# Digest of a stage's database, for comparing two builds of one stage: the DEF that the database writes, cut into its
# sections (die and rows, pins, components, special nets, nets with their wires), with a checksum and a count of each.
# Two databases that the same stage wrote from the same input are equal where every section's checksum is.
#   DIGEST_ODB  the database
#   DIGEST_DEF  where to write its DEF (kept, so that two DEFs can be compared line by line)
foreach variable {DIGEST_ODB DIGEST_DEF} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "stage_digest: FAIL $variable is not set"
    exit 1
  }
}
if {![file exists $::env(DIGEST_ODB)]} {
  puts "stage_digest: FAIL $::env(DIGEST_ODB) is missing"
  exit 1
}
read_db $::env(DIGEST_ODB)
write_def $::env(DIGEST_DEF)

# SECTIONS
# Everything before COMPONENTS, PINS included, is the header; each of COMPONENTS, SPECIALNETS and NETS runs to its END line
set handle [open $::env(DIGEST_DEF)]
set section header
set text [dict create]
set lines [dict create]
while {[gets $handle line] >= 0} {
  if {[regexp {^(PINS|COMPONENTS|SPECIALNETS|NETS|BLOCKAGES|GROUPS|REGIONS) } $line -> name]} { set section [string tolower $name] }
  dict append text $section "$line\n"
  dict incr lines $section
  if {[regexp {^END (PINS|COMPONENTS|SPECIALNETS|NETS|BLOCKAGES|GROUPS|REGIONS)$} $line]} { set section other }
}
close $handle
foreach section {components nets specialnets} {
  if {![dict exists $text $section]} {
    puts "stage_digest: FAIL the DEF of $::env(DIGEST_ODB) has no [string toupper $section] section"
    exit 1
  }
}
set block [ord::get_db_block]
puts "stage_digest: [file tail $::env(DIGEST_ODB)] [llength [$block getInsts]] instances [llength [$block getNets]] nets"
foreach section [lsort [dict keys $text]] {
  set sum [lindex [exec sha256sum << [dict get $text $section]] 0]
  puts "stage_digest: section $section lines [dict get $lines $section] sha256 $sum"
}
