set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FROZEN PINS
# Every signal pin goes exactly where the 1.0 GHz grade has it, so that the
# other grade drops into the same floorplan.
set plan [open $::env(PIN_FREEZE_FILE)]
set frozen 0
foreach line [split [read $plan] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 171 "Pin $name of $::env(PIN_FREEZE_FILE) is not a port of the block."
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr frozen
}
close $plan

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] ni {FIRM FIXED LOCKED}} {
    utl::error FLW 172 "Pin [$bterm getName] is not in $::env(PIN_FREEZE_FILE)."
  }
}
utl::info FLW 173 "Placed $frozen pins from $::env(PIN_FREEZE_FILE)."
