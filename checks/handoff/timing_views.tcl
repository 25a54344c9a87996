# Netlists, Liberty, SPEF and SDC views read back in OpenSTA against the netlist's ports

set views $::env(HANDOFF_VIEWS)
set out $::env(HANDOFF_OUT)
lassign $::env(HANDOFF_READ) view tag
set liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set faults {}

# Runs a body with the timer's output and any error caught as text
proc captured {body} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  if {$failed} { append text "\nError: $message" }
  return $text
}

proc fail_on {label text {allowed {^Warning 1212:}}} {
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line] && ![regexp $allowed $line]} { lappend ::faults "$label: $line" }
  }
}

proc read_list {path} {
  set found {}
  set listing [open $path]
  while {[gets $listing line] >= 0} { dict set found [lindex $line 0] [lindex $line 1] }
  close $listing
  return $found
}

proc write_list {path entries} {
  set listing [open $path w]
  foreach {name value} $entries { puts $listing "$name $value" }
  close $listing
}

proc compare_ports {label found} {
  set ports [read_list $::out/ports.txt]
  dict for {name direction} $ports {
    if {![dict exists $found $name]} {
      lappend ::faults "$label: port $name is missing"
    } elseif {[dict get $found $name] ne $direction} {
      lappend ::faults "$label: $name is [dict get $found $name], the netlist has $direction"
    }
  }
  dict for {name direction} $found {
    if {![dict exists $ports $name]} { lappend ::faults "$label: $name is no port of the netlist" }
  }
}

proc report {label summary} {
  foreach fault [lrange $::faults 0 19] { puts "$label FAIL: $fault" }
  if {[llength $::faults]} {
    puts "$label FAIL: [llength $::faults] faults"
    exit 1
  }
  puts "$label PASS: $summary"
}

