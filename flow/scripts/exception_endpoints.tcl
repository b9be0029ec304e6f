# Timing exceptions and their endpoints

set sdc_file [file normalize $::env(SDC_FILE)]
set report $::env(REPORT_OUT)
set failures {}

# Read the cells and the routed layout
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_IN)
puts "exception_endpoints: $::env(DB_IN) in mode $::env(SIGNOFF_MODE)"

# Hold the exceptions back while the constraints are read
# Each call is recorded with its SDC line and not applied, so that the paths it
# would cut or bound can still be found. Case analysis is applied as well as
# recorded, because it decides which paths exist in the mode.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set calls {}

proc sdc_site {} {
  for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source"} {
      return [list [file normalize [dict get $frame file]] [dict get $frame line]]
    }
  }
  return [list unknown 0]
}

foreach command $exception_commands {
  proc ::$command {args} [format {
    lappend ::calls [list %s {*}[sdc_site] $args]
  } $command]
}
rename ::set_case_analysis ::apply_case_analysis
proc ::set_case_analysis {args} {
  lappend ::calls [list set_case_analysis {*}[sdc_site] $args]
  uplevel 1 [list ::apply_case_analysis {*}$args]
}

source $sdc_file

# Find the written reason of an SDC line
# The reason is the comment block nearest above the command within its
# paragraph. A first line of six words or fewer without a full stop is the
# block's label and is left out.
proc sdc_lines {file} {
  if {![info exists ::sdc_text($file)]} {
    set handle [open $file]
    set ::sdc_text($file) [split [read $handle] \n]
    close $handle
  }
  return $::sdc_text($file)
}

proc sdc_reason {file line} {
  set lines [sdc_lines $file]
  set block {}
  for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
    set text [string trim [lindex $lines $at]]
    if {$text eq ""} {
      break
    }
    if {[string index $text 0] eq "#"} {
      set block [linsert $block 0 [string trim [string range $text 1 end]]]
    } elseif {[llength $block]} {
      break
    }
  }
  if {[llength $block] > 1 && [llength [lindex $block 0]] <= 6 && ![string match *.* [lindex $block 0]]} {
    set block [lrange $block 1 end]
  }
  return [join $block " "]
}

# Turn an exception's options into a path search
# Returns the delay sides and the -from, -through and -to options. An option
# that is not known here stops the run, so that no exception goes uncounted.
proc path_search {command arguments} {
  set setup 0
  set hold 0
  set edge ""
  set selection {}
  set value_allowed [expr {$command in {set_multicycle_path set_max_delay set_min_delay}}]
  set values 0
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    switch -exact -- $word {
      -setup { set setup 1 }
      -hold { set hold 1 }
      -rise { set edge _rise }
      -fall { set edge _fall }
      -start - -end - -ignore_clock_latency - -reset_path {}
      -comment { incr at }
      -from - -rise_from - -fall_from - -to - -rise_to - -fall_to -
      -through - -rise_through - -fall_through {
        lappend selection $word [lindex $arguments [incr at]]
      }
      default {
        if {$value_allowed && $values == 0 && [string is double -strict $word]} {
          incr values
        } else {
          error "$command: option '$word' is not understood"
        }
      }
    }
  }
  if {$value_allowed && $values != 1} {
    error "$command: no value"
  }
  if {![llength $selection]} {
    error "$command: no -from, -through or -to"
  }
  switch -exact -- $command {
    set_max_delay { set sides max }
    set_min_delay { set sides min }
    set_multicycle_path { set sides [expr {$hold && !$setup ? "min" : "max"}] }
    set_false_path {
      if {$setup == $hold} {
        set sides {max min}
      } elseif {$setup} {
        set sides max
      } else {
        set sides min
      }
    }
  }
  return [list [lmap side $sides {string cat $side $edge}] $selection]
}

# Search from each clock group to every other
proc group_searches {arguments} {
  set groups {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    switch -exact -- $word {
      -group { lappend groups [get_clocks [lindex $arguments [incr at]]] }
      -name - -comment { incr at }
      -asynchronous - -logically_exclusive - -physically_exclusive - -allow_paths {}
      default { error "set_clock_groups: option '$word' is not understood" }
    }
  }
  if {[llength $groups] == 1} {
    set others [lmap clock [all_clocks] {
      if {[get_name $clock] in [lmap member [lindex $groups 0] {get_name $member}]} continue
      set clock
    }]
    lappend groups $others
  }
  set searches {}
  foreach from $groups {
    foreach to $groups {
      if {$from ne $to} {
        lappend searches [list {max min} [list -from $from -to $to]]
      }
    }
  }
  return $searches
}

