# -----------------------------------------------------------------------------
# measure_targets.tcl
# Targets that sign-off does not measure
# -----------------------------------------------------------------------------

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/lib/platform.tcl

set scope    $::env(TARGET_SCOPE)
set failures 0
set lanes    {u_lane0 u_lane1 u_lane2 u_lane3}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# A file that a check needs and can't find fails the check.
proc input_file {name} {
  set path [setting $name]
  if {$path eq "" || ![file exists $path]} {
    puts "FAIL $::scope: input $name ($path) is missing"
    exit 1
  }
  return $path
}

proc figure {name value} {
  puts [format "FIGURE %-46s %s" $name $value]
}

proc verdict {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} { incr ::failures }
}

proc um {value} { return [expr {double($value) / $::dbu}] }
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# -----------------------------------------------------------------------------
# Netlists and layouts
# -----------------------------------------------------------------------------

# Instances of a flat Verilog netlist by master, physical-only cells left out
proc cell_counts {netlist} {
  set counts {}
  set handle [open $netlist]
  while {[gets $handle line] >= 0} {
    if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][^\s(]*)\s*\(} $line -> master name]} continue
    if {$master in {module input output inout wire assign}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    dict incr counts $master
  }
  close $handle
  return $counts
}

proc read_layout {def} {
  global platform_dir voltage_flavors
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $voltage_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach lef [setting TARGET_LEFS] {
    read_lef [expr {[file exists $lef] ? $lef : "$platform_dir/lef/$lef.lef"}]
  }
  read_def $def
  set ::block [ord::get_db_block]
  set ::dbu   [$::block getDbUnitsPerMicron]
}

proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# -----------------------------------------------------------------------------
# Timing sessions
# -----------------------------------------------------------------------------

proc read_timing_design {corner} {
  global scope lanes
  set macros [setting TARGET_MACROS]
  read_timing $corner $macros
  foreach view [setting TARGET_VIEWS] {
    read_liberty [string map [list _SS.lib _$corner.lib] $view]
  }
  switch $scope {
    lane {
      read_verilog [input_file TARGET_LANE_NETLIST]
      link_design msl_lane
      read_spef [input_file TARGET_LANE_SPEF]
    }
    top {
      read_verilog [input_file TARGET_TOP_NETLIST]
      link_design msl_top
      read_spef [input_file TARGET_TOP_SPEF]
    }
    flat {
      read_verilog [input_file TARGET_LANE_NETLIST]
      read_verilog [input_file TARGET_TOP_NETLIST]
      link_design msl_top
      set lane_spef [input_file TARGET_LANE_SPEF]
      read_spef [input_file TARGET_TOP_SPEF]
      foreach lane $lanes {
        if {[get_cells -quiet $lane] eq ""} {
          puts "FAIL $scope: instance $lane is missing"
          exit 1
        }
        read_spef -path $lane $lane_spef
      }
    }
  }

  set ::clock_tree_built 1
  read_sdc [input_file TARGET_SDC]
  set_propagated_clock [all_clocks]

  # The lanes' SRAM views are typical only, as the lane constraints derate them.
  set lane_srams [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64}]
  if {$scope eq "flat" && $lane_srams ne ""} {
    set_timing_derate -early 0.90 -cell_delay $lane_srams
    set_timing_derate -late  1.10 -cell_delay $lane_srams
  }
  if {$scope ne "lane"} { read_spef $::env(TARGET_TOP_SPEF) }
}

proc pin_time {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} { return "" }
  return $value
}

# Largest or smallest of several timing properties of a pin
proc extreme {pin properties function} {
  set times {}
  foreach property $properties {
    set time [pin_time $pin $property]
    if {$time ne ""} { lappend times $time }
  }
  if {[llength $times] == 0} { return "" }
  return [tcl::mathfunc::$function {*}$times]
}

# Clock pins of the flip-flops on a rising clock edge; the timer counts SRAMs
# and the lanes' timing views as registers too.
proc flip_flop_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master] || $master eq "msl_lane"} continue
    lappend pins $pin
  }
  return $pins
}

