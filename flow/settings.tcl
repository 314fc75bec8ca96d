# INPUTS
set design         vdsp_cluster
set netlist        [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/vdsp_cluster.v"}]
set func_sdc       [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set layout_dir     [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set thread_count   [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set pin_placement  [expr {[info exists ::env(PIN_PLACEMENT)] ? $::env(PIN_PLACEMENT) : ""}]

# PLATFORM
set platform_dir   [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set tech_lef       $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs      [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/fakeram7_256x32.lef]
set slow_libs      {}
foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE} {
        lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
lappend slow_libs $platform_dir/lib/NLDM/fakeram7_256x32.lib
set site           asap7sc7p5t
set row_height     0.270
set site_width     0.054

# FLOORPLAN
set target_utilization 0.44
set aspect_ratio       1.25               ;# width over height
set frozen_die         {198.080 158.400}  ;# width and height in um, derived from the four-lane netlist and frozen
set outline_grid       0.320              ;# five M6 and M7 pitches, the reserved-track pitch
set scan_flop_area     [expr {1.350 * 0.270}]   ;# SDFHx1, counted for every flop with a scan twin
set core_margin        2.16               ;# 8 rows and 40 sites, keeps macros on the M4 pin grid
set macro_grid         2.16               ;# macro heights, a multiple of the row height and the M4 pitch
set keepout            {0 0 24 24}        ;# process monitor, die coordinates
set keepout_layers     {M1 M2 M3 M4}

set sram_master        fakeram7_256x32
set sample_bank_match  {*u_bank.u_sram*}  ;# SRAM inside each sample_bank wrapper
set twiddle_bank_match {*u_twiddle*}
set bank_channel       15.0               ;# between the facing pin edges of a pair, rounded to the strap pitch
set keepout_gap        2.16               ;# keep-out to the first bank, at least
set twiddle_setback    12.0               ;# north edge to the top of the twiddle banks
set twiddle_channel    15.0               ;# west of each twiddle bank's pin edge, rounded likewise
set macro_halo         {1.08 0.54}        ;# rows cut around macros, x and y
set row_min_width      9.0                ;# a row piece must cross a VDD and a VSS strap

set north_pins         {bundle_* h* clk rst_n scan_en}
set west_pins          {s_axis_* scan_in*}
set east_pins          {m_axis_* scan_out*}
set vertical_pin_layer   M5
set horizontal_pin_layer M4
set pin_corner_clearance 4.0

set signal_layers      M2-M7
set clock_layers       M6-M7
set reserved_layers    {M6 M7}
set reserved_track_step 5                 ;# every fifth track belongs to the top level
set reserved_track_offset 0.160           ;# first M6 and M7 track, half the reserved pitch from the die edge

set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25

# POWER GRID
set rail_width         0.018
set strap_layer_h      M8
set strap_layer_v      M9
set strap_width        0.160              ;# M9, its stacks fit between two reserved M7 tracks
set m8_strap_width     0.100              ;# fits between two rails
set strap_pitch        {8.64 8.64}        ;# M8 and M9, a multiple of the reserved pitch and the row height
set vss_strap_shift    4.16               ;# 13 reserved pitches
set reserved_spacing   0.040              ;# supply metal to a reserved track's wire
set cut_pitch_stack    0.114              ;# V6 needs 0.078 and V8 needs 0.114
set cut_pitch_m8_m9    0.114
set m8_landing_spacing 0.080              ;# rule deck, M8 landing to a strap end, and to its side
set layer_rc_m8        8.4e-3
set layer_rc_m9        8.9e-3

# SCAN
set scan_chains        8
set scan_twin_map      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_master      DLLx1_ASAP7_75t_R  ;# transparent while its clock is low
set scan_buffer        BUFx4f_ASAP7_75t_R
set scan_out_buffer    BUFx2_ASAP7_75t_R
set scan_column_width  10.0
set scan_enable_fanout 24
set sync_first_stage   {*u_first}         ;# first flop of every sync_cell
set balance_tolerance  0.05

# PLACEMENT
set dont_use_cells     {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* ICG*}
set padding_sites      1
set padding_patterns   {DFF* SDF* DLL* DHL* FA* XOR* XNOR*}
set place_density      0.62
set routing_adjustment 0.25

# SPARE CELLS
# Every cell is to have a spare of each kind within 30 um, Manhattan, centre to
# centre. An 8 x 6 grid puts every point of the core within 24.9 um of a grid
# point, and a group's cells lie within 2.8 um of its centre; its columns miss
# the twiddle banks, where a 7 x 6 grid stood three groups off them and left
# cells between the banks 30.8 um from a spare. Groups are then added where a
# row point is still over the aim, which leaves 1 um for the sampling. Kind,
# master, count in a group, count in a group beside the bus port (the top row
# under the h* pins), in row order.
set spare_grid         {8 6}
set spare_reach_aim    29.0
set spare_sample_step  1.0
set spare_bus_pins     h*
set spare_mix {
    tielo TIELOx1_ASAP7_75t_R 1 1
    inv1  INVx1_ASAP7_75t_R   1 3
    inv2  INVx2_ASAP7_75t_R   1 1
    buf2  BUFx2_ASAP7_75t_R   1 1
    buf4  BUFx4_ASAP7_75t_R   1 1
    nand2 NAND2x1_ASAP7_75t_R 1 3
    nor2  NOR2x1_ASAP7_75t_R  1 3
    aoi22 AOI22x1_ASAP7_75t_R 1 2
    oai22 OAI22x1_ASAP7_75t_R 1 2
    xor2  XOR2x1_ASAP7_75t_R  1 1
    flop  SDFHx1_ASAP7_75t_R  1 1
    hflop SDFHx1_ASAP7_75t_R  0 2
    tiehi TIEHIx1_ASAP7_75t_R 1 1
}

# CORNERS
# Hold is repaired at the fast corner beside the slow one. The SRAM has one view,
# which serves both, with the 10% derate of the constraints.
set fast_libs      [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
set typical_libs   [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]

# CLOCK TREE
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_max_skew     40                 ;# ps, half the limit, the rest for routing
set clock_max_slew     45                 ;# ps; an aim of 65 read 72 ps at typical after routing, against 60
set sram_clock_pin     clk
set sram_gate_level    2                  ;# tree levels above the register leaves that feed each SRAM clock gate
set sram_clock_buffer  BUFx12f_ASAP7_75t_L  ;# after each SRAM clock gate; a BUFx4 gave 84 ps of slew at SS and 56 ps of delay into the pin
set clock_ports        {clk hclk}
set trunk_access_margin 0.2               ;# um around a cell where pin-access metal below M6 may lie
set trunk_detour_margin 0.15              ;# um of M2 to M5 blocked around a trunk detour while it is routed again

# TIMING REPAIR
set setup_margin       10                 ;# ps
# Hold is repaired before routing on estimated wires, and last on the routed
# design on extracted ones. On release 1.1's final database the placement
# estimate read hold slack above sign-off's by 0.7 ps at the median endpoint and
# by 9 ps at the 95th percentile, and the layout's own extraction by 1.9 ps at
# the 95th percentile of the endpoints within 30 ps (runs/r11_hold_analysis.rst).
# The 24 ps margin of release 1.1 padded 5,999 of the 6,338 scan-input hold
# cells' paths that sign-off passes without them.
set hold_margin        5                  ;# ps, before routing; the few ends that the estimate flatters more are left to the routed repair
set crossing_hold_margin 0                ;# ps more on shift-mode hclk-to-clk paths; the routed repair times their trees as routed
# The routed repair pads only the ends under its margin. At 2 ps, sign-off read
# two scan inputs of release 1.6's product 0.3 and 0.8 ps short at FF: on
# paths that leave and reach the tree through different slot gates it reads
# up to 2.9 ps less than the layout's own extraction.
set routed_hold_margin 5                  ;# ps, on extracted wires
set slvt_pattern       *_ASAP7_75t_SL
set slvt_share_limit   0.28

# ROUTING
set route_congestion_iterations 100
set detail_route_end_iteration 64

# FINISH
set filler_masters     {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}  ;# each threshold voltage, to match the implant of the cells beside
