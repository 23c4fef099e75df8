# ABC SCRIPT
# ORFS hands abc its speed script by path, so the command is wrapped to give ABC the
# project's mapping script in its place. Any other script passes unchanged.
proc abc {args} {
  set index [lsearch -exact $args -script]
  if {$index >= 0 && [file tail [lindex $args [expr {$index + 1}]]] eq "abc_speed.script"} {
    lset args [expr {$index + 1}] $::env(PROJECT_DIR)/flow/scripts/abc_map.script
  }
  yosys abc {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