# Slow-corner cells, which serve every view's reading
foreach vt {LVT RVT SLVT} {
  read_liberty $liberty/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $liberty/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $liberty/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $liberty/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $liberty/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $liberty/fakeram_256x128.lib
read_liberty $liberty/fakeregfile_128x64.lib

switch $view {
  netlist {
    # Ports and cells of the signed-off netlist, the reference for every other view
    fail_on netlist [captured {
      read_verilog $views/kootenay_srs.v
      link_design kootenay_srs
    }]
    set ports {}
    foreach port [get_ports *] { lappend ports [get_full_name $port] [get_property $port direction] }
    write_list $out/ports.txt $ports
    set cells {}
    foreach cell [get_cells *] { lappend cells [get_full_name $cell] [get_property $cell ref_name] }
    write_list $out/cells.txt $cells
    report NETLIST "[expr {[llength $ports] / 2}] ports, [expr {[llength $cells] / 2}] cells"
  }

  physical {
    # The physical netlist holds every cell of the signed-off one, on the same
    # master, and only taps, fillers and decaps besides, with the supplies as ports.
    # Taps, fillers and decaps have no timing view and are linked as black
    # boxes, and the SRAM views have no supply pins.
    fail_on physical [captured {
      read_verilog $views/kootenay_srs_physical.v
      link_design kootenay_srs
    }] {^Warning (198: .* module (TAPCELL|FILLER|DECAP)\S* not found|201: .* port (VDD|VSS) not found)}
    set found {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {$name in {VDD VSS}} continue
      lappend found $name [get_property $port direction]
    }
    foreach name {VDD VSS} {
      if {[llength [get_ports -quiet $name]] == 0} { lappend faults "physical: no supply port $name" }
    }
    compare_ports physical $found
    set cells [read_list $out/cells.txt]
    set masters {}
    set physical_only 0
    foreach cell [get_cells *] {
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      dict incr masters $master
      if {[dict exists $cells $name]} {
        if {[dict get $cells $name] ne $master} { lappend faults "physical: $name is $master, [dict get $cells $name] in the netlist" }
        dict unset cells $name
      } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr physical_only
      } else {
        lappend faults "physical: $name ($master) is not in the netlist"
      }
    }
    foreach name [lrange [dict keys $cells] 0 9] { lappend faults "physical: $name is missing" }
    write_list $out/masters.txt $masters
    report PHYSICAL "every cell of the netlist on its master, and $physical_only taps, fillers and decaps besides; ports match with VDD and VSS"
  }

  liberty {
    # Pins and directions, and an arc on every port that the functional mode times
    read_liberty $views/kootenay_srs_$tag.lib
    set cell [get_lib_cells kootenay_srs_$tag/kootenay_srs]
    if {[llength $cell] == 0} {
      lappend faults "liberty $tag: no cell kootenay_srs in library kootenay_srs_$tag"
      report LIBERTY_$tag ""
    }
    # write_timing_model gives the supplies as plain input pins, which only
    # have to be free of arcs.
    set found {}
    set supplies {}
    foreach pin [get_lib_pins -of_objects $cell] {
      if {[$pin is_bus]} continue
      if {[get_name $pin] in {VDD VSS}} {
        lappend supplies [get_name $pin]
        continue
      }
      lappend found [get_name $pin] [get_property $pin direction]
    }
    compare_ports "liberty $tag" $found
    set timed {}
    foreach arcs [$cell timing_arc_sets] {
      foreach end {from to} {
        set port [$arcs $end]
        if {$port ne "NULL"} { dict set timed [$port name] 1 }
      }
    }
    # A shift-mode view (shift_CORNER) is held to arcs on the scan ports alone:
    # the data ports' paths are no part of shift mode (the grade's writer
    # gives them too, at the shift clocks).
    set shift [string match shift_* $tag]
    set untimed {}
    foreach {name direction} $found {
      if {$shift && ![regexp {^scan_(in|out)\[} $name]} continue
      if {$name ni {scan_en test_mode} && ![dict exists $timed $name]} { lappend untimed $name }
    }
    foreach name $supplies {
      if {[dict exists $timed $name]} { lappend faults "liberty $tag: supply $name has a timing arc" }
    }
    if {[llength $untimed]} { lappend faults "liberty $tag: no timing arc on [join $untimed { }]" }
    set needed [expr {$shift ? "every scan port has an arc ([dict size $timed] pins with arcs)" : "every data port has an arc"}]
    report LIBERTY_$tag "[expr {[llength $found] / 2}] pins match the ports, $needed, supplies [join [lsort $supplies] { }] without arcs"
  }

  spef {
    # The extraction's port list, then every driver annotated on the netlist
    set spef $views/kootenay_srs_$tag.spef
    set found {}
    set source [open $spef]
    set in_ports 0
    while {[gets $source line] >= 0} {
      if {$line eq "*PORTS"} { set in_ports 1; continue }
      if {!$in_ports} continue
      if {[string match {\*D_NET*} $line] || [string match {\*[A-Z]*} $line]} break
      if {[llength $line] == 2} {
        set direction [dict get {I input O output B bidirect} [lindex $line 1]]
        lappend found [string map {\\ {}} [lindex $line 0]] $direction
      }
    }
    close $source
    compare_ports "spef $tag" $found
    read_verilog $views/kootenay_srs.v
    link_design kootenay_srs
    fail_on "spef $tag" [captured { read_spef $spef }]
    set annotation [captured { report_parasitic_annotation }]
    if {![regexp {Found 0 unannotated drivers} $annotation] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
      lappend faults "spef $tag: [join [split [string trim $annotation] \n] {, }]"
    }
    report SPEF_$tag "[expr {[llength $found] / 2}] ports match, every driver annotated"
  }

  sdc {
    # Read onto the netlist without a warning, and every endpoint constrained
    read_verilog $views/kootenay_srs.v
    link_design kootenay_srs
    fail_on "sdc $tag" [captured { read_sdc $views/kootenay_srs_$tag.sdc }]
    # In shift the clock gates' test enable is held at 1, and the platform's
    # ICG view then passes no clock edge in OpenSTA, so registers behind a
    # gate stand unclocked here (sign-off times them). Shift is held to the
    # other setup checks alone.
    set checks {}
    if {$tag eq "shift"} { set checks {-no_input_delay -multiple_clock -loops -generated_clocks} }
    fail_on "sdc $tag" [captured { check_setup -verbose {*}$checks }]
    report SDC_$tag "[llength [all_clocks]] clocks, read without a warning, check_setup [expr {$tag eq "shift" ? "clean but for endpoints behind clock gates" : "clean"}]"
  }
}
