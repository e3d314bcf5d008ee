# Scan shift simulation

proc fail {message} {
  puts "scan_sim: FAIL $message"
  exit 1
}

# Settings
set root [file normalize [file join [file dirname [info script]] .. ..]]
set level $::env(SCAN_LEVEL)
set work [file normalize $::env(SCAN_DIR)]
set threads $::env(SCAN_THREADS)
set timeout $::env(SCAN_TIMEOUT)
set kit $::env(SCAN_CELL_MODELS)
set simulator $::env(SCAN_SIMULATOR)
switch $level {
  tile {
    set top vpe_tile
    set planned 8
    set netlists [list $::env(SCAN_NETLIST)]
    set extra_models {}
  }
  cluster {
    set top vpe_cluster
    set planned 9
    set netlists [list $::env(SCAN_NETLIST) $::env(SCAN_TILE_NETLIST)]
    set extra_models [list $root/tb/models/fakeram_256x128.v]
  }
  default {
    fail "SCAN_LEVEL is $level, not tile or cluster"
  }
}
foreach path [concat $netlists $extra_models $root/tb/vpe_scan_tb.sv] {
  if {$path eq ""} {
    fail "SCAN_LEVEL $level needs [expr {$level eq "tile" ? "SCAN_NETLIST" : "SCAN_NETLIST and SCAN_TILE_NETLIST"}]"
  }
  if {![file readable $path]} {
    fail "missing file $path"
  }
}
file mkdir $work/models

