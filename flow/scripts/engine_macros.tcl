# Hit map bank placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Number each bank by its wrapper instance: a generate index or the trailing
# digits of the path component that names the bank
set banks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set wrapper [regsub {[./][^./]*$} $name {}]
  set index {}
  foreach part [split $wrapper ./] {
    if {[regexp -nocase {bank} $part] && [regexp {(\d+)\]?$} $part -> digits]} {
      set index [scan $digits %d]
    }
  }
  if {$index eq {} && [regexp {.*\[(\d+)\]} $wrapper -> digits]} {
    set index [scan $digits %d]
  }
  if {$index eq {} || [dict exists $banks $index]} {
    utl::error FLW 921 "Cannot number the bank of $name."
  }
  dict set banks $index $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3}} {
  utl::error FLW 922 "Banks found: [dict keys $banks], expected 0 to 3."
}

# Put banks 0 and 1 flush with the north edge, pins facing south, and banks 2
# and 3 mirrored flush with the south edge, pins facing north
set width [expr {double([[[dict get $banks 0] getMaster] getWidth]) / $dbu}]
set height [expr {double([[[dict get $banks 0] getMaster] getHeight]) / $dbu}]
set places [dict create \
  0 [list $core_left [expr {$core_top - $height}] R0] \
  1 [list [expr {$core_right - $width}] [expr {$core_top - $height}] R0] \
  2 [list $core_left $core_bottom MX] \
  3 [list [expr {$core_right - $width}] $core_bottom MX]]
dict for {index inst} $banks {
  lassign [dict get $places $index] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts "Bank $index: [$inst getName] at ([format %.2f $x], [format %.2f $y]) $orientation"
}
