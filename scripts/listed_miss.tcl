# Failed CI step against its bound

proc give_up {text} {
  puts "listed_miss: $text"
  puts "listed_miss: FAIL, the step's figures could not be compared with a bound"
  exit 1
}

# Print only the first 20 failures, to keep the log short where there are
# thousands of violations. Every failure still counts.
proc fail {text} {
  lappend ::failures $text
  if {[llength $::failures] <= 20} {
    puts "listed_miss: FAIL $text"
  }
}

set number {-?[0-9]+(?:\.[0-9]+)?(?:e[-+]?[0-9]+)?}
set failures {}
foreach key {NAME LOG} {
  if {![info exists ::env($key)]} {
    give_up "$key is unset"
  }
}
set name $::env(NAME)
set pending [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]

# Find the step's one row
if {![file readable $pending]} {
  give_up "$pending is missing"
}
set stream [open $pending]
set rows {}
while {[gets $stream line] >= 0} {
  if {[lindex [regexp -inline {^\S+} $line] 0] eq $name} {
    lappend rows [string trim [regsub {^\S+} $line ""]]
  }
}
close $stream
if {[llength $rows] != 1} {
  give_up "$pending has [llength $rows] rows for $name, where one is needed"
}
set reason [lindex $rows 0]
if {![regexp {^\[([^\[\]]*)\]} $reason -> bound]} {
  give_up "the row of $name does not begin with a bound in brackets: $reason"
}
puts "listed_miss: $name, bound \[$bound\]"

# Read the bound, whose terms depend on the check
# Every term must be understood, so that a mistyped one cannot widen the
# bound by being skipped.
set terms [lmap term [split $bound ,] {string trim $term}]
proc malformed {term} {
  give_up "the bound of $::name has a term that cannot be read: '$term'"
}
switch -glob -- $name {
  *-route-drc {
    set check route_drc
    set allowed ""
    set regions {}
    foreach term $terms {
      if {[regexp {^violations ([0-9]+)$} $term -> count] && $allowed eq ""} {
        set allowed $count
      } elseif {[regexp "^(\[A-Za-z\]+\[0-9\]*) ($number) ($number) ($number) ($number)\$" $term -> layer x0 y0 x1 y1]
                && $layer ne "violations" && $x0 < $x1 && $y0 < $y1} {
        lappend regions [list $layer $x0 $y0 $x1 $y1]
      } else {
        malformed $term
      }
    }
    if {$allowed eq "" || ($allowed > 0 && [llength $regions] == 0)} {
      give_up "the bound of $name needs a count of violations and the boxes where they stand"
    }
  }
  *-route-nets {
    set check route_nets
    set allowed ""
    set patterns {}
    foreach term $terms {
      if {[regexp {^unrouted ([0-9]+)$} $term -> count] && $allowed eq ""} {
        set allowed $count
      } elseif {[regexp {^nets (\S.*)$} $term -> list] && [llength $patterns] == 0} {
        set patterns [regexp -all -inline {\S+} $list]
      } else {
        malformed $term
      }
    }
    if {$allowed eq "" || ($allowed > 0 && [llength $patterns] == 0)} {
      give_up "the bound of $name needs a count of unrouted nets and their name patterns"
    }
  }
  *-slack {
    set check final_slack
    set floor [dict create]
    foreach term $terms {
      if {[regexp "^(setup|hold) (SS|FF) ($number)\$" $term -> kind corner value]
          && ![dict exists $floor $kind/$corner]} {
        dict set floor $kind/$corner $value
      } else {
        malformed $term
      }
    }
  }
  default {
    give_up "$name has no figure that a bound can hold, so it cannot be a listed miss"
  }
}

# Read the check's figures from the step's log
if {![file readable $::env(LOG)]} {
  give_up "step log $::env(LOG) is missing"
}
set stream [open $::env(LOG)]
set log [split [read $stream] \n]
close $stream
if {[lsearch -regexp $log "^$check: FAIL, the check could not run"] >= 0} {
  give_up "$check could not run"
}
proc figure_line {pattern} {
  set matches [lsearch -all -inline -regexp $::log $pattern]
  if {[llength $matches] != 1} {
    give_up "$::env(LOG) has [llength $matches] lines that match '$pattern', where one is needed"
  }
  return [lindex $matches 0]
}

