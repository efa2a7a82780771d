# Lists every Tcl command of the tool that runs this script, one a line, into COMMAND_LIST.
set out [open $::env(COMMAND_LIST) w]
puts $out [join [lsort [info commands]] \n]
close $out
