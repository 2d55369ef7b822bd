# Flow settings

# synthesis
set abc_period_ps 1000

# floorplan
set utilization 0.54
set aspect 1.3
set frozen_core_width 210.816
set frozen_core_height 274.32
set core_margin 2.16
set lane_column_width 30.24
set east_strip_width 8.64
set macro_halo 1.08
set macro_gap 2.16
set channel_track_share 0.65
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins
set west_layers {M4 M6}
set east_layers {M4 M6}
set north_layers {M5 M7}
set south_layers {M5 M7}

# power grid
set signal_top_layer M7
set power_layers {M8 M9}
set bump_pitch 40.0
set bump_size 8.0

# placement
set place_density 0.60
set clock_wire_layer M5
set signal_min_layer M2
set signal_max_layer M7
set clock_min_layer M4
set clock_max_layer M7

# clock trees
# A stage variable of the same name in upper case overrides each, for trial trees.
set cts_cluster_size 20
set cts_cluster_diameter 40
set cts_buffer_distance 60
set crossing_lag_ps 50
set phy_ctl_clock_ps 120
set phy_ctl_leaf_ps 20
set clock_slew_ps 50
foreach name {cts_cluster_size cts_cluster_diameter cts_buffer_distance crossing_lag_ps \
    phy_ctl_clock_ps} {
  if {[info exists ::env([string toupper $name])]} {
    set $name $::env([string toupper $name])
  }
}
