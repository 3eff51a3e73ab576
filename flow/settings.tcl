# ----------------------------------------------------------------------------
# settings.tcl
# Platform views and stage settings of the flow
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Flops take LVT; ABC chooses LVT or RVT for the logic by delay. SLVT is
# kept for the clock path (clock port buffers, OCC muxes, pulse gates and
# tree buffers), a few hundred cells against its ceiling of a quarter.
set vt_tags      {L R}
set clock_vt_tag SL
set tech_lef     $lef_dir/asap7_tech_1x_201209.lef
set macro_name   fakeregfile_64x64
set macro_lef    $lef_dir/$macro_name.lef
set macro_lib    $lib_dir/$macro_name.lib

# Synthesis reads slow_libs only; the later stages read clock_libs too
proc vt_libs {tag} {
  global lib_dir
  set vt ${tag}VT
  return [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}

set cell_lefs {}
set slow_libs {}
foreach tag $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  lappend slow_libs {*}[vt_libs $tag]
}
lappend cell_lefs $lef_dir/asap7sc7p5t_28_${clock_vt_tag}_1x_220121a.lef
set clock_libs [vt_libs $clock_vt_tag]

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------

# The fractional drives crowd the pin access, DFFHQx4 has no scan twin,
# and scan flops, clock gates, the asynchronous flop and SLVT cells come
# only by name.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFLQN* SDF* ICG* DFFASRHQN* DHL* DLL* *_ASAP7_75t_SL}
set tie_high   TIEHIx1_ASAP7_75t_L
set tie_low    TIELOx1_ASAP7_75t_L
set tap_cell   TAPCELL_ASAP7_75t_L
set buffer     BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set target_utilisation 0.53
set core_margin        1.08
set row_height         0.270
set macro_halo_pin     6.0
set macro_halo_other   2.0
set tap_distance       25
set macro_gap          2.0
set fab_strip_fraction 0.16
set pin_length         0.240

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.62

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set min_route_layer M2
set max_route_layer M7
set pin_layer_h     M4
set pin_layer_v     M5
