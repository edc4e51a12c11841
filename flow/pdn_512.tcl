# Power grid of bvhb_512

# Connect supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Core grid, fed from the bumps over M9
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}

# Cell rails
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins

# Straps
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.3}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.256} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {3.8} -pitch {10.8} -offset {2.4}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {3.8} -pitch {10.8} -offset {2.4}

# Vias between neighbouring layers
# The cut pitches keep V6 and V8 arrays at the spacing that the kit's rules ask for.
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114}

# Macro grid
# The macros' supply pins are horizontal M4 bars, so dense M5 straps cross every bar
# and carry the macro current up to the M6 straps.
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro \
  -cells {fakeram7_64x256 fakeram_256x128} -halo {0.0 0.0 0.0 0.0}
add_pdn_stripe -grid {macros} -layer {M5} -width {0.12} -spacing {0.072} -pitch {1.08} -offset {1.0}
add_pdn_connect -grid {macros} -layers {M4 M5}
add_pdn_connect -grid {macros} -layers {M5 M6}
