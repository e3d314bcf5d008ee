# Threshold voltage share

set min_rvt 30.0
set max_slvt 35.0

# Read the database
if {![info exists ::env(VT_DB)] || ![file exists $::env(VT_DB)]} {
  puts "vt_share: no database in VT_DB"
  puts "vt_share: FAIL"
  exit 1
}
puts "vt_share: database $::env(VT_DB)"
read_db $::env(VT_DB)
set block [ord::get_db_block]
puts "vt_share: level [$block getName]"

# Count standard cells by flavour
# Taps, fill and decaps (classes CORE WELLTAP and CORE SPACER) carry no logic, and macros belong to
# their own level, so neither is counted. Ties are logic cells and are counted.
set counts [dict create R 0 L 0 SL 0]
set excluded {}
set unparsed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || ![string match CORE* $type]} {
    dict incr excluded $type
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    lappend unparsed [$master getName]
    continue
  }
  dict incr counts $flavour
}
dict for {type count} $excluded {
  puts "vt_share: excluded $count instances of class $type"
}

# Refuse cells of no known flavour
if {[llength $unparsed]} {
  puts "vt_share: [llength $unparsed] cells of no known flavour, such as [lindex [lsort -unique $unparsed] 0]"
  puts "vt_share: FAIL"
  exit 1
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
  puts "vt_share: no standard cells found"
  puts "vt_share: FAIL"
  exit 1
}

# Print the shares
puts [format "vt_share: %-6s %8s %8s" flavour cells share]
foreach {flavour name} {R RVT L LVT SL SLVT} {
  set count [dict get $counts $flavour]
  set share($name) [expr {100.0 * $count / $total}]
  puts [format "vt_share: %-6s %8d %7.2f%%" $name $count $share($name)]
}
puts [format "vt_share: %-6s %8d" total $total]

# Judge the mix
set failures 0
if {$share(RVT) >= $min_rvt} {
  puts [format "vt_share: RVT %.2f%%, at least %.0f%%, met" $share(RVT) $min_rvt]
} else {
  puts [format "vt_share: RVT %.2f%%, at least %.0f%%, missed" $share(RVT) $min_rvt]
  incr failures
}
if {$share(SLVT) <= $max_slvt} {
  puts [format "vt_share: SLVT %.2f%%, at most %.0f%%, met" $share(SLVT) $max_slvt]
} else {
  puts [format "vt_share: SLVT %.2f%%, at most %.0f%%, missed" $share(SLVT) $max_slvt]
  incr failures
}
if {$failures} {
  puts "vt_share: FAIL"
  exit 1
}
puts "vt_share: PASS"
