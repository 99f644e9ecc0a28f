# Simulation cells of a netlist

# The kit has Verilog for its RVT cells only, and its flip-flops and clock gates rest on UDP
# tables that Verilator does not take. This writes the combinational cells that a netlist uses,
# renamed to their flavour, and behavioural models of its sequential cells.
if {[llength $argv] != 3} {
  puts "sim_cells: FAIL, usage: sim_cells.tcl NETLIST OUTPUT MODEL_DIR"
  exit 1
}
lassign $argv netlist output model_dir

set stdcell_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set combinational_files [glob $stdcell_dir/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_TT_*.v]

# Collect the masters of the netlist
set masters {}
set handle [open $netlist]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s} $line -> name]} {
    dict set masters $name 1
  }
}
close $handle
set masters [lsort [dict keys $masters]]
puts "sim_cells: [llength $masters] masters in $netlist"

# Skip the cells that the project models itself
set own_models {}
foreach file [glob -nocomplain $model_dir/*.sv $model_dir/*.v] {
  set handle [open $file]
  foreach {whole name} [regexp -all -inline -line {^\s*module\s+(\w+)} [read $handle]] {
    lappend own_models $name
  }
  close $handle
}

# Read the kit's combinational modules without their timing
set kit_modules [dict create]
foreach file $combinational_files {
  set handle [open $file]
  set name ""
  set in_specify 0
  while {[gets $handle line] >= 0} {
    if {$name eq ""} {
      regexp {^module\s+(\w+)(.*)$} $line -> name body
    } elseif {[regexp {^\s*specify\M} $line]} {
      set in_specify 1
    } elseif {$in_specify} {
      if {[regexp {^\s*endspecify\M} $line]} { set in_specify 0 }
    } elseif {[regexp {^endmodule\M} $line]} {
      dict set kit_modules $name $body
      set name ""
    } else {
      append body \n $line
    }
  }
  close $handle
}
puts "sim_cells: [dict size $kit_modules] combinational cells in the kit"

# Sequential templates, keyed by the master's family
set sequential {
  {^SDFH}
  {(QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);}
  {^DFFASRHQN}
  {(QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;}
  {^DFFHQN}
  {(QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;}
  {^ICG}
  {(GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;}
  {^(TAPCELL|FILLER|DECAP)}
  { ;}
}

# Write one module a master
set out [open $output w]
puts $out "// Simulation cells of [file tail $netlist], written by scripts/sim_cells.tcl\n"
set missing {}
set written 0
foreach master $masters {
  if {$master in $own_models} {
    continue
  }
  regexp {^(\w+)_ASAP7_75t_(L|SL|R)$} $master -> base flavour
  set body ""
  if {[dict exists $kit_modules ${base}_ASAP7_75t_R]} {
    set body [dict get $kit_modules ${base}_ASAP7_75t_R]
  } else {
    foreach {pattern template} $sequential {
      if {[regexp $pattern $base]} {
        set body " $template"
        break
      }
    }
  }
  if {$body eq ""} {
    lappend missing $master
    continue
  }
  puts $out "module $master$body\nendmodule\n"
  incr written
}
close $out

if {[llength $missing]} {
  puts "sim_cells: FAIL, no model for $missing"
  exit 1
}
puts "sim_cells: $written cell models in $output"
