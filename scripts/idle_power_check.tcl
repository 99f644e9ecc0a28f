# Idle power check

lassign $argv figures_file
# Limits: idle standard-cell power against busy, idle power of the SRAMs, and idle power of the
# block (standard cells and SRAMs together), all in the idle window. A target that is missed and
# listed in the pending file stands open; a listed target that is met fails, since its row must go.
set idle_limit_pct 15.0
set sram_idle_limit_mw 2.0
set block_idle_limit_mw 4.0
set pending_file tb/pending
if {[info exists ::env(LIMITS)]} {
  puts "idle_power_check: limits from $::env(LIMITS)"
  source $::env(LIMITS)
}

# Read the figures of both windows
if {![file exists $figures_file]} {
  puts "idle_power_check: FAIL, no figures in $figures_file"
  exit 1
}
source $figures_file
foreach name {layout wires busy_std_cells idle_std_cells busy_macros idle_macros} {
  if {![info exists $name]} {
    puts "idle_power_check: FAIL, $figures_file gives no $name"
    exit 1
  }
}

# Print the table
puts "idle_power_check: $layout at the typical corner, wires $wires, SRAM macros from their views (estimate)"
puts [format "idle_power_check: %-6s %10s %10s %10s %10s %10s %10s" window "std cells" sequential \
  combination clock leakage "SRAMs"]
foreach window {busy idle} {
  puts [format "idle_power_check: %-6s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f mW" $window \
    [set ${window}_std_cells] [set ${window}_sequential] [set ${window}_combinational] \
    [set ${window}_clock] [set ${window}_leakage] [set ${window}_macros]]
}

# Read the pending rows
set pending [dict create]
if {$pending_file ne "" && [file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+(.*)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $handle
}
set failed 0

# Judge one target: a miss fails unless it is listed, and a listed target that is met fails.
proc judge {key met text} {
  global pending failed
  if {$met && [dict exists $pending $key]} {
    puts "idle_power_check: FAIL, $text, but $key is still listed in the pending file"
    set failed 1
  } elseif {$met} {
    puts "idle_power_check: PASS, $text"
  } elseif {[dict exists $pending $key]} {
    puts "idle_power_check: OPEN, $text; listed as $key: [dict get $pending $key]"
  } else {
    puts "idle_power_check: FAIL, $text"
    set failed 1
  }
}

# Compare idle with busy
if {$busy_std_cells <= 0.0} {
  puts "idle_power_check: FAIL, no power in the busy window"
  exit 1
}
set ratio_pct [expr {100.0 * $idle_std_cells / $busy_std_cells}]
judge idle_power_ratio [expr {$ratio_pct <= $idle_limit_pct}] \
  [format "idle is %.2f%% of busy, at most %.2f%% allowed" $ratio_pct $idle_limit_pct]

# Idle power of the SRAMs and of the block
set block_idle [expr {$idle_std_cells + $idle_macros}]
judge idle_power_sram_mw [expr {$idle_macros <= $sram_idle_limit_mw}] \
  [format "SRAM idle power is %.3f mW, at most %.3f mW allowed" $idle_macros $sram_idle_limit_mw]
judge idle_power_block_mw [expr {$block_idle <= $block_idle_limit_mw}] \
  [format "block idle power is %.3f mW, at most %.3f mW allowed" $block_idle $block_idle_limit_mw]
exit $failed
