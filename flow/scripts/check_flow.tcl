# Placed database checks

set mode $::env(CHECK_MODE)
set failures 0

proc fail {message} {
  global failures
  puts "check_flow: FAIL $message"
  incr failures
}

# Runs a command and returns what it printed, which is printed too
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    append text "\n\[ERROR\] $result"
    puts "\[ERROR\] $result"
  }
  return $text
}

# Load the database
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints in the mode
# The flow's own mode is the one without SIGNOFF_MODE.
if {$mode eq "flow"} {
  unset -nocomplain ::env(SIGNOFF_MODE)
} else {
  set ::env(SIGNOFF_MODE) $mode
}
set text [captured [list read_sdc $::env(SDC_FILE)]]
foreach line [split $text "\n"] {
  if {[regexp -nocase {warning|error|not found|matches no|does nothing} $line]} {
    fail "$mode: constraint read: $line"
  }
}

# Check timing setup
set text [captured {check_setup -verbose}]
foreach line [split $text "\n"] {
  if {[string trim $line] ne ""} {
    fail "$mode: timing setup: $line"
  }
}
if {![llength [all_clocks]]} {
  fail "$mode: no clock defined"
}

if {$mode eq "flow"} {
  # Check the macros
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
      fail "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$value % $grid} {
        fail [format "macro %s edge at %.4f um is off the %.3f um grid" $name [expr {double($value) / $dbu}] [expr {double($grid) / $dbu}]]
        break
      }
    }
  }
  for {set first 0} {$first < [llength $macros]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
      set a [[lindex $macros $first] getBBox]
      set b [[lindex $macros $second] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
      }
    }
  }
  puts "check_flow: [llength $macros] macros checked"

  # Check every supply pin
  set supply_pins 0
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr supply_pins
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        incr open_pins
        if {$open_pins <= 20} {
          fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
      }
    }
  }
  if {$open_pins > 20} {
    fail "[expr {$open_pins - 20}] more supply pins are not on VDD or VSS"
  }
  puts "check_flow: $supply_pins supply pins checked"

  # Check the power grid
  # Cells are not legalized after global placement, so only the grid and the
  # fixed instances are judged here.
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} result]} {
      fail "power grid of $net: $result"
    }
  }
}

if {$failures} {
  puts "check_flow: $mode: $failures failures"
  exit 1
}
puts "check_flow: $mode: passed"
