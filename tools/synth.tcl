# ==============================================================================
# synth.tcl : gatesyn synthesis of ttm_chip
# ==============================================================================
# gatesyn tools/synth.tcl layout|units OUT_DIR SDC RTL_FILE..
#
# layout builds the flat netlist for the flow. units builds the same design
# with every module kept across its borders, so that the flat netlist names
# each gate by its module's path; it serves the cell counts alone.

lassign $argv purpose out_dir sdc_file
set rtl_files [lrange $argv 3 end]
if {$purpose ni {layout units}} {
  error "synth.tcl: the first word is layout or units, not $purpose"
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first Liberty sets the units, and the macros come last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
               RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}

# Without the technology LEF the wire load model of the library is taken.
read_lef -tech $platform/lef/sg13g2_tech.lef

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set_thread_count 8
set_flatten_separator /
set_design_rules -same_polarity

# Registers stay one to one with the RTL for the sign-off checks.
set_register_policy keep
set_keep_registers

# Grouping the cells by module cost the flat netlist's timing dearly in the
# estimate (6.5 ns against 0.4 ns short of clk_core), so layout goes without
if {$purpose eq "units"} {
  set_keep_hierarchy -all -across
}

read_rtl -top ttm_chip {*}$rtl_files
link_design ttm_chip

# Instantiated cells that carry a clock, a crossing, a pad or a scan tail
set keep_patterns {
  pad_*/u_cell
  u_tdo/u_*
  */u_stage1 */u_stage2 */u_bypass
  */u_cell
  u_core/u_scan_tail_*
}
set keep_cells {}
foreach pattern $keep_patterns {
  set keep_cells [concat $keep_cells [get_cells -quiet -hierarchical $pattern]]
}
set_dont_touch $keep_cells

# The constraints read the sign-off helper
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis margin: clk_core is built as for 7.3 ns, 1.03 ns of setup
# uncertainty on top of the constraints' 0.25 ns. Without it gatesyn met its
# estimate only by relaxing clk_core, and the tree and routing still have
# to come out of the slack left after placement.
set_clock_uncertainty -setup 1.283 [get_clocks clk_core]

# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------

file mkdir $out_dir
if {$purpose eq "units"} {
  synthesize
  write_netlist -flat -paths $out_dir/ttm_chip.v
} else {
  synthesize -stages $out_dir/stages
  write_netlist $out_dir/ttm_chip.v
  report_results > $out_dir/results.rpt
  report_cell_usage > $out_dir/cell_usage.rpt
  report_checks -path_count 20 > $out_dir/timing.rpt
  write_register_record $out_dir/registers.txt
}
