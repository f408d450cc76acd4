# ============================================================================
# ilion_rm_pdn.tcl : top power grid, rails and straps M7 to M9
# ============================================================================

# ----------------------------------------------------------------------------
# Global connections
# ----------------------------------------------------------------------------

add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# ----------------------------------------------------------------------------
# Standard cell rails and top straps
# ----------------------------------------------------------------------------

define_pdn_grid -name {top} -voltage_domains {CORE}

add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {0.544} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {top} -layer {M8} -width {1.6}   -spacing {1.6}   -pitch {21.6} -offset {4.0}
add_pdn_stripe -grid {top} -layer {M9} -width {1.6}   -spacing {1.6}   -pitch {30.0} -offset {8.0}

# The stock via arrays break the V6 spacing rule between M6 and M7 and the
# rules of the M8 to M9 cuts, so those connections get a wider cut pitch.
#
# A rail and a strap cross on 0.544 um of M7. With a full cut array the
# stack put pads of about 0.51 um on M3 to M6 at every rail, which covered
# 28 of the 300 M3 tracks in each 10.8 um pitch over the band's height, and
# the last routing violations of run r14 were M3 shorts against them. A rail
# of 0.018 um carries the current of its own row only, so two columns of
# cuts per crossing are kept.
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M7} -cut_pitch {0.078 0.078} -max_columns 2
add_pdn_connect -grid {top} -layers {M7 M8}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Engines
# ----------------------------------------------------------------------------

# The engines' supply pins are horizontal M6 straps, met by the M7 straps
# that cross them.
define_pdn_grid -name {engines} -voltage_domains {CORE} -macro -cells {sector_engine} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid {engines} -layers {M6 M7} -cut_pitch {0.078 0.078}
