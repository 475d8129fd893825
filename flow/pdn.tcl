# Supply grid, with the M9 straps as the block's supply pins

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# The grid is sized for at most 1.5% static drop per rail from the M9 straps.
# With about 105 mW of logic (20% activity at SS) and the macros' 33 mW, the
# placed design dropped 8.0 mV on VDD and 8.2 mV on VSS of 630 (1.3%).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 straps join M6 to M8, so that every via joins two neighbouring layers.
# Stacks from M5 straight to M8 left M6 and M7 landings as tall as the M8
# strap (1.6 um), against the kit's largest M6 and M7 width of 0.544 um: the
# second layout's GDS broke M6.W.2 666 times and V7.M7.EN.1 139 times there.
# The straps are as wide as the kit allows and one per net every 5.4 um, so
# they take 24% of M7, which global routing had filled to 5%. In scratch
# drop analyses of the second layout's placed design (60 mW, on 2026-12-21)
# the worst VDD drop was 6.1 mV with the stacks, 6.2 mV with these straps,
# and 8.3 and 12.0 mV with straps 0.288 um wide every 5.4 and 10.8 um.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 3.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays from M6 up break the kit's cut spacing (V6) and the GDS
# writer's wire check (V8), so those cuts get an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids keep a halo of 1 um, inside the 2 um in which rows are cut
# (MACRO_ROWS_HALO), so that the core's M5 straps still reach the rails of
# the first row beside a macro. With a 2 um halo those rails lost their vias,
# and the cells under BM2 and BM3 dropped 30 mV on VSS.

# Branch-metric SRAMs
# 6 mW each on 1,556 um2, so their M5 straps are twice as dense as the
# logic's. The core's M6 straps cross them, and the M7 straps feed those
# from M8 every 10.8 um; with M6 alone feeding them from the macro's edges
# the farthest macro dropped 55 mV.
define_pdn_grid -name bm_sram -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -orient {R0 MX} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid bm_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.0
add_pdn_connect -grid bm_sram -layers {M4 M5}
add_pdn_connect -grid bm_sram -layers {M5 M6}

# Forward-metric and neighbor SRAMs
# 3 mW each on 281 um2, the densest load of the block.
define_pdn_grid -name regfile -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -orient {R0 MX} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
