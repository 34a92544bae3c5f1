# -----------------------------------------------------------------------------
# setup.tcl
# Lane partition settings
# -----------------------------------------------------------------------------

set block_name msl_lane
set flow_dir   [file normalize [file join [file dirname [info script]] ..]]
set repo_dir   [file dirname $flow_dir]

source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/taps.tcl
source $flow_dir/lib/clock.tcl
source [expr {[info exists ::env(PNR_HOOKS)] ? $::env(PNR_HOOKS) : "$repo_dir/tools/pnr_hooks.tcl"}]

set_thread_count 8

# Files
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) != ""} { return $::env($name) }
  return $default
}
set build_dir  [setting BLOCK_BUILD $repo_dir/build/$block_name]
set report_dir $build_dir/reports
set netlist    [setting NETLIST $build_dir/1_synth.v]
set sdc_file   [setting SDC_FILE $repo_dir/constraints/$block_name.func.sdc]
file mkdir $report_dir

# Macros
set macros          {fakeram_256x128 fakeram_256x64}
set fold_master     fakeram_256x128
set cuckoo_master   fakeram_256x64

# SRAM clock aims against the mean register arrival (ps). The cuckoo macros
# are clocked early, which R6 gains from the short R5 (runs/r03).
set sram_clock_offsets {fakeram_256x128 0 fakeram_256x64 -60}
set block_views     {}

# Floorplan (um)
set target_utilization 0.63
set core_margin        0.54
set core_rows          678
set macro_halo         2.0
set channel_width      14.0
set macro_gap          0.48
set south_margin_rows  28
set strip_shares       {west 0.45 middle 0.40 east 0.15}
set strip_minimum      {west 18.0 middle 14.0 east 12.0}
set cuckoo_channel_density 0.55

# Layers
set signal_layers {M2 M6}
set clock_layers  {M4 M6}
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# Scan
set scan_chains      {clk {0 1 2 3 4 5 6 7}}
set first_stage_name *stage1*

# Pipeline stages by capturing pins, for the timing reports
set pipeline_stages {
  R1 {r1_*/D fold_write_*/D cuckoo_write_*/D reset*/D}
  R2 {r2_*/D *.r2_*/D *.compare_address*/D *stash.match*/D *u_source.*u_macro/*_in* *u_group.*u_macro/*_in*}
  R3 {r3_*/D *.r3_*/D *u_way?.match*/D *u_source.u_stash.hit/D *u_source.u_stash.index*/D *u_group.u_stash.hit/D *u_group.u_stash.index*/D}
  R4 {r4_*/D *.found*/D *.id*/D *.current_index*/D}
  R5 {r5_*/D *.r5_*/D *u_way.compare_*/D *u_cuckoo.*u_macro/*_in*}
  R6 {r6_*/D *.r6_*/D *u_way.hit*/D *u_way.index*/D}
  R7 {r7_*/D *u_cuckoo.hit*/D *u_cuckoo.index*/D}
  R8 {*.r8_*/D}
  R9 {*.res_*/D}
}

# Setup slack that repair keeps in hand at a stage, on top of the clock's
# uncertainty (ps). R6 keeps 120 ps for the parity change (Design Plan,
# section 4), and 10 ps more stand for the difference between the layout
# tool's extraction and sign-off's. The write bus's pin registers have 4 ps
# by the stage arithmetic, and sign-off read them 1.2 ps worse than the
# layout tool (run 21's first trial), so they keep 4 ps. The key pins are
# left out: their hold padding at FF would grow with a setup reserve. The
# reserve is held as uncertainty on the capturing clock pins while the
# placer and repair run, and released before the stage reports, which give
# the true slack.
set reserve_endpoints {write_bus {fold_write_*/D cuckoo_write_*/D}}
set stage_reserves    {R6 130 write_bus 4}

proc stage_reserve_pins {name} {
  global pipeline_stages reserve_endpoints
  set patterns [expr {[dict exists $pipeline_stages $name] ? [dict get $pipeline_stages $name]
                                                             : [dict get $reserve_endpoints $name]}]
  set clock_pins {}
  foreach pin [get_pins -quiet -hierarchical $patterns] {
    set register [get_full_name [get_cells -of_objects $pin]]
    set clock_pin [get_pins -quiet $register/CLK]
    if {[llength $clock_pin] != 1} {
      utl::error FLW 330 "Stage $name endpoint [get_full_name $pin] is on no register with a CLK pin."
    }
    lappend clock_pins $clock_pin
  }
  if {[llength $clock_pins] == 0} {
    utl::error FLW 331 "No endpoint of stage $name to keep a reserve at."
  }
  return $clock_pins
}

proc hold_stage_reserves {} {
  global stage_reserves
  global sdc_file
  set channel [open $sdc_file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^set_clock_uncertainty -setup +([0-9.]+) +\[get_clocks clk\]} $text -> uncertainty]} {
    utl::error FLW 333 "No setup uncertainty of clk in $sdc_file."
  }
  foreach {name reserve} $stage_reserves {
    set pins [stage_reserve_pins $name]
    set_clock_uncertainty -setup [expr {$uncertainty + $reserve}] $pins
    utl::info FLW 332 "Stage $name: [llength $pins] capturing registers keep $reserve ps of setup slack in hand."
  }
}

proc release_stage_reserves {} {
  global stage_reserves
  foreach {name reserve} $stage_reserves {
    unset_clock_uncertainty -setup [stage_reserve_pins $name]
  }
}

# Macro roles from instance paths: fold {table way bank}, cuckoo {way bank}
set fold_role_pattern   {u_(source|group)\.u_way(\d)\.u_bank(\d)\.}
set cuckoo_role_pattern {u_cuckoo\.g_way\[(\d)\]\.u_way\.u_bank(\d)\.}
set fold_north_table    source
