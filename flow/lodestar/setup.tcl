# Lodestar-MAP block settings

set design lodestar

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]

set corner_suffix [dict create \
  slow {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C} \
  fast {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}]

# SRAM views come from the kit's SRAM library. The platform's copy of the
# 64x64 Liberty gives DOUT a max_capacitance of 6.4e-14 pF, which stops
# repair_design, so the platform is only the fallback.
set macro_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

proc macro_view {master extension {corner ""}} {
  global platform_dir kit_dir corner_suffix
  set name $master
  if {$corner ne ""} { append name _[dict get $corner_suffix $corner sram] }
  set folder [expr {$extension eq "lef" ? "lef" : "lib"}]
  foreach base [list $kit_dir/sg13g2_sram $platform_dir] {
    set path $base/$folder/$name.$extension
    if {[file exists $path]} { return $path }
  }
  error "no $extension view of $master for corner '$corner'"
}

proc liberty_files {corner} {
  global platform_dir macro_masters corner_suffix
  set files [list \
    $platform_dir/lib/sg13g2_stdcell_[dict get $corner_suffix $corner stdcell].lib \
    $platform_dir/lib/sg13g2_io_[dict get $corner_suffix $corner io].lib]
  foreach master $macro_masters { lappend files [macro_view $master lib $corner] }
  return $files
}

proc macro_lefs {} {
  global macro_masters
  return [lmap master $macro_masters { macro_view $master lef }]
}

# Synthesis
set clock_period_ps 8573
set dont_use_cells {
  sg13g2_IOPad*
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Constraints, one file a mode
set sdc_files [dict create \
  func constraints/lodestar_func.sdc \
  shift constraints/lodestar_shift.sdc \
  capture constraints/lodestar_capture.sdc \
  mbist constraints/lodestar_mbist.sdc \
  test constraints/lodestar_test.sdc]
set flow_mode func

# Floorplan
set start_utilization 0.52
set keepout_fraction 0.2

# The outline was set from the synthesis of the RTL frozen at commit
# d435bf0 and stays frozen through later RTL changes.
set frozen_core {1991.52 1992.06}
set frozen_die 2753.0
set site CoreSite
set row_height 3.78
set site_width 0.48
set macro_halo 10.0
set min_row_gap 100.0

# Pad ring: the pads stand 140 um in from the die edge, which leaves room
# for the seal ring offset and the bond pads.
set io_offset 140.0
set pad_length 180.0
set pad_width 80.0
set bondpad bondpad_70x70

# Room between the core and the pad ring for the core ring.
set ring_channel 60.0

# Placement
# The cells fill 43% of the core less macros and keep-out after placement,
# and about 50% after the tree and repairs. A target of 0.60 packed them
# into a block in the middle of the core, where the first detailed route
# left most of its violations on Metal2, and the corners stayed empty, so
# the target now sits at the final fill.
set place_density 0.50

# Repair settings. Every timing step estimates sign-off's own corners
# (common.tcl). The margins are the sign-off goals (setup 0.15 ns, hold
# 0.03 ns) plus what a later stage adds: setup 0.2 ns and hold 0.05 ns.
# Slew and capacitance keep 20% in hand for the detours of detailed
# routing. A buf_1 drives no net that repair makes, since two such fanout
# buffers broke the slew and capacitance limits at sign-off.
set setup_margin 0.2
set hold_margin 0.05
set test_hold_margin 0.05
set repair_slew_margin 20
set repair_cap_margin 20
set repair_dont_use [concat $dont_use_cells sg13g2_buf_1]

# Routing: signals on Metal1 to Metal5, with Metal1 for pin access only.
# Vertical traffic crosses the SRAM rows only in their gaps, on Metal2 and
# Metal4. Placement counts on 70% of the Metal2 and Metal3 tracks, and
# global route takes its own settings from route.tcl.
set signal_layers {Metal1 Metal5}
set router_layers {Metal2 Metal5}
set layer_adjustment {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15}

# Fillers, without decap cells, whose Metal1 breaks rule M1.b next to
# some neighbours.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
