# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram7_256x32.lef \
  $platform_dir/lef/fakeram_256x64.lef]
set slow_libs {}
foreach vt {LVT RVT} {
  lappend slow_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
lappend slow_libs \
  $platform_dir/lib/NLDM/fakeram7_256x32.lib \
  $platform_dir/lib/NLDM/fakeram_256x64.lib
set fast_libs [string map {_SS_ _FF_} $slow_libs]
set typical_libs [string map {_SS_ _TT_} $slow_libs]

# SLVT cells are left to repair, from the resize stage on, within their cap of 35% of the cells. Their
# LEF is read from the floorplan on, their timing only from the resize stage.
set slvt_slow_libs [lmap lib [lrange $slow_libs 0 4] { string map {_LVT_ _SLVT_} $lib }]
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# The kit's hold buffers, which the *xp* pattern bars, give hold repair more delay for their area than
# buffers do.
set hold_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
set top_module boldo_rsel

# FLOORPLAN
set core_utilisation 0.53         ;# cells, taps and macros over the core
set placed_utilisation_limit 0.62 ;# with the buffers and clock tree of later stages
set outline_ratio 1.5             ;# die width over height
set frozen_die_width 234.090      ;# um, the outline fixed at RTL freeze
set frozen_pin_file flow/frozen_pins.txt
set core_margin 1.08              ;# die edge to core, 20 sites and 4 rows
set tap_distance 25               ;# the kit allows 30 um from any cell to a tap
set macro_halo {0.54 0.54}        ;# rows kept off the macro edges, x and y
set channel_track_share 0.6       ;# share of the M3 tracks of a pin channel that its wires take
set history_macro fakeram7_256x32   ;# bank 0 then bank 1, occasions 0 to 2, by instance name
set state_macro fakeram_256x64
set signal_layers M2-M7
set band_layer M7
set band_centres {0.25 0.50 0.75}  ;# of the die width
set band_width [expr {1.0 / 9}]     ;# of the die width

# PINS
set west_pins {s_axis_*}
set east_pins {m_axis_* s_axil_*}
set south_pins {clk cfg_clk rst_n cfg_rst_n scan_en scan_in* scan_out*}
set side_layers {M4 M6}
set south_layer M5

# POWER GRID
set rail_width 0.018
set m5_strap {width 0.216 spacing 0.072 pitch 5.4}
set m6_strap {width 0.576 spacing 0.096 pitch 5.4}
set m7_strap {width 0.544 spacing 0.256 pitch 5.12}
set m8_strap {width 1.600 spacing 1.000 pitch 10.8}
set m9_strap {width 1.600 spacing 1.000 pitch 10.8}
set macro_m5_strap {width 0.120 spacing 0.264 pitch 2.016}
set macro_grid_halo 0.5
set cut_pitch_m6_m7 0.08            ;# V6 cuts 45 nm apart
set cut_pitch_m7_m8 0.08            ;# V7 cuts 45 nm apart
set cut_pitch_m8_m9 0.114           ;# V8 cuts 57 nm apart
set ir_supply 0.7                   ;# typical corner
set ir_macro_power {fakeram7_256x32 1.5e-3 fakeram_256x64 2.5e-3}

# SCAN
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set synchroniser_module sync_cell
set synchroniser_instances {u_rst_sync u_cfg_rst_sync}
set scan_enable_loads 64          ;# most pins on one net of the scan_en tree, as repair buffers
set scan_chains 16
set scan_strip_height 2.16         ;# eight rows a strip of the serpentine
set lockup_latch DLLx1_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R

# SPARE CELLS
# Clusters on a core grid, and on a finer grid around the control units' registers until each has the
# rule's spares within the radius (um, centre to centre), and the reserve on top, so that the rule still
# holds after a change has taken its spares. The stage plans at the radius less a margin for later
# legalisation. Families are cell name patterns, taken in the spare flavour.
set spare_flavour _ASAP7_75t_R
set spare_families {and2 AND2x* or2 OR2x* nand2 NAND2x* nor2 NOR2x* ao21 AO21x* xor2 XOR2x* inv INVx* buf BUFx4* tielo TIELOx* tiehi TIEHIx*}
set spare_high_inputs {or2_0 or2_1 nor2_0 nor2_1 inv_1}
set spare_grid 25
set spare_control_grid 10
set spare_control_units {u_intake u_cfg_regs u_codebook u_selector u_result_out}
set spare_radius 20
set spare_rule {two_input 32 inverter 8 buffer 4}
set spare_reserve {two_input 24 inverter 2 buffer 1}  ;# kept on top of the rule for one change's use
set spare_plan_margin 3
set spare_strap_layer M5

# REPAIR PRICE
# repair_spends_area lets repair buy speed with more cell area than the router's default price. The
# full-size outline has room for it; the compact, bound by its placed utilisation limit, sets it to 0 below.
set repair_spends_area 1

# PORTS AFTER STITCHING
set port_buffer BUFx4_ASAP7_75t_R

# GLOBAL PLACEMENT
set place_density 0.80            ;# local target, the core as a whole near 55 %
set picture_width 800

# CLOCK TREE
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_ndr half                  ;# double spacing on the upper levels
set sram_clock_gate ICGx5_ASAP7_75t_L  ;# one macro clock pin, 25 fF and its wire
set balance_buffer BUFx4_ASAP7_75t_L
set balance_step 20                 ;# ps, about one balance buffer at the slow corner
set clock_slew_limit 60             ;# ps at register clock pins, typical corner
set clock_skew_limit 60             ;# ps between any two register clock pins of a clock, each corner
set crossing_balance_limit 25       ;# ps between the two trees at the crossing registers, each corner

# SPEED GRADE
# The period, the repair margins (ps; hold at the fast corner) and the Vt recovery's steps (flavour swaps in
# turn, SLVT to LVT first) and guards (ps over the setup and hold margins while swapping) are the grade's.
source [file join [file dirname [info script]] grades.tcl]

# COMPACT FLOORPLAN
# The compact derivative of the 1.0625 GHz grade (GRADE boldo_rsel_compact): the full-size outline's method
# at 62% starting utilisation and 1.5:1 on the grade's netlist, whose width is then fixed as the full-size
# one was at RTL freeze (floorplan notes, section Compact part). Its die stays at most die_area_limit. Pins
# keep their edges, layers, order and spacing: west and east pins move with the macro row, south pins with
# the die's width (pin_shift). The lane strips are sized from the lane tables (flow/slices.tcl), and the
# placed utilisation limit is the compact's own, from its congestion map and placed timing. The spares keep
# the rule and half the reserve, since release 5.0's netlist stands 0.27 points over the limit with all
# of it (floorplan notes, section Compact part).
set full_die_width $frozen_die_width
if {$floorplan eq "compact"} {
  set core_utilisation 0.62
  set frozen_die_width 216.972
  set die_area_limit 31400.0
  set pin_shift 1
  set full_macro_bottom 112.440     ;# um, the full-size macro row's south edge (release 1.0's floorplan)
  set placed_utilisation_limit 0.70
  set spare_reserve {two_input 12 inverter 1 buffer 1}  ;# half the full size's, for the placed limit
  set repair_spends_area 0
}

# VT RECOVERY
set vt_tries 2                      ;# rounds a cell may be swapped in one step
set vt_take_back_passes 30          ;# retimes of a round that take back least delay
set vt_whole_passes 20              ;# retimes after them that take back whole paths
set vt_paths_per_end 3              ;# paths looked at for each end short of its limit
set vt_limit_passes 3               ;# passes that take back swaps on the nets past a limit

# FILL
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
