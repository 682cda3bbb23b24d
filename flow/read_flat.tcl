foreach name {DESIGN NETLIST SPEF_FILE SDC_FILE MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set design $::env(DESIGN)
set slice_module bier_slice
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func shift"}]

proc require_file {path} {
  if {![file isfile $path]} {
    error "missing file $path"
  }
  return $path
}

# INPUTS
# The hardened slice is read from its own netlist and linked as a module, so
# that each of its instances is timed from its own parasitics.
set netlist [require_file $::env(NETLIST)]
set spef [require_file $::env(SPEF_FILE)]
require_file $::env(SDC_FILE)
set slice_netlist ""
set slice_spef ""
if {[info exists ::env(SLICE_NETLIST)] && $::env(SLICE_NETLIST) ne ""} {
  set slice_netlist [require_file $::env(SLICE_NETLIST)]
  if {![info exists ::env(SLICE_SPEF)] || $::env(SLICE_SPEF) eq ""} {
    error "SLICE_NETLIST is given without SLICE_SPEF"
  }
  set slice_spef [require_file $::env(SLICE_SPEF)]
}
foreach lib $::env(MACRO_LIBS) {
  require_file $lib
}

# LIBRARIES AND NETLISTS
source flow/read_corners.tcl
read_verilog $netlist
if {$slice_netlist ne ""} {
  read_verilog $slice_netlist
}

# PARASITIC COVERAGE
# Drivers that the files leave without parasitics fail the run. A driver
# whose net reaches no load (an unused SRAM output) gets no wire, so it is
# left out.
proc annotation_owner {name} {
  set name [string map {\\ ""} $name]
  foreach slice $::slices {
    if {[string first "$slice/" $name] == 0} {
      return $slice
    }
  }
  return $::design
}

proc check_annotation {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missing {}
  set listing ""
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line -> partial]} {
      set listing [expr {$partial eq "" ? "unannotated" : "partly annotated"}]
      continue
    }
    if {$listing eq "" || ![regexp {^ (\S+)$} $line -> name]} {
      error "unexpected line in the annotation report: $line"
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
      error "the annotation report names $name, which is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net in {"" NULL}} continue
    if {[get_property $net pin_capacitance] == 0 && ![llength [get_ports -quiet -of_objects $net]]} continue
    dict lappend missing [annotation_owner $name] "$name ($listing)"
  }
  dict for {owner names} $missing {
    set file [expr {$owner eq $::design ? $::spef : $::slice_spef}]
    puts "parasitics: $file, $owner: [llength $names] unannotated, first [lindex $names 0]"
  }
  if {[dict size $missing]} {
    error "parasitics do not cover the design"
  }
}

# EMPTY BOXES
# A cell in no library and no netlist links as an empty box and fails the
# run, except the fill and tap cells that the routed netlist holds.
set physical_cells {FILLER* TAPCELL*}

proc check_boxes {} {
  set boxes {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ni {"" NULL}} continue
    set master [get_property $cell ref_name]
    set physical 0
    foreach pattern $::physical_cells {
      if {[string match $pattern $master]} {
        set physical 1
      }
    }
    if {!$physical} {
      lappend boxes "[get_full_name $cell] ($master)"
    }
  }
  if {[llength $boxes]} {
    error "$::design does not link: [llength $boxes] cells are in no library and no netlist, first [lindex $boxes 0]"
  }
}

# ONE MODE
# Linking again drops the constraints and parasitics of the mode before, so
# each mode reads both afresh.
proc load_mode {mode} {
  link_design $::design
  check_boxes
  set ::slices {}
  if {$::slice_netlist ne ""} {
    set ::slices [lmap cell [get_cells -quiet -filter "ref_name == $::slice_module" *] { get_full_name $cell }]
    if {![llength $::slices]} {
      error "$::design holds no instance of $::slice_module"
    }
  }

  read_spef $::spef
  foreach slice $::slices {
    read_spef -path $slice $::slice_spef
  }
  check_annotation

  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
}
