# With several corners loaded, at_mean_arrival gives every corner one reference register,
# the one nearest the mean arrival at all of them. Sign-off loads one corner a session and
# takes the register nearest that corner's mean. Where the shared register is clocked after
# a corner's own, that corner's input hold and output setup read better than sign-off's;
# where it is clocked before, its input setup and output hold do. The ports files move
# their budgets by the largest gap of each kind, so that the flow's sessions with several
# corners judge every port at least as hard as sign-off. With one corner loaded, both gaps
# are zero and the budgets are the published ones.

# {early late} in ps, each at least 0: by how much the shared register's early arrival is
# after, and its late arrival before, those of any register within 0.25 ps of a corner's
# mean. Sign-off extracts the wires itself and may take any of them, and registers of the
# same mean arrival differ by a few picoseconds in their early and late ones. Input hold and
# output setup count from the early arrival, input setup and output hold from the late one.
proc reference_gaps {outside} {
  if {[lsearch -exact $outside -reference_pin] < 0 || [llength [sta::scenes]] < 2} {
    return {0.0 0.0}
  }
  set clock [lindex $outside [expr {[lsearch -exact $outside -clock] + 1}]]
  set shared [lindex $outside [expr {[lsearch -exact $outside -reference_pin] + 1}]]
  set early 0.0
  set late 0.0
  dict for {scene pins} [::clock_arrival::sinks $clock] {
    set mean [::clock_arrival::mean $pins]
    lassign [reference_arrival $clock $shared $scene] shared_early shared_late
    set candidates 0
    dict for {pin time} $pins {
      if {abs($time - $mean) > 0.25} {
        continue
      }
      incr candidates
      lassign [reference_arrival $clock $pin $scene] pin_early pin_late
      set early [expr {max($early, $shared_early - $pin_early)}]
      set late [expr {max($late, $pin_late - $shared_late)}]
    }
    if {$candidates == 0} {
      error "reference_gaps: no register within 0.25 ps of the mean arrival of $clock at $scene"
    }
  }
  return [list $early $late]
}

# {early late}: the rising arrival of the clock at a register's clock pin, in ps
proc reference_arrival {clock pin scene} {
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "reference_gaps: no rising arrival of $clock at [get_full_name $pin] at $scene"
  }
  return [list $early $late]
}
