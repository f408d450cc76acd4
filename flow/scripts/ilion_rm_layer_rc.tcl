# ============================================================================
# ilion_rm_layer_rc.tcl : resistance of the upper grid layers
# ============================================================================

# Values of the kit's extraction rules, in kohm per square as setRC.tcl.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
