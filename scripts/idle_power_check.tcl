# Idle power check

lassign $argv figures_file
set idle_limit_pct 15.0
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
foreach name {layout wires busy_std_cells idle_std_cells} {
  if {![info exists $name]} {
    puts "idle_power_check: FAIL, $figures_file gives no $name"
    exit 1
  }
}

# Print the table
puts "idle_power_check: standard cells of $layout at the typical corner, wires $wires, SRAM macros left out"
puts [format "idle_power_check: %-6s %10s %10s %10s %10s %10s %10s" window "std cells" sequential \
  combination clock leakage "(macros)"]
foreach window {busy idle} {
  puts [format "idle_power_check: %-6s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f mW" $window \
    [set ${window}_std_cells] [set ${window}_sequential] [set ${window}_combinational] \
    [set ${window}_clock] [set ${window}_leakage] [set ${window}_macros]]
}

# Compare idle with busy
if {$busy_std_cells <= 0.0} {
  puts "idle_power_check: FAIL, no power in the busy window"
  exit 1
}
set ratio_pct [expr {100.0 * $idle_std_cells / $busy_std_cells}]
if {$ratio_pct <= $idle_limit_pct} {
  puts [format "idle_power_check: PASS, idle is %.2f%% of busy, at most %.2f%% allowed" $ratio_pct $idle_limit_pct]
} else {
  puts [format "idle_power_check: FAIL, idle is %.2f%% of busy, at most %.2f%% allowed" $ratio_pct $idle_limit_pct]
  exit 1
}
