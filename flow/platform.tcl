# ASAP7 platform files

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set site_name asap7sc7p5t

# Return the five standard-cell Liberty files of one threshold flavour and corner
proc cell_libs {flavour corner} {
  global lib_dir
  return [list \
    $lib_dir/asap7sc7p5t_AO_${flavour}VT_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}VT_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib]
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set lvt_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
set slvt_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# SRAM macros, with a typical view only
set macro_masters {fakeram_256x64 fakeram7_256x32}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# Cells the platform keeps out of the netlist
set platform_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Flops without a scan twin, kept out at synthesis so that every register can be swapped to SDFH
set no_scan_twin {DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

set tap_cell TAPCELL_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L
set tie_high_cell TIEHIx1_ASAP7_75t_L
set port_driver BUFx4_ASAP7_75t_L