# Mean of early and late arrival of the rising clock edge at each sink
proc clock_arrivals {pins} {
  set found {}
  foreach pin $pins {
    set early [pin_time $pin arrival_min_rise]
    set late  [pin_time $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
  }
  return $found
}

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------

proc measure_cells {} {
  set limit [setting TARGET_SLVT_LIMIT_PCT 32]
  set lane_counts [cell_counts [input_file TARGET_LANE_NETLIST]]
  set top_counts  [cell_counts [input_file TARGET_TOP_NETLIST]]
  set flat_counts $top_counts
  dict for {master count} $lane_counts { dict incr flat_counts $master [expr {4 * $count}] }

  foreach {level counts} [list lane $lane_counts top $top_counts flat $flat_counts] {
    set cells 0
    set slvt  0
    dict for {master count} $counts {
      if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} continue
      incr cells $count
      if {$flavor eq "SL"} { incr slvt $count }
    }
    if {$cells == 0} {
      verdict slvt_share_$level 0 "no standard cells found"
      continue
    }
    set share [expr {100.0 * $slvt / $cells}]
    figure slvt_share_${level}_pct [format %.1f $share]
    verdict slvt_share_$level [expr {$share <= $limit}] \
      [format "%d of %d cells are SLVT (%.1f %%, limit %s %%)" $slvt $cells $share $limit]
  }
}

# -----------------------------------------------------------------------------
# Starting utilization
# -----------------------------------------------------------------------------

# Synthesized cell area and macro area over core area, at the floorplan. A
# hardened block is left out of both, since the level's rows lie around it.
proc measure_utilization {} {
  set level  [setting TARGET_LEVEL]
  set target [setting TARGET_UTILIZATION_PCT]
  read_layout [input_file TARGET_DEF]
  set excluded [setting TARGET_EXCLUDE]
  set db [ord::get_db]

  set cell_area 0.0
  dict for {name count} [cell_counts [input_file TARGET_SYNTH]] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      if {$name in $excluded} continue
      verdict utilization_$level 0 "no LEF for $name in the synthesized netlist"
      return
    }
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + $count * [master_area $master]}]
  }

  set core [$::block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set macro_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] in $excluded} {
      set core_area [expr {$core_area - [master_area $master]}]
    } else {
      set macro_area [expr {$macro_area + [master_area $master]}]
    }
  }
  if {$core_area <= 0} {
    verdict utilization_$level 0 "the floorplan has no core area"
    return
  }

  set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
  set detail [format "cells %.0f um2 and macros %.0f um2 over core %.0f um2: %.1f %%" \
                $cell_area $macro_area $core_area $utilization]
  figure utilization_${level}_pct [format %.1f $utilization]
  if {$target eq ""} {
    puts "NOTE utilization_$level: $detail, no target at this level"
    return
  }

  # The target is given in whole points, so a figure that rounds to it meets it.
  verdict utilization_$level [expr {abs($utilization - $target) < 0.5}] "$detail (target $target %)"
}

# -----------------------------------------------------------------------------
# Lane timing views by corner
# -----------------------------------------------------------------------------

