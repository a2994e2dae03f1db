# Top steps after global placement

source [file join [file dirname [info script]] scan_chains.tcl]

# Drive every engine input from a buffer beside its pin
# Sign-off's antenna check counts an engine input's gate from the pin's own
# layer on, and it failed Metal4 pieces of up to 260 um that ran into the
# pins although a diode stood about 15 um away, joined only through Metal5.
# With a buffer beside the pin the net there is short, and the buffer's
# output diffusion protects it from Metal1 up. The buffers are kept from
# repair, so that none is removed or moved away from its pin. Nets of the
# scan enable and reset trees keep their own drivers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set room [expr {$::env(MACRO_KEEPOUT) + 2.0}]
set count 0
foreach engine [get_cells -filter "ref_name == $::env(ENGINE_MASTER)" *] {
  set name [get_full_name $engine]
  set box [[$block findInst $name] getBBox]
  foreach pin [get_pins -of_objects $engine -filter "direction == input && is_clock == 0"] {
    set iterm [$block findITerm [get_full_name $pin]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} {
      continue
    }

    # Place the buffer outside the keep-out, on the side that the pin faces
    set pin_box [$iterm getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
      set x [expr {[$box xMin] / double($dbu) - $room - 4.0}]
    } else {
      set x [expr {[$box xMax] / double($dbu) + $room}]
    }
    set buffer [insert_buffer -buffer_cell $::env(ENGINE_INPUT_BUFFER) -load_pins $pin \
      -location [list $x $y] -buffer_name engine_input -net_name engine_input]
    set_dont_touch $buffer
    incr count
  }
}
puts "Buffers at the engines' inputs: $count"

# Release the strip regions
# They have kept each unit in its strip through global placement. Left in,
# legalization keeps every cell that joins later out of them: a clock tree
# leaf for four ingest registers moved 790 um to the region's edge, and
# those registers then missed the port skew limit by 0.21 ns.
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  puts "Strips: region [$region getName] released"
  odb::dbRegion_destroy $region
}

# Add the spare groups once the strips are released
source $::env(SPARE_CELLS_TCL)
