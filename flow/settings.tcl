# Settings of the openroad stages, by stage

set platform $::env(FLOW_HOME)/platforms/asap7
set design fulmar_dae
set sram_master fakeram_256x128

# Views
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform/lef/$sram_master.lef

foreach {corner tag} {slow SS fast FF} {
  set liberty($corner) {}
  foreach vt {LVT RVT SLVT} {
    lappend liberty($corner) \
      $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  lappend liberty($corner) $platform/lib/NLDM/$sram_master.lib
}

# Floorplan (um)
# Fixed at the RTL freeze: 48% starting utilization at 1.6:1 (doc/plan.rst, Sizes)
set floorplan(core_width) 369.792
set floorplan(core_height) 231.120
set floorplan(core_margin) 2.16
set floorplan(pair_channel) 15.0
set floorplan(hop_gap) 20.0
set floorplan(macro_halo) 2.0
set floorplan(row_grid) 2.16
set floorplan(column_grid) 0.432
set floorplan(site) asap7sc7p5t
set floorplan(tap_cell) TAPCELL_ASAP7_75t_L
set floorplan(tap_distance) 25
# Bypass stage columns: width, and height above the top bypass pin
set floorplan(bypass_column_width) 8.0
set floorplan(bypass_column_margin) 4.0

# Macro row from west to east: SRAM name pattern and orientation, or a gap
set floorplan(macro_row) {
  {g_hop\W*0\W} MY {g_hop\W*1\W} R0 {g_hop\W*2\W} MY {g_hop\W*3\W} R0
  gap {}
  {g_hop\W*4\W} MY {g_hop\W*5\W} R0 {g_hop\W*6\W} MY {g_hop\W*7\W} R0
  {g_aperture\W*0\W} MY {g_aperture\W*1\W} R0
}

# Pins: layer by edge, pitch and order along each edge
set pins(layer,north) M5
set pins(layer,south) M5
set pins(layer,west) M4
set pins(layer,east) M4
set pins(pitch,north) 0.144
set pins(pitch,south) 0.288
# The bypass pins spread over 4 to 142 um, below the SRAM row (149.28 um):
# at 0.144 um they spanned 87 um, and the 576 stage 1 to stage 2 wires in
# that band overflowed the horizontal layers where they cross the path
# estimator (run flow_15: 56,287 overflow after two global-route passes,
# 77% of the overflowing gcells on bypass nets, all below 100 um).
set pins(pitch,west) 0.24
set pins(pitch,east) 0.24
set pins(start,west) 4.0
set pins(start,east) 4.0
set pins(north) {hop_valid hop_ready hop_data[*]}
set pins(west) {byp_in_valid byp_in_data[*]}
set pins(east) {byp_out_valid byp_out_data[*]}
set pins(south,west) {test_mode scan_en scan_in[*] scan_out[*] mbist_en mbist_done mbist_fail
  reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*] clk_reg rst_reg_n}
set pins(south,centre) {rst_byp_n clk_byp clk_core rst_core_n res_ready res_valid res_data[*]}

# Power grid
set power(rail_width) 0.018
set power(m5) {width 0.12 spacing 0.072 pitch 2.16 offset 1.08}
set power(m6) {width 0.288 spacing 0.096 pitch 4.32 offset 2.16}
set power(m7) {width 0.544 spacing 0.256 pitch 10.8 offset 5.4}
# M8 and M9 pairs every 25 um, twice the bump pitch of each supply, so that
# every point of the core has both supplies' top straps within 12.5 um.
set power(m8) {width 1.6 spacing 10.9 pitch 25.0 offset 6.25}
set power(m9) {width 1.6 spacing 10.9 pitch 25.0 offset 6.25}
set power(bump_pitch) 50.0

# Routing
set routing(signal) {M2 M7}
set routing(clock) {M4 M7}
set routing(top_supply) M9

# Placement
set place(density) 0.60
set place(threads) $::env(NUM_CORES)
set place(repair_tns) 20
set place(repair_passes) 10
set place(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx*DC* SDFL*}
