# slang keeps a generate index of the black-boxed partition as a parameter of
# every rcm_port instance, and OpenSTA cannot read the netlist with it, so each
# such parameter is taken off.
set dump [tee -q -s result.string dump rcm_top/t:rcm_port]
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
  setparam -unset $name rcm_top/t:rcm_port
}
