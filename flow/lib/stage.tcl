# -----------------------------------------------------------------------------
# stage.tcl
# Loading, saving and reporting of flow stages
# -----------------------------------------------------------------------------

# Netlist or saved stage, then constraints and wire values
proc open_stage {input {corners SS}} {
  global block_name macros dont_use sdc_file block_views
  read_physical $macros
  read_timing $corners $macros
  foreach {lef lib} $block_views {
    read_lef $lef
    foreach corner $corners {
      set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
      read_liberty {*}$option [string map [list _SS.lib _$corner.lib] $lib]
    }
  }
  if {[file extension $input] == ".v"} {
    read_verilog $input
    link_design $block_name
  } else {
    read_db $input
  }
  if {![file exists $sdc_file]} {
    utl::error FLW 10 "Constraints $sdc_file are missing."
  }
  read_sdc $sdc_file
  set_wire_values
  set_dont_use $dont_use
}

proc save_stage {name} {
  global build_dir
  write_db  $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# Timing summary and worst paths, overall and by pipeline stage
proc report_stage_timing {stage} {
  global report_dir pipeline_stages
  set file $report_dir/${stage}_timing.rpt
  sta::redirect_file_begin $file
  puts "Setup at SS, $stage"
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
  foreach {name pins} $pipeline_stages {
    set endpoints [get_pins -quiet -hierarchical $pins]
    if {[llength $endpoints] == 0} {
      puts "Stage $name: no endpoint matches $pins"
      continue
    }
    puts "Stage $name worst path"
    report_checks -path_delay max -to $endpoints -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1
  }
  sta::redirect_file_end

  # One line per stage, also in the log
  set summary [open $report_dir/${stage}_stages.rpt w]
  puts $summary [format "%-8s %10s %8s" stage slack_ps endpoints]
  foreach {name pins} $pipeline_stages {
    set endpoints [get_pins -quiet -hierarchical $pins]
    set slack [expr {[llength $endpoints] ? [stage_slack $endpoints] : "none"}]
    set line [format "%-8s %10s %8d" $name $slack [llength $endpoints]]
    puts $summary $line
    utl::info FLW 20 "$stage $line"
  }
  puts $summary [format "%-8s %10.1f" wns [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $summary [format "%-8s %10.1f" tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  close $summary
}

proc stage_slack {endpoints} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -to $endpoints] {
    set slack [get_property $path slack]
    if {$worst == "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst == "" ? "unconstrained" : [format %.1f $worst]}]
}