# Collect the cell models
# The kit's model of a cell is replaced by the testbench's own wherever tb/models has one. The kit has
# Verilog models of the RVT cells alone, and the LVT and SLVT cells have the same functions, so their
# models are the RVT ones under the other names. Every model file is written into the work folder.
set own_models [lsort [glob -nocomplain $root/tb/models/*_ASAP7_75t_R.v]]
set kit_models [lsort [glob -nocomplain $kit/asap7sc7p5t_*_RVT_*.v]]
if {[llength $kit_models] < 5 || ![file readable $kit/empty.v]} {
  fail "the RVT cell models are missing from $kit"
}
set replaced {}
foreach path $own_models {
  set stream [open $path]
  foreach {- name} [regexp -all -inline -line {^\s*module\s+(\w+)} [read $stream]] {
    lappend replaced $name
  }
  close $stream
}
set models {}
foreach path [concat $kit_models $kit/empty.v $own_models] {
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {[lsearch $own_models $path] < 0} {
    set chunks [split [string map {endmodule \x01} $text] \x01]
    set text ""
    foreach chunk [lrange $chunks 0 end-1] {
      if {[regexp -indices {(?:^|\n)\s*module\s+(\w+)} $chunk header name] &&
          [lsearch $replaced [string range $chunk {*}$name]] >= 0} {
        append text [string range $chunk 0 [lindex $header 0]] "// [string range $chunk {*}$name] from tb/models\n"
      } else {
        append text $chunk endmodule
      }
    }
    append text [lindex $chunks end]
  }
  foreach flavour {R L SL} {
    regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$flavour copy
    set name $work/models/[file rootname [file tail $path]]_$flavour.v
    set stream [open $name w]
    puts -nonewline $stream $copy
    close $stream
    lappend models $name
  }
}
set models [concat $models $extra_models]

# Read the output pins of every cell model
foreach path $models {
  set stream [open $path]
  set text [read $stream]
  close $stream
  foreach body [split [string map {endmodule \x01} $text] \x01] {
    if {![regexp {(?:^|\n)\s*module\s+(\w+)} $body -> name]} {
      continue
    }
    set output_pins($name) {}
    foreach {- names} [regexp -all -inline {\moutput\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);} $body] {
      foreach pin [split $names ,] {
        lappend output_pins($name) [string trim $pin]
      }
    }
  }
}
puts "scan_sim: [array size output_pins] cell models"

# Expand a connection into net bits, most significant first
proc net_bits {module expression} {
  global ranges
  set expression [string trim $expression]
  if {$expression eq ""} {
    return {}
  }
  if {[regexp {^\{(.*)\}$} $expression -> inner]} {
    set bits {}
    foreach part [split $inner ,] {
      lappend bits {*}[net_bits $module $part]
    }
    return $bits
  }
  if {[regexp {^(\d+)'[bBoOdDhH][0-9a-fA-FxXzZ_]+$} $expression -> width]} {
    return [lrepeat $width constant]
  }
  if {[regexp {^\\\S+$} $expression]} {
    return [list $expression]
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $expression]} {
    return [list $expression]
  }
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $expression -> name high low]} {
    set range [list $high $low]
  } elseif {[regexp {^\w+$} $expression name]} {
    if {![info exists ranges($module,$name)]} {
      return [list $name]
    }
    set range $ranges($module,$name)
  } else {
    fail "cannot read the connection '$expression' in $module"
  }
  lassign $range high low
  set step [expr {$high >= $low ? -1 : 1}]
  set bits {}
  for {set i $high} {$i != $low + $step} {incr i $step} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Read the netlists
foreach path $netlists {
  puts "scan_sim: reading $path"
  set stream [open $path]
  set text [read $stream]
  close $stream
  regsub -all {//[^\n]*} $text {} text
  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regsub {^endmodule\s*} $statement {} statement]} {
      set module ""
    }
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module\s+(\S+)\s*\(} $statement -> module]} {
      lappend defined $module
      set ports($module) {}
      set instances($module) {}
      set aliases($module) {}
    } elseif {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> direction high low names]} {
      foreach name [split $names ,] {
        set name [string trim $name]
        if {$high ne ""} {
          set ranges($module,$name) [list $high $low]
        }
        foreach bit [net_bits $module $name] {
          lappend ports($module) $bit
          set port_direction($module,$bit) $direction
        }
        set port_bits($module,$name) [net_bits $module $name]
      }
    } elseif {[regexp {^wire\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> high low names]} {
      if {$high ne ""} {
        foreach name [split $names ,] {
          set ranges($module,[string trim $name]) [list $high $low]
        }
      }
    } elseif {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
      foreach target [net_bits $module $left] source [net_bits $module $right] {
        lappend aliases($module) $target $source
      }
    } elseif {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\(} $statement head type name]} {
      set body [string range $statement [string length $head] end-1]
      set pins {}
      foreach {item pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
        dict set pins $pin $expression
      }
      if {$module eq "" || [string index $statement end] ne ")" || [regexp -all {\(} $body] != [dict size $pins]} {
        fail "cannot read the instance $name of $type in $path"
      }
      lappend instances($module) $name $type $pins
    } else {
      fail "cannot read the statement '[string range $statement 0 60]' in $path"
    }
  }
}
if {[lsearch $defined $top] < 0} {
  fail "the netlists hold no module $top"
}

# Find the driver of every net bit
# A driver is an input port, an assign, or an output pin of a cell or of a module instance.
set missing {}
foreach module $defined {
  foreach bit $ports($module) {
    if {$port_direction($module,$bit) eq "input"} {
      set driver($module,$bit) [list port $bit]
    }
  }
  foreach {target source} $aliases($module) {
    set driver($module,$target) [list alias $source]
  }
  set flops($module) {}
  foreach {name type pins} $instances($module) {
    set connection($module,$name) {}
    set cell_type($module,$name) $type
    if {[lsearch $defined $type] >= 0} {
      dict for {pin expression} $pins {
        foreach bit $port_bits($type,$pin) net [net_bits $module $expression] {
          dict set connection($module,$name) $bit $net
          if {$port_direction($type,$bit) eq "output" && $net ne ""} {
            set driver($module,$net) [list cell $name $bit]
          }
        }
      }
      continue
    }
    if {![info exists output_pins($type)]} {
      lappend missing $type
      continue
    }
    dict for {pin expression} $pins {
      set net [lindex [net_bits $module $expression] 0]
      dict set connection($module,$name) $pin $net
      if {[lsearch $output_pins($type) $pin] >= 0 && $net ne ""} {
        set driver($module,$net) [list cell $name $pin]
      }
    }
    if {[regexp {^SDF[HL]x} $type]} {
      lappend flops($module) $name
    }
  }
}
if {[llength $missing]} {
  fail "no model for [join [lsort -unique $missing] {, }]"
}

# Count the scan flops below a module
proc flop_count {module} {
  global instances flops defined
  set count [llength $flops($module)]
  foreach {name type pins} $instances($module) {
    if {[lsearch $defined $type] >= 0} {
      incr count [flop_count $type]
    }
  }
  return $count
}

# Net on a cell pin of a chain
proc pin_net {module name pin port} {
  global connection
  if {![dict exists $connection($module,$name) $pin] || [dict get $connection($module,$name) $pin] eq ""} {
    fail "$module $port: the chain breaks at $name, whose pin $pin is open"
  }
  return [dict get $connection($module,$name) $pin]
}

# Trace a chain back from an output port to the input port that feeds it
# The result counts scan flops, lockup latches and inversions, and lists the segments in lower levels.
proc trace_port {module port} {
  global traced driver cell_type connection defined owner used
  if {[info exists traced($module,$port)]} {
    return $traced($module,$port)
  }
  set net $port
  set counts [dict create flops 0 latches 0 inversions 0 segments {}]
  set steps 0
  while {1} {
    if {[incr steps] > 10000000} {
      fail "$module $port: the trace does not end"
    }
    if {$net eq "constant"} {
      fail "$module $port: the chain is tied to a constant"
    }
    if {![info exists driver($module,$net)]} {
      fail "$module $port: the chain breaks at net $net, which has no driver"
    }
    lassign $driver($module,$net) kind name pin
    if {$kind eq "port"} {
      dict set counts start $name
      set traced($module,$port) $counts
      return $counts
    }
    if {$kind eq "alias"} {
      set net $name
      continue
    }
    if {[info exists used($module,$name,$pin)]} {
      fail "$module $port: the chain passes $name $pin again"
    }
    set used($module,$name,$pin) $port
    set type $cell_type($module,$name)
    if {[lsearch $defined $type] >= 0} {
      set inner [trace_port $type $pin]
      foreach key {flops latches inversions} {
        dict incr counts $key [dict get $inner $key]
      }
      dict set counts segments [linsert [dict get $counts segments] 0 "$name [dict get $inner flops]"]
      set net [pin_net $module $name [dict get $inner start] $port]
    } elseif {[regexp {^SDF[HL]x} $type]} {
      dict incr counts flops
      if {$pin eq "QN"} {
        dict incr counts inversions
      }
      set owner($module,$name) $port
      set net [pin_net $module $name SI $port]
    } elseif {[regexp {^D[HL]Lx} $type]} {
      dict incr counts latches
      set net [pin_net $module $name D $port]
    } elseif {[regexp {^(BUF|HB\d)} $type]} {
      set net [pin_net $module $name A $port]
    } elseif {[regexp {^(INV|CKINVDC)} $type]} {
      dict incr counts inversions
      set net [pin_net $module $name A $port]
    } else {
      fail "$module $port: the chain passes $type $name, which is no scan flop, latch, buffer or inverter"
    }
  }
}

# Trace every chain from its scan_out
foreach port {scan_in scan_out} {
  if {![info exists port_bits($top,$port)] || [llength $port_bits($top,$port)] != $planned} {
    fail "$top has no $port of the $planned chains"
  }
}
set chains $planned
set lengths {}
set inverted {}
set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set result [trace_port $top "scan_out\[$chain\]"]
  if {[dict get $result start] ne "scan_in\[$chain\]"} {
    fail "chain $chain starts at [dict get $result start], not at scan_in\[$chain\]"
  }
  set length [dict get $result flops]
  set parity [expr {[dict get $result inversions] % 2}]
  lappend lengths $length
  lappend inverted $parity
  incr total $length
  puts [format "scan_sim: chain %d traced, %d flops, %d latches, %s" $chain $length \
    [dict get $result latches] [expr {$parity ? "inverted" : "not inverted"}]]
  set segments [dict get $result segments]
  if {[llength $segments]} {
    set own [expr {$length - [tcl::mathop::+ {*}[lmap segment $segments {lindex $segment 1}]]}]
    puts "scan_sim: chain $chain has $own flops in $top itself and passes [join $segments {, }]"
  }
}

# Check that every scan flop is on a chain
set expected [flop_count $top]
if {$total != $expected} {
  set loose {}
  foreach module $defined {
    foreach name $flops($module) {
      if {![info exists owner($module,$name)]} {
        lappend loose "$module $name"
      }
    }
  }
  fail "the chains hold $total of $expected scan flops, missing [join [lrange $loose 0 2] {, }]"
}
puts "scan_sim: all $expected scan flops are on the $chains chains"

# Write the chains for the testbench
set stream [open $work/scan_chains.svh w]
puts $stream "// Scan chains of $top, written by flow/scripts/scan_sim.tcl"
puts $stream "localparam int CHAINS = $chains;"
puts $stream "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $stream "localparam bit \[32 * CHAINS - 1:0\] LENGTHS = {[join [lmap length [lreverse $lengths] {format "32'd%d" $length}] {, }]};"
puts $stream "localparam bit \[CHAINS - 1:0\] INVERTED = $chains'b[join [lreverse $inverted] {}];"
close $stream

# Say why a tool stopped
proc stop_reason {options} {
  global timeout
  lassign [dict get $options -errorcode] kind - status
  if {$kind eq "CHILDSTATUS" && $status == 124} {
    return "ran out of its $timeout s"
  }
  return "stopped ([dict get $options -errorcode])"
}

# Build the testbench
# Verilator compiles at -O2 for the generic target with SCAN_THREADS jobs, and its model runs on one
# thread, because the shift takes seconds and a threaded model of the flat tile took minutes longer to
# build. Icarus keeps unknown values, which Verilator's two states cannot show, but takes minutes on a tile.
set start [clock seconds]
set defines [expr {$level eq "cluster" ? "-DSCAN_CLUSTER" : ""}]
switch $simulator {
  verilator {
    set build [list verilator --binary --timing --x-initial unique --x-assign fast \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module vpe_scan_tb \
      --threads 1 -j $threads -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
      --output-split 20000 --output-split-cfuncs 2000 -Mdir $work/obj -o vpe_scan_tb +incdir+$work \
      {*}$defines {*}$models {*}$netlists $root/tb/vpe_scan_tb.sv]
    set run [list $work/obj/vpe_scan_tb +verilator+seed+1 +verilator+rand+reset+2]
  }
  icarus {
    set build [list iverilog -g2012 -o $work/vpe_scan_tb.vvp -I $work {*}$defines {*}$models {*}$netlists \
      $root/tb/vpe_scan_tb.sv]
    set run [list vvp -n $work/vpe_scan_tb.vvp]
  }
  default {
    fail "SCAN_SIMULATOR is $simulator, not verilator or icarus"
  }
}
puts "scan_sim: building with $simulator, log $work/build.log"
if {[catch {exec timeout $timeout {*}$build >& $work/build.log} message options]} {
  fail "the build [stop_reason $options], see $work/build.log"
}
puts "scan_sim: built in [expr {[clock seconds] - $start}] s"

# Run the shift
set start [clock seconds]
set passed {}
set verdict ""
set pipe [open "|timeout $timeout stdbuf -oL $run 2>@1" r]
while {[gets $pipe line] >= 0} {
  puts $line
  if {[regexp {^scan chain (\d+) .* PASS$} $line -> chain]} {
    lappend passed $chain
  }
  regexp {^SCAN (PASS|FAIL)$} $line -> verdict
}
if {[catch {close $pipe} message options]} {
  fail "the simulation [stop_reason $options]"
}
puts "scan_sim: simulated in [expr {[clock seconds] - $start}] s"
set passed [llength [lsort -unique $passed]]
if {$passed != $chains || $verdict ne "PASS"} {
  fail "$passed of $chains chains passed"
}
puts "scan_sim: PASS, $chains chains of $top"