# Fastest clock-to-output of each output pin of a Liberty view: the smallest
# entry of the cell_rise and cell_fall tables of its rising_edge arcs. Groups
# are found by matching braces; unbalanced braces or a table that holds no
# number fail the check.
proc view_clock_to_output {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set stack {}
  set match [dict create]
  foreach position [regexp -all -indices -inline {[{}]} $text] {
    set at [lindex $position 0]
    if {[string index $text $at] eq "\{"} {
      lappend stack $at
    } else {
      if {[llength $stack] == 0} { puts "FAIL $::scope: unbalanced braces in $file"; exit 1 }
      dict set match [lindex $stack end] $at
      set stack [lrange $stack 0 end-1]
    }
  }
  if {[llength $stack]} { puts "FAIL $::scope: unbalanced braces in $file"; exit 1 }
  set fastest {}
  foreach {whole name} [regexp -all -indices -inline {\mpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{} $text] {
    set open [lindex $whole 1]
    set pin [string range $text {*}$name]
    set body [string range $text $open [dict get $match $open]]
    if {![regexp {\mdirection\s*:\s*output\s*;} $body]} { continue }
    foreach start [regexp -all -indices -inline {\mtiming\s*\(\s*\)\s*\{} $body] {
      set from [expr {$open + [lindex $start 1]}]
      set arc [string range $text $from [dict get $match $from]]
      if {![regexp {timing_type\s*:\s*rising_edge\s*;} $arc]} { continue }
      foreach {table values} [regexp -all -inline {cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\(([^;]*)\)\s*;} $arc] {
        set numbers [regexp -all -inline {[-+]?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?} $values]
        if {[llength $numbers] == 0} {
          puts "FAIL $::scope: a clock-to-output table of $pin in $file holds no number"
          exit 1
        }
        set low [tcl::mathfunc::min {*}$numbers]
        if {![dict exists $fastest $pin] || $low < [dict get $fastest $pin]} { dict set fastest $pin $low }
      }
    }
  }
  return $fastest
}

# Each corner's view is written in a session of its own, because with several
# corners loaded the fast view takes the slow corner's clock-to-output and
# hides hold misses at the top. ASAP7's fast cells take about 0.6 of the
# slow ones' delay, so every output's fastest clock-to-output in the FF view
# must lie below 0.8 of the SS view's, and the TT view's between the two.
proc measure_views {} {
  set views {}
  foreach corner {SS TT FF} {
    set file [input_file TARGET_VIEW_$corner]
    set arcs [view_clock_to_output $file]
    if {[dict size $arcs] == 0} {
      puts "FAIL $::scope: no clock-to-output arc in $file"
      exit 1
    }
    dict set views $corner $arcs
  }
  set ratio 0.8
  set bad {}
  set worst 0.0
  dict for {pin slow} [dict get $views SS] {
    foreach corner {TT FF} {
      if {![dict exists $views $corner $pin]} {
        lappend bad "$pin has no arc in the $corner view"
        continue
      }
    }
    if {![dict exists $views TT $pin] || ![dict exists $views FF $pin]} { continue }
    set typical [dict get $views TT $pin]
    set fast [dict get $views FF $pin]
    set share [expr {$fast / $slow}]
    if {$share > $worst} { set worst $share; set worst_pin $pin }
    if {$share >= $ratio || $typical <= $fast || $typical >= $slow} {
      lappend bad [format "%s SS %.1f TT %.1f FF %.1f ps" $pin $slow $typical $fast]
    }
  }
  foreach corner {TT FF} {
    foreach pin [dict keys [dict get $views $corner]] {
      if {![dict exists $views SS $pin]} { lappend bad "$pin has no arc in the SS view" }
    }
  }
  figure views_lane_outputs [dict size [dict get $views SS]]
  figure views_lane_FF_to_SS_max [format %.3f $worst]
  set detail [format "%d outputs, FF clock-to-output at most %.3f of SS (%s), at most %.1f allowed" \
    [dict size [dict get $views SS]] $worst $worst_pin $ratio]
  if {[llength $bad]} { append detail ", out of order: [lrange $bad 0 9]" }
  verdict views_lane [expr {[llength $bad] == 0}] $detail
}

# -----------------------------------------------------------------------------
# Channels between the lanes
# -----------------------------------------------------------------------------

proc measure_channels {} {
  set limit [setting TARGET_CHANNEL_LIMIT_UM 12]
  read_layout [input_file TARGET_DEF]
  set boxes {}
  foreach name $::lanes {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || ![$inst isPlaced]} {
      verdict channels 0 "$name is not placed"
      return
    }
    lappend boxes [list $name [$inst getBBox]]
  }

  # North to south by the lanes' own order
  foreach upper [lrange $boxes 0 end-1] lower [lrange $boxes 1 end] {
    lassign $upper upper_name upper_box
    lassign $lower lower_name lower_box
    set gap [um [expr {[$upper_box yMin] - [$lower_box yMax]}]]
    set overlap [expr {min([$upper_box xMax], [$lower_box xMax]) - max([$upper_box xMin], [$lower_box xMin])}]
    set name channel_${upper_name}_${lower_name}
    figure ${name}_um [format %.3f $gap]
    verdict $name [expr {$gap >= 0 && $gap <= $limit && $overlap > 0}] \
      [format "%.3f um between %s and %s, limit %s um%s" $gap $upper_name $lower_name $limit \
         [expr {$overlap > 0 ? "" : ", lanes not stacked"}]]
  }
}

# -----------------------------------------------------------------------------
# Clock skew and insertion delay
# -----------------------------------------------------------------------------

# SRAM clock aims of the clock plan: the sram_clock_offsets of each level's
# flow settings, in ps against the mean register arrival, by instance
# pattern or macro master. The first entry that matches a macro counts.
proc clock_aims {} {
  set aims {}
  foreach file [setting TARGET_CLOCK_PLANS] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {\nset sram_clock_offsets \{([^\}]*)\}} $text -> entries]} {
      puts "FAIL $::scope: no sram_clock_offsets in $file"
      exit 1
    }
    lappend aims {*}$entries
  }
  return $aims
}

