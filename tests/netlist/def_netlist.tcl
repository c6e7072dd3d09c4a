# ==============================================================================
# def_netlist.tcl : Verilog netlist of a placed or routed DEF
# ==============================================================================

set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram_lef     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
read_lef $platform_lef/sg13g2_io.lef
read_lef $platform_lef/bondpad_70x70.lef
foreach macro {1P_512x32 1P_256x32 2P_256x32} {
  read_lef $sram_lef/RM_IHPSG13_${macro}_c2_bm_bist.lef
}

read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
