# -----------------------------------------------------------------------------
# settings.tcl : place-and-route settings of cxlha by stage
# -----------------------------------------------------------------------------
# The floorplan check reads this file too, so every value stays on one line.

# ---------------------------------------------------------------- run
set threads                 4

# ---------------------------------------------------------------- floorplan
# The outline is fixed at RTL freeze and derived in the plan. The die and core
# are numbers, so that a netlist change no longer moves them.
set utilization             0.52
set aspect_ratio            1.5
set die_size                {240.894 160.596}
set core_box                {3.672 2.16 237.222 159.84}
set site                    asap7sc7p5t
set scan_twin_pattern       {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$}
set scan_twin_master        {SDFH\1_\2}

# ---------------------------------------------------------------- macros
# Plan coordinates are for a 200 um core and are scaled to the actual one.
set plan_core_width         200.0
set plan_core_height        133.0
set filter_macro            fakeram_256x64
set payload_macro           fakeram7_64x28
set filter_row_east         180.0
set compare_channel         14.0
set payload_x               {60.0 85.0}
set payload_y               {52.0 72.0}
set macro_halo              1.08
set channel_density         0.70
set bank_pattern            {bank\W*([0-3])}
set ways_pattern            {ways?_?(01|23)}
set snoop_payload_pattern   {snoop|snp}
set request_payload_pattern {tracker|req}

# ---------------------------------------------------------------- pins
set west_prefixes           {d2h_ h2d_}
set east_prefixes           {fab_}
set south_prefixes          {ahb_ scan_ test_mode}
set southwest_pins          {clk hclk rst_n hrst_n}
set side_pin_layers         {M4 M6}
set south_pin_layer         M5
set pin_length              0.240
set data_pairs              {d2h_data_data:fab_wdat_data h2d_data_data:fab_rdat_data}
set control_band            {42.0 91.0}
set ahb_pin_span            {25.0 60.0}

# ---------------------------------------------------------------- taps
set tap_cell                TAPCELL_ASAP7_75t_R
set tap_distance            25
set row_halo                {1.08 1.08}
set row_min_width           2.16

# ---------------------------------------------------------------- power
# Stripes are width, spacing and pitch. M5 is at the kit's 5.4 um pitch west
# of the payload macros and twice as dense from m5_east_offset (core x) east
# (run r30, trials r30c and r30d). M9 is the thin top layer, so its pitch
# sets most of the drop between the bumps: at the widest strap (2.0 um) and the
# spacing of before, a pair every 4.8 um covers M9 and cut the placed estimate
# on r28's placement from 2.66/2.69% to 2.28/1.81% (run r29, trial r29c). Each
# M5 to M8 stack lands on M6 across its M8 strap's width, and the deck allows
# M6 at most 0.64 um across (M6.W.2), so every M8 strap is 0.6 um wide: in the
# core at 3.6 um (1.6 um at 10.8 um before, 456 M6.W.2 markers in r32), over
# the filter macros, where M6 is the only horizontal layer for the data, at
# 5.4 um (0.8 um before). Placed estimate on r32's placement 2.25/1.73%
# against 2.27/1.83% (trials r33b and r33c, record of run r32).
# Vias from M5 up to M8 and from M8 to M9 are spread to the cut pitches that
# the ASAP7 deck accepts.
set power_pin_layer         M9
set rail_width              0.018
set m5_strap                {0.12 0.072 5.4}
set m5_east_offset          84.0
set m6_strap                {0.288 0.096 5.4}
set m8_strap                {0.6 0.4 3.6}
set m9_strap                {2.0 0.4 4.8}
set macro_m8_strap          {0.6 0.4 5.4}
set m5_m8_cut_pitch         0.078
set m8_m9_cut_pitch         0.114
set bump_pitch              40.0
set bump_pad                16.0

# ---------------------------------------------------------------- scan
set scan_chains             16
set scan_domains            {clk 15 hclk 1}
set scan_enable_port        scan_en
set scan_in_port            scan_in
set scan_out_port           scan_out
set async_ports             {rst_n hrst_n}
set scan_enable_buffer      BUFx4_ASAP7_75t_L
set scan_enable_fanout      32
set scan_group_window       32

# ---------------------------------------------------------------- CAM region
# Global placement keeps the snoop tracker's CAM (32 entries of 40 address
# bits, their four compares and the match registers) in one box in the west
# of the centre band, south of the request tracker's CAM, and every other
# cell out of it. The box ends 4 um short of the payload macros' halo, so that
# the nets leaving it eastwards rise to M6 outside it (runs r27g to r27i), and
# spans y = 28 to 114 um, so that the CAM fills it to 27% (run r28c: the
# first routing pass left 83,604 violations against 97,955 at 38% in r27).
# The plan's floorplan section derives the box. Die coordinates in um; the
# fill limit is the placement density.
set cam_seed_pattern        {^u_snoop\.g_cam.*row_addr}
set cam_hold_pattern        {^u_snoop\.(search_match|own_match_held|victim_match_held)}
set cam_rows                1280
set cam_region              {12.0 28.0 82.0 114.0}
set cam_region_fill         0.50
# No cell is placed in the gap between the box and the payload macros, where
# the CAM's nets rise beside the M5 strap stacks. In r36 the placer filled it
# (trial r37a: 378 cells, 10.6 pins per um2) and 145 of the route's 154
# violations were there. It ends one site short of the row-end taps at the
# macros. Die coordinates in um.
set cam_exit_keepout        {82.0 62.0 85.96 93.0}

# ---------------------------------------------------------------- placement
set place_density           0.50
set routability_driven      1
# Sites left free on each side of every cell, in global and detailed
# placement, so that the detailed router reaches each pin on M2 (run r28).
set cell_padding            1
set timing_driven           0
set place_setup_margin      0.0
set dont_touch_ports        0

# ---------------------------------------------------------------- routing
# Signal layers of every stage. The routing stages' own settings are in
# route_settings.tcl.
set min_routing_layer       M2
set max_routing_layer       M7
set min_clock_layer         M4
set max_supply_layer        M9
set layer_adjustment        0.25
set congestion_iterations   10

# ---------------------------------------------------------------- power estimate
set slow_supply             0.63
set filter_macro_power      0.0025
set payload_macro_power     0.0010

# ---------------------------------------------------------------- clock tree
# LVT buffers keep the insertion of the 15,000-flop tree under its cap. The
# SRAM clock pins join the nearest leaf of their own tree after it is built.
set clock_root_buffer       BUFx24_ASAP7_75t_L
set clock_buffers           {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_ndr               half
set clock_cluster_size      20
set clock_cluster_diameter  30
set clock_tree_cell_pattern {^BUFx[0-9]+f?_ASAP7}
set register_pattern        {^(SDFH|DFFH)}
set sram_clock_pin          clk
set sram_leaf_distance      40.0
set clock_gate_pattern      {^ICG}
set clock_gate_output       GCLK
# A gate's registers are split into groups of at most 32 within 40 um (half
# perimeter), each behind its own copy of the gate. A snoop CAM entry's gate
# clocked 48 registers spread over 200 um, and they came last in the tree.
# With the copies the tree stage on r34's placement read 41.5 ps of skew
# against 131.9 ps (trial r34a).
set clock_gate_registers    32
set clock_gate_span         40.0
set clock_gate_least        4
set gate_delay_buffer       BUFx4_ASAP7_75t_L
set gate_balance_threshold  10.0
set gate_delay_step         20.0
set gate_balance_rounds     6
set setup_margin            0.0
set hold_margin             10.0
set repair_tns_percent      20
set clock_insertion_limit   350.0
set clock_skew_limit        80.0
