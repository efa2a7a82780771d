# Timed inputs: each port named in CONSTRAINT_TIMED_INPUTS must start setup-timed paths in the
# constraints just read, at least one of them to a scan enable pin (SE), so that a mode that is
# meant to time the port cannot hold it constant or cut it. Sourced by the constraint checks.

proc ::timed_input_check {port} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $paths]} {
    error "constraint check: $port starts no setup-timed path in $::env(LAYOUT_SDC)"
  }
  set enables 0
  set latest {}
  set worst {}
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    if {[string match */SE $pin] || [string match */scan_en $pin]} {
      incr enables
    }
    set arrival [get_property $path arrival]
    set slack [get_property $path slack]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {!$enables} {
    error "constraint check: $port reaches no scan enable pin by a timed path in $::env(LAYOUT_SDC)"
  }
  puts [format "constraint check: %s timed to %d endpoints (%d scan enable pins), latest arrival %.1f ps, worst setup slack %.1f ps" \
    $port [llength $paths] $enables $latest $worst]
}

if {[info exists ::env(CONSTRAINT_TIMED_INPUTS)]} {
  foreach port $::env(CONSTRAINT_TIMED_INPUTS) {
    ::timed_input_check $port
  }
}
