# ----------------------------------------------------------------------------
# synth.tcl
# Slow-corner synthesis of one level
# ----------------------------------------------------------------------------

set block      $::env(SYNTH_BLOCK)
set out_dir    $::env(SYNTH_OUT)
set sdc_file   $::env(SYNTH_SDC)
set sdc_dir    $::env(SYNTH_SDC_DIR)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells come first because the first library sets the time unit (ps);
# the fakeram views are in ns.
read_liberty $::env(SYNTH_CELL_LIBS)
if {[llength $::env(SYNTH_MACRO_LIBS)]} {
  read_liberty $::env(SYNTH_MACRO_LIBS)
}

# Every register must map to DFFHQN, because the layout swaps it for the SDFH
# scan flop (inverted output only). Latches, reset flops, the Q-output DFFHQx4
# and the scan flops themselves are barred, as are the weakest drives. Clock
# gates stay free because the RTL instantiates its own and none is inferred.
# The single-size full adder is barred so that sums and parity trees are built
# from gates that the timing sizes.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQ*
  DFFASRHQNx1_*
  DHLx*
  DLLx*
  SDF*
  FAx1_*
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, so that the RTL checks, the
# equivalence proof and the scan swap all see the registers of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set read_options [list -top $block]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $box
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}$::env(SYNTH_SOURCES)

read_sdc -read_dir $sdc_dir $sdc_file

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Paths between registers get 5% more than the layout's derate, as room for
# placement and wires that the estimate does not see.
set_layout_estimate -figures {derate 0.05}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/1_synth.stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_results              > $out_dir/1_synth.results.txt
report_cell_usage -flat     > $out_dir/1_synth.cells.txt
report_design_area          > $out_dir/1_synth.area.txt
report_estimate -path_count 4 > $out_dir/1_synth.estimate.txt
report_checks -path_count 20 > $out_dir/1_synth.paths.txt
report_check_types          > $out_dir/1_synth.checks.txt
write_register_record       $out_dir/1_synth.registers.tsv

# ----------------------------------------------------------------------------
# Threshold voltage shares
# ----------------------------------------------------------------------------

# The specification allows at most 32% of the cells in SLVT.
set slvt_limit 32.0

set usage [open $out_dir/1_synth.cells.txt r]
array set flavour_cells {L 0 R 0 SL 0}
while {[gets $usage line] >= 0} {
  if {[regexp {^\s*(\d+)\s+\S+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> count flavour]} {
    incr flavour_cells($flavour) $count
  }
}
close $usage

set standard_cells [expr {$flavour_cells(L) + $flavour_cells(R) + $flavour_cells(SL)}]
set shares [open $out_dir/1_synth.vt.txt w]
foreach flavour {L R SL} {
  set share [expr {100.0 * $flavour_cells($flavour) / max(1, $standard_cells)}]
  puts $shares [format "%-3s %7d %6.2f%%" $flavour $flavour_cells($flavour) $share]
}
close $shares

set slvt_share [expr {100.0 * $flavour_cells(SL) / max(1, $standard_cells)}]
if {$slvt_share > $slvt_limit} {
  error [format "SLVT share %.1f%% is over the limit of %g%%" $slvt_share $slvt_limit]
}

write_netlist $out_dir/1_synth.v

# A black box is written with its parameter overrides, which the layout and
# timing tools refuse. Each hardened block is built with the parameters of this
# build, so the overrides are dropped from its instances.
if {[llength $::env(SYNTH_BLACKBOXES)]} {
  set netlist [open $out_dir/1_synth.v r]
  set text [read $netlist]
  close $netlist
  foreach box $::env(SYNTH_BLACKBOXES) {
    set overrides [format {(\m%s)\s+#\((?:\s*\.\w+\([^()]*\)\s*,?)+\)} $box]
    regsub -all $overrides $text {\1} text
  }
  set netlist [open $out_dir/1_synth.v w]
  puts -nonewline $netlist $text
  close $netlist
}
file copy -force $sdc_file $out_dir/1_synth.sdc
