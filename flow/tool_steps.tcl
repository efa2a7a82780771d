# Steps of the layout that only some place-and-route tools perform. The make include of the tools
# names a hook file in LAYOUT_TOOL_HOOKS, which defines a procedure tool_step_NAME for each step
# that its tool performs; the tools' README gives each step, what it does and what its absence
# costs. A step that the hook file does not define, or a run without a hook file, is left out
# with a line in the log, and the layout keeps to OpenROAD's own commands.

proc ::tool_step {name args} {
  if {![llength [info procs ::tool_step_$name]] && [info exists ::env(LAYOUT_TOOL_HOOKS)]
      && $::env(LAYOUT_TOOL_HOOKS) ne ""} {
    source $::env(LAYOUT_TOOL_HOOKS)
  }
  if {[llength [info procs ::tool_step_$name]]} {
    puts "tool step $name: [join $args { }]"
    return [uplevel 1 [list ::tool_step_$name {*}$args]]
  }
  puts "tool step $name: not performed by this tool, left out"
  return {}
}