# Tell a timing check from a pin where a path only stops
# Unclocked paths, such as the chip's reset, also end on antenna diodes, bond
# pads and mux inputs that case analysis blocks. Only output ports and pins
# with a setup, hold, recovery or removal check of their own count.
set check_pins {}
proc is_check {pin} {
  if {[$pin is_top_level_port]} {
    return 1
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![dict exists $::check_pins $master]} {
    set checked {}
    foreach arc_set [[lindex [get_lib_cells */$master] 0] timing_arc_sets] {
      if {[$arc_set role] in {setup hold recovery removal nochange}} {
        lappend checked [[$arc_set to] name]
      }
    }
    dict set ::check_pins $master [lsort -unique $checked]
  }
  expr {[get_property $pin lib_pin_name] in [dict get $::check_pins $master]}
}

# Collect the endpoints and stops of one search
# Unconstrained paths are searched too, because the chip's rst_n has no clock
# and its paths are only timed through the exceptions held back here.
proc search_endpoints {sides selection} {
  set found {}
  foreach side $sides {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 \
                        -endpoint_path_count 1 -unconstrained {*}$selection] {
      set pin [$path_end pin]
      dict set found [get_full_name $pin] [is_check $pin]
    }
  }
  return $found
}

# Pick a few endpoints spread over the sorted list
proc examples {endpoints} {
  set sorted [lsort -dictionary $endpoints]
  set count [llength $sorted]
  set picked {}
  foreach at [list 0 [expr {$count / 2}] [expr {$count - 1}]] {
    if {$at >= 0 && [lindex $sorted $at] ni $picked} {
      lappend picked [lindex $sorted $at]
    }
  }
  return $picked
}

# Count each exception's endpoints
set out [open $report w]
set listed {}
set excepted {}
foreach call $calls {
  lassign $call command file line arguments
  set where "[file tail $file]:$line"
  lappend listed $file:$line
  if {$file eq "unknown" || ![regexp "\\m$command\\M" [lindex [sdc_lines $file] $line-1]]} {
    lappend failures "$command at $where is not tied to its own SDC line"
    continue
  }
  set reason [sdc_reason $file $line]
  if {$reason eq ""} {
    lappend failures "$where $command has no written reason"
  }
  if {$command eq "set_case_analysis"} {
    set pins [lmap object [lindex $arguments end] {get_full_name $object}]
    puts $out [join [list case $file $line $command [lindex $arguments 0] [join $pins " "] $reason] \t]
    continue
  }
  if {[catch {
    if {$command eq "set_clock_groups"} {
      set searches [group_searches $arguments]
    } else {
      set searches [list [path_search $command $arguments]]
    }
    set ends {}
    foreach search $searches {
      set ends [dict merge $ends [search_endpoints {*}$search]]
    }
    set endpoints [dict keys [dict filter $ends value 1]]
    set stops [dict keys [dict filter $ends value 0]]
  } problem]} {
    lappend failures "$where $command could not be counted: $problem"
    continue
  }
  set sides [lsort -unique [lmap search $searches {lindex $search 0}]]
  puts "exception_endpoints: $where $command [llength $endpoints] endpoints, [llength $stops] stops without a check"
  if {![llength $endpoints]} {
    lappend failures "$where $command matches no endpoint"
  }
  foreach endpoint $endpoints {
    dict set excepted $endpoint 1
  }
  puts $out [join [list exception $file $line $command [join [concat {*}$sides] " "] [llength $endpoints] \
                     [join [examples $endpoints] " "] $reason [join [lsort -dictionary $endpoints] " "] \
                     [llength $stops] [join [lsort -dictionary $stops] " "]] \t]
}

# Check that every exception line of the SDC was read
# A line that names an exception command but was not run in this mode is
# listed as such. Only lines of the SDC itself can be checked this way.
set number 0
foreach text [sdc_lines $sdc_file] {
  incr number
  set code [lindex [split $text #] 0]
  if {![regexp {\m(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_clock_groups|set_case_analysis)\M} $code -> command]} {
    continue
  }
  if {"$sdc_file:$number" ni $listed} {
    puts $out [join [list idle $sdc_file $number $command [sdc_reason $sdc_file $number]] \t]
    puts "exception_endpoints: [file tail $sdc_file]:$number $command not run in this mode"
  }
}

# Sum up
set exception_count [llength [lsearch -all -index 0 -not $calls set_case_analysis]]
puts $out [join [list total $exception_count [dict size $excepted]] \t]
close $out
puts "exception_endpoints: $exception_count exceptions cover [dict size $excepted] distinct endpoints"
foreach failure $failures {
  puts "exception_endpoints: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "exception_endpoints: PASS"
