# Settings that a stage reads: tclsh flow/settings.tcl LEVEL ARRAY...

set level [lindex $argv 0]
source build/tech/tech.tcl
source flow/config/$level.tcl

# Tool versions count as settings, so a new tool reruns every stage.
puts "openroad [exec openroad -version]"
puts "yosys [exec yosys -V]"

# The thread count is left out, because placement gives the same result at 4
# and 8 threads (run record "Placement threads").
foreach name [lrange $argv 1 end] {
  foreach key [lsort [array names $name]] {
    if {"$name\($key\)" ne "place(threads)"} {
      puts "$name\($key\) [set ${name}($key)]"
    }
  }
}
