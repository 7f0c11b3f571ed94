# SLVT share
# every placed instance counts except fill, taps and macros, and at most a quarter may be SLVT
set database $::env(CHECK_ODB)
if {[catch {read_db $database} message]} {
  puts "SLVT FAIL: $message"
  exit 1
}

set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$total == 0} {
  puts "SLVT FAIL: no instances in $database"
  exit 1
}

set share [expr {100.0 * $slvt / $total}]
puts [format "FIGURE slvt_share_pct %.2f" $share]
puts [format "SLVT %d of %d instances" $slvt $total]
if {$share > 25.0} {
  puts "SLVT FAIL: above 25%"
  exit 1
}
puts "SLVT PASS"
