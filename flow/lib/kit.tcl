# ASAP7 kit files

set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set site asap7sc7p5t

# Threshold flavours by cell suffix and file tag
set vt_names {L LVT R RVT SL SLVT}

# SLVT is left to layout repair, which keeps it under the share the specification allows
set synthesis_vt {L R}

# Standard-cell Liberty of one corner and flavour
proc kit_libs {corner vt} {
  global lib_dir
  return [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

# Slow and fast corners, every flavour
set slow_libs {}
set fast_libs {}
set cell_lefs {}
dict for {tag vt} $vt_names {
  lappend slow_libs {*}[kit_libs SS $vt]
  lappend fast_libs {*}[kit_libs FF $vt]
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# Cells kept out of every netlist
# The xp and x1p sizes crowd the pin tracks, as the platform notes. DFFHQx4 has no scan twin,
# and scan flops and clock gates come only from the scan swap and the RTL.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Delay cells, freed for hold repair into the SRAMs
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Fill and decap cells of every flavour, since each fills gaps beside its own implant
set fill_cells {}
foreach {tag vt} $vt_names {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$tag }
}

# Scan flop for each plain flop
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Liberty of a macro at one corner, and its LEF
# A level whose macros are hardened partitions redefines both to read the partitions' own views.
proc macro_liberty {macro corner} {
  global lib_dir
  return $lib_dir/$macro.lib
}
proc macro_lef {macro} {
  global lef_dir
  return $lef_dir/$macro.lef
}
