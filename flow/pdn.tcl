# prec_slice power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Lay the rails and cell straps
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.288 -pitch 10.8 -offset 1.0

# Lay the M8 sheet, at the widest strap and the closest spacing that the rules allow
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# Cover each bump column with M9 straps
# The deck allows 2.0 um at most, so a pad sits on four straps. pdngen drops a strap whose gap to another strap of
# the same net is no wider than the strap, so they stand 4.2 um apart.
foreach {net origin} $bump_origins {
  set column [expr {[lindex $origin 0] - $core_margin}]
  foreach shift {-6.3 -2.1 2.1 6.3} {
    set offset [expr {fmod($column + $shift, $bump_pitch)}]
    if {$offset < 1.0} {
      set offset [expr {$offset + $bump_pitch}]
    }
    add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch $bump_pitch -offset $offset -nets $net
  }
}

# Connect the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the via cuts, since the default arrays break the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tie the macros' M4 pins straight up to the M8 sheet
define_pdn_grid -name macros -macro -cells $macro_names -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.288 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8}

pdngen