# Compare violations, nets or slack with the bound
switch $check {
  route_drc {
    regexp {^route_drc: ([0-9]+) violations in \S+, ([0-9]+) in the route log$} \
      [figure_line {^route_drc: [0-9]+ violations in }] -> counted logged
    if {![info exists counted] || $counted != $logged} {
      give_up "the violation counts of $::env(LOG) cannot be read or disagree"
    }
    set sites [lsearch -all -inline -regexp $log {^route_drc site: }]
    if {[llength $sites] != $counted} {
      give_up "$::env(LOG) places [llength $sites] of $counted violations"
    }
    if {$counted > $allowed} {
      fail "$counted router violations, bound $allowed"
    }
    set outside 0
    foreach site $sites {
      if {![regexp "^route_drc site: (\\S+) \\(($number), ($number)\\) \\(($number), ($number)\\) (.*)\$" $site \
            -> layer x0 y0 x1 y1 kind]} {
        give_up "unreadable line in $::env(LOG): $site"
      }
      set inside 0
      foreach region $regions {
        lassign $region region_layer left bottom right top
        if {$layer eq $region_layer && $x0 >= $left && $y0 >= $bottom && $x1 <= $right && $y1 <= $top} {
          set inside 1
        }
      }
      if {!$inside} {
        incr outside
        fail "$kind on $layer at ($x0, $y0) ($x1, $y1) um lies outside every box of the bound"
      }
    }
    puts "listed_miss: $counted router violations, $outside of them outside the boxes"
  }
  route_nets {
    regexp {^route_nets: ([0-9]+) of [0-9]+ signal nets without a wire} \
      [figure_line {^route_nets: [0-9]+ of [0-9]+ signal nets without a wire}] -> unrouted
    regexp {^route_nets: ([0-9]+) of [0-9]+ supply pins unconnected} \
      [figure_line {^route_nets: [0-9]+ of [0-9]+ supply pins unconnected}] -> loose
    regexp {^route_nets: ([0-9]+) supply nets without straps} \
      [figure_line {^route_nets: [0-9]+ supply nets without straps}] -> bare
    set nets [lmap line [lsearch -all -inline -regexp $log {^route_nets net: }] {
      regsub {^route_nets net: } $line ""
    }]
    if {[llength $nets] != $unrouted} {
      give_up "$::env(LOG) names [llength $nets] of $unrouted unrouted nets"
    }
    if {$unrouted > $allowed} {
      fail "$unrouted unrouted nets, bound $allowed"
    }

    # A supply is never a listed miss.
    if {$loose + $bare > 0} {
      fail "$loose unconnected supply pins and $bare supply nets without straps"
    }
    set outside 0
    foreach net $nets {
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $net]} {
          set matched 1
        }
      }
      if {!$matched} {
        incr outside
        fail "unrouted net $net matches none of $patterns"
      }
    }
    puts "listed_miss: $unrouted unrouted nets, $outside of them outside the patterns"
  }
  final_slack {
    foreach {corner role} {SS slow FF fast} {
      regexp "^final_slack: $role: setup WNS ($number) ps, TNS $number ps; hold WNS ($number) ps, TNS $number ps\$" \
        [figure_line "^final_slack: $role: "] -> worst(setup/$corner) worst(hold/$corner)
      if {![info exists worst(hold/$corner)]} {
        give_up "the $role corner's slack line of $::env(LOG) cannot be read"
      }
      foreach kind {setup hold} {
        set least [expr {[dict exists $floor $kind/$corner] ? [dict get $floor $kind/$corner] : 0}]
        set value $worst($kind/$corner)
        puts "listed_miss: $kind at $corner $value ps, bound $least ps"
        if {$value < $least} {
          fail "$kind at $corner is $value ps, below its bound of $least ps"
        }
      }
    }
  }
}

# verdict
if {[llength $failures] > 0} {
  puts "listed_miss: FAIL, $name is beyond its bound"
  exit 1
}
puts "listed_miss: PASS, $name is within its bound"