proc sram_aim {aims pin} {
  set cell [get_cells -of_objects $pin]
  set instance [get_full_name $cell]
  set master [get_property $cell ref_name]
  foreach {key offset} $aims {
    if {$key eq $master || [string match $key $instance] || [string match */$key $instance]} { return $offset }
  }
  return ""
}

# The aims are set at SS. At another corner they scale with the mean
# register insertion delay, taken at SS from the log of that corner's
# session (TARGET_REFERENCE_LOG), since the tree's delays scale with the
# corner. Without that figure the check fails.
proc aim_scale {name clock_name corner center} {
  global scope
  if {$corner eq "SS"} { return 1.0 }
  set log [setting TARGET_REFERENCE_LOG]
  set figure clock_${clock_name}_${scope}_SS_insertion_mean_ps
  set reference ""
  if {$log ne "" && [file exists $log]} {
    set handle [open $log]
    regexp -line "^FIGURE $figure +(\\S+)\$" [read $handle] -> reference
    close $handle
  }
  if {![string is double -strict $reference] || $reference <= 0} {
    verdict $name 0 "no $figure in the reference log ($log) to scale the aims by"
    return ""
  }
  figure ${name}_aim_scale [format %.3f [expr {$center / $reference}]]
  return [expr {$center / $reference}]
}

