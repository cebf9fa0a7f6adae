# Constant outputs in a written timing view
# write_timing_model gives an output that a tie cell drives no arc and no
# function, so a level that reads the view finds an output port with no path
# and no value. mark_constant_outputs gives each such output of the current
# design the Liberty function of its constant, which the reading timer
# propagates like a tie cell's. constant_outputs is called before the SDC is
# read, so that only tie cells and no case analysis of one mode set the value.
proc constant_outputs {} {
  set constants {}
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      lappend constants [get_full_name $port] $value
    }
  }
  return $constants
}

# gives each output of constants (name, value pairs) its function in lib_file
# and returns the number marked
proc mark_constant_outputs {lib_file constants} {
  set stream [open $lib_file r]
  set text [read $stream]
  close $stream
  foreach {name value} $constants {
    set head "pin(\"$name\") \{\n      direction : output;"
    set at [string first $head $text]
    if {$at < 0} {
      error "constant outputs: pin $name not found in $lib_file"
    }
    set end [expr {$at + [string length $head]}]
    set text [string replace $text $at [expr {$end - 1}] "$head\n      function : \"$value\";"]
  }
  set stream [open $lib_file w]
  puts -nonewline $stream $text
  close $stream
  puts [format "constant outputs: %d marked in %s" [expr {[llength $constants] / 2}] $lib_file]
  return [expr {[llength $constants] / 2}]
}
