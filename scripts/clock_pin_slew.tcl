# ----------------------------------------------------------------------
# clock_pin_slew.tcl - worst clock-pin slew of one corner and mode
# ----------------------------------------------------------------------

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL environment variable $name is not set"
    puts "clock_pin_slew: FAIL"
    exit 1
  }
  return $::env($name)
}

set db_path   [setting CHECK_DB]
set corner    [setting CHECK_CORNER]
set mode      [setting CHECK_MODE]
set sdc       [setting CHECK_SDC]
set limit_ps  [setting CHECK_SLEW_LIMIT_PS]
set lib_dir   [setting PLATFORM_DIR]/lib/NLDM
set rules     [setting PLATFORM_DIR]/rcx_patterns.rules

set faults 0
proc fault {message} {
  incr ::faults
  puts "FAIL $message"
}

# ----------------------------------------------------------------------
# Corner, layout and parasitics
# ----------------------------------------------------------------------

# One corner a session; the SRAMs have a typical view only
set tag [string toupper $corner]
if {$tag ni {SS TT FF}} {
  puts "FAIL corner $corner is none of ss, tt, ff"
  puts "clock_pin_slew: FAIL"
  exit 1
}
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach master {fakeram_256x64 fakeram7_64x28} {
  read_liberty $lib_dir/$master.lib
}
read_db $db_path
extract_parasitics -ext_model_file $rules

# ----------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------

# One mode a session, since a second SDC would add to the first. Flops and
# SRAMs come through all_registers, clock gates by their CLK pin.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set pins [concat [all_registers -clock_pins] [get_pins -quiet {*u_icg/CLK}]]
if {[llength $pins] < 1000} {
  fault "$corner $mode: only [llength $pins] clock pins found"
}
set worst 0.0
set worst_pin ""
set over 0
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double $slew]} {
    fault "$corner $mode: no slew at [get_full_name $pin]"
    continue
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit_ps} {
    incr over
  }
}
set line [format "%s %s: worst %.1f ps at %s, %d of %d clock pins over %s ps" \
  $corner $mode $worst [string map {\\ {}} $worst_pin] $over [llength $pins] $limit_ps]
if {$over > 0} {
  fault $line
} else {
  puts "pass $line"
}

if {$faults > 0} {
  puts "clock_pin_slew: FAIL ($faults faults)"
  exit 1
}
puts "clock_pin_slew: PASS"