# Registers and SRAM clock pins of each clock; the lanes' timing views are no
# sinks at the top, which counts only its own. Every register is held to 5%
# of the period from the registers' mean arrival, the bound that sign-off
# sets for port registers, and every SRAM clock pin to the same bound from
# its aim in the clock plan, which clocks some macros early or late on
# purpose.
proc measure_clocks {corner} {
  global scope
  set share [setting TARGET_SKEW_LIMIT_PCT 5]
  set aims [clock_aims]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set period [get_property $clock period]
    set limit [expr {$share * $period / 100.0}]

    set registers [flip_flop_clock_pins $clock]
    set srams {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
      foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
        if {$clock_name in [lmap found [get_property $pin clocks] {get_name $found}]} { lappend srams $pin }
      }
    }
    set register_times [clock_arrivals $registers]
    set sram_times     [clock_arrivals $srams]
    set name clock_${clock_name}_${scope}_$corner
    if {[dict size $register_times] == 0} {
      verdict $name 0 "no register is reached by $clock_name"
      continue
    }
    set unclocked [expr {[llength $registers] + [llength $srams] - [dict size $register_times] - [dict size $sram_times]}]

    set center [mean [dict values $register_times]]
    set scale [aim_scale $name $clock_name $corner $center]
    if {$scale eq ""} { continue }
    set all [concat [dict values $register_times] [dict values $sram_times]]
    set earliest [tcl::mathfunc::min {*}$all]
    set latest   [tcl::mathfunc::max {*}$all]

    # Distance of each sink from its aim
    set worst ""
    set deviation 0.0
    set register_spread 0.0
    set unplanned {}
    dict for {pin time} $register_times {
      set register_spread [expr {max($register_spread, abs($time - $center))}]
    }
    dict for {pin time} [dict merge $register_times $sram_times] {
      set offset 0.0
      if {[dict exists $sram_times $pin]} {
        set offset [sram_aim $aims [get_pins $pin]]
        if {$offset eq ""} {
          lappend unplanned $pin
          continue
        }
        set offset [expr {$offset * $scale}]
      }
      set distance [expr {abs($time - $center - $offset)}]
      if {$distance > $deviation} {
        set deviation $distance
        set worst $pin
      }
    }
    set mean_distance 0.0
    dict for {pin time} $sram_times {
      set mean_distance [expr {max($mean_distance, abs($time - $center))}]
    }

    figure ${name}_insertion_mean_ps [format %.1f $center]
    figure ${name}_insertion_min_ps  [format %.1f $earliest]
    figure ${name}_insertion_max_ps  [format %.1f $latest]
    figure ${name}_skew_ps           [format %.1f [expr {$latest - $earliest}]]
    figure ${name}_register_deviation_ps [format %.1f $register_spread]
    if {[dict size $sram_times]} {
      figure ${name}_sram_offset_ps [format %.1f [expr {[mean [dict values $sram_times]] - $center}]]
      figure ${name}_sram_from_mean_ps [format %.1f $mean_distance]
    }
    figure ${name}_deviation_ps [format %.1f $deviation]
    set detail [format "%d registers, %d SRAM clock pins, farthest from its aim %s at %.1f ps (mean register arrival %.1f ps, aims scaled by %.3f), limit %.1f ps" \
                  [dict size $register_times] [dict size $sram_times] $worst $deviation $center $scale $limit]
    if {$unclocked} { append detail ", $unclocked sinks without a clock arrival" }
    if {[llength $unplanned]} { append detail ", no aim for [lrange $unplanned 0 4]" }
    verdict $name [expr {$deviation <= $limit && $unclocked == 0 && [llength $unplanned] == 0}] $detail
  }
}

# -----------------------------------------------------------------------------
# Clock-pin slew
# -----------------------------------------------------------------------------

# Only a clock-path limit in the constraints asks for this check.
proc clock_path_limit {sdc} {
  set limit ""
  set handle [open $sdc]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {[string index $line 0] eq "#" || ![string match set_max_transition* $line]} continue
    if {[string first -clock_path $line] < 0} continue
    foreach word [lrange $line 1 end] {
      if {[string is double -strict $word]} {
        set limit [expr {$limit eq "" ? $word : min($limit, $word)}]
        break
      }
    }
  }
  close $handle
  return $limit
}

proc measure_clock_slew {mode corner} {
  global scope
  set sdc [input_file TARGET_SDC]
  set name clock_slew_${scope}_${mode}_$corner
  set limit [clock_path_limit $sdc]
  if {$limit eq ""} {
    puts "SKIP $name: $sdc sets no set_max_transition -clock_path, so there is no clock-path slew limit to hold"
    return
  }

  set sources {}
  foreach clock [all_clocks] { lappend sources {*}[get_property $clock sources] }
  set worst 0.0
  set worst_pin ""
  set over 0
  set pins 0
  set unreached 0
  foreach pin [get_fanout -from $sources -trace_arcs all] {
    if {![sta::is_clock $pin]} continue
    set slew [pin_time $pin slew_max]
    if {$slew eq ""} {
      incr unreached
      continue
    }
    incr pins
    if {$slew > $limit} { incr over }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  figure ${name}_ps [format %.1f $worst]
  verdict $name [expr {$pins > 0 && $over == 0}] \
    [format "%d clock pins, %d over %s ps, worst %.1f ps at %s, %d pins without a slew" \
       $pins $over $limit $worst $worst_pin $unreached]
}

# Slew at the clock pins themselves: registers, clock gates, SRAMs and, at
# the top, the lanes' timing views, against the plan's limit. It is read at
# the corner that the plan names for it, the typical one.
proc measure_clock_pins {mode corner} {
  global scope
  set limit [setting TARGET_CLOCK_PIN_SLEW_PS 60]
  set name clock_pins_${scope}_${mode}_$corner

  # Sinks by kind, through the hierarchy of a flat design
  set sinks [all_registers -clock_pins]
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram* || ref_name =~ ICG* || ref_name == msl_lane"] {
    lappend sinks {*}[get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
  }
  set worst 0.0
  set worst_pin ""
  set over 0
  set pins 0
  set unreached 0
  foreach pin [lsort -unique $sinks] {
    if {![sta::is_clock $pin]} continue
    set slew [pin_time $pin slew_max]
    if {$slew eq ""} {
      incr unreached
      continue
    }
    incr pins
    if {$slew > $limit} { incr over }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  figure ${name}_ps [format %.1f $worst]
  verdict $name [expr {$pins > 0 && $over == 0 && $unreached == 0}] \
    [format "%d clock pins, %d over %s ps, worst %.1f ps at %s, %d pins without a slew" \
       $pins $over $limit $worst $worst_pin $unreached]
}

# -----------------------------------------------------------------------------
# R6 setup slack
# -----------------------------------------------------------------------------

proc measure_r6 {} {
  set kept [setting TARGET_R6_SLACK_PS 120]
  set handle [open [input_file TARGET_STAGES]]
  set text [read $handle]
  close $handle
  if {![regexp {set pipeline_stages \{(.*?)\n\}} $text -> stages] || ![dict exists $stages R6]} {
    verdict r6_setup_slack 0 "no R6 entry in the pipeline stages"
    return
  }
  set endpoints [get_pins -quiet -hierarchical [dict get $stages R6]]
  if {[llength $endpoints] == 0} {
    verdict r6_setup_slack 0 "no pin matches [dict get $stages R6]"
    return
  }
  set paths [find_timing_paths -path_delay max -to $endpoints -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    verdict r6_setup_slack 0 "no constrained path ends in R6"
    return
  }
  set worst [lindex [lsort -real [lmap path $paths {get_property $path slack}]] 0]
  figure r6_setup_slack_ps [format %.1f $worst]
  verdict r6_setup_slack [expr {$worst >= $kept}] \
    [format "worst of %d R6 endpoints %.1f ps, %s ps must be kept" [llength $endpoints] $worst $kept]
  report_checks -path_delay max -to $endpoints -format full_clock_expanded -digits 1
}

# -----------------------------------------------------------------------------
# Lane port budgets in the four placements
# -----------------------------------------------------------------------------

# Budgets of the lane constraints by port; ports without one (clk, scan_en)
# are left out.
proc port_budget {mode port} {
  if {$mode eq "shift"} {
    return [expr {[regexp {^(key_|wr_|rst_n|scan_in|res_|scan_out)} $port] ? 3300 : ""}]
  }
  # The write bus data lines are two-cycle paths from the top, so they have a
  # period more than the enables (plan section 6).
  if {[regexp {^wr_} $port] && ![regexp {_en$} $port]} { return [expr {450 + 678}] }
  if {[regexp {^(key_slot|wr_|rst_n)} $port]} { return 450 }
  if {[regexp {^(key_|scan_in)} $port]}       { return 320 }
  if {[regexp {^(res_|scan_out)} $port]}      { return 370 }
  return ""
}

# The lane counts its budgets from the mean clock arrival at its registers
# (late for data launched outside, early for data captured outside), so each
# copy is held to them at its own arrival in the flat design.
proc measure_budgets {mode corner} {
  set setup_uncertainty [setting TARGET_SETUP_UNCERTAINTY_PS 20]
  set hold_uncertainty  [setting TARGET_HOLD_UNCERTAINTY_PS 8]
  set clock [get_clocks clk]
  set period [get_property $clock period]
  set registers [flip_flop_clock_pins $clock]
  # The reference register that the constraints chose. Output margins count
  # the common clock path of that register and a lane's launching register,
  # so a lane that holds it reads up to some 40 ps better than the others.
  if {[info commands at_mean_arrival] ne ""} {
    set reference [at_mean_arrival clk]
    set at [lsearch -exact $reference -reference_pin]
    if {$at >= 0} {
      puts "NOTE budget reference pin: [get_full_name [lindex $reference [expr {$at + 1}]]]"
    }
  }

  foreach lane $::lanes {
    set late {}
    set early {}
    foreach pin $registers {
      if {![string match $lane/* [get_full_name $pin]]} continue
      set time [pin_time $pin arrival_max_rise]
      if {$time ne ""} { lappend late $time }
      set time [pin_time $pin arrival_min_rise]
      if {$time ne ""} { lappend early $time }
    }
    set name budget_${lane}_${mode}_$corner
    if {[llength $late] == 0 || [llength $early] == 0} {
      verdict $name 0 "no clocked register in $lane"
      continue
    }
    set late  [mean $late]
    set early [mean $early]

    # Worst margin of each kind: {margin pin}
    set worst [dict create input {} output {} input_hold {} output_hold {}]
    set untimed {}
    foreach pin [get_pins $lane/*] {
      set port [regsub {^.*/} [get_full_name $pin] ""]
      set budget [port_budget $mode $port]
      if {$budget eq ""} continue
      if {[get_property $pin direction] eq "input"} {
        set max_arrival [extreme $pin {arrival_max_rise arrival_max_fall} max]
        set min_arrival [extreme $pin {arrival_min_rise arrival_min_fall} min]
        if {$max_arrival eq "" || $min_arrival eq ""} { lappend untimed $port; continue }
        set margins [list input [expr {$late + $budget - $max_arrival}] input_hold [expr {$min_arrival - $early}]]
      } else {
        set max_required [extreme $pin {required_max_rise required_max_fall} min]
        set min_required [extreme $pin {required_min_rise required_min_fall} max]
        if {$max_required eq "" || $min_required eq ""} { lappend untimed $port; continue }
        set margins [list output [expr {$max_required - ($period + $early - $setup_uncertainty - $budget)}] \
                       output_hold [expr {$late + $hold_uncertainty - $min_required}]]
      }
      foreach {kind margin} $margins {
        set known [dict get $worst $kind]
        if {$known eq "" || $margin < [lindex $known 0]} { dict set worst $kind [list $margin $port] }
      }
    }

    set low 0
    dict for {kind found} $worst {
      if {$found eq ""} {
        puts "FAIL $name: no timed $kind pin"
        incr ::failures
        continue
      }
      lassign $found margin port
      figure ${name}_${kind}_ps [format %.1f $margin]
      if {$margin < 0} { incr low }
    }
    set detail [join [lmap {kind found} $worst {
      if {$found eq ""} continue
      format "%s %.1f ps (%s)" $kind {*}$found
    }] ", "]
    append detail [format ", registers at %.1f ps late and %.1f ps early" $late $early]
    if {[llength $untimed]} { append detail ", untimed: [lrange $untimed 0 9]" }
    verdict $name [expr {$low == 0}] $detail
  }
}

# -----------------------------------------------------------------------------
# Checks by scope
# -----------------------------------------------------------------------------

switch $scope {
  cells       { measure_cells }
  utilization { measure_utilization }
  channels    { measure_channels }
  views       { measure_views }
  lane - top - flat {
    set mode   [setting TARGET_MODE func]
    set corner [setting TARGET_CORNER SS]
    set_thread_count [setting TARGET_THREADS 4]
    puts "Timing of $scope, mode $mode, corner $corner"
    read_timing_design $corner

    # Behind a clock gate whose test enable is held at 1 the timer passes no
    # edge, so skew and insertion delay are measured in the functional mode.
    set checks [setting TARGET_CHECKS {clocks clock_slew r6 budgets}]
    if {"clocks" in $checks && $mode eq "func"} { measure_clocks $corner }
    if {"clock_slew" in $checks} { measure_clock_slew $mode $corner }
    if {"clock_pins" in $checks} { measure_clock_pins $mode $corner }
    if {"r6" in $checks && $scope eq "lane" && $mode eq "func" && $corner eq "SS"} { measure_r6 }
    if {"budgets" in $checks && $scope eq "flat"} { measure_budgets $mode $corner }
  }
  default {
    puts "FAIL: unknown scope $scope"
    exit 1
  }
}

if {$failures > 0} { exit 1 }
