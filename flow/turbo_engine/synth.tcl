# ============================================================================
# synth.tcl : keep ext_scale as its own module
# ============================================================================

# The ext_scale cells must keep their instance name through synthesis, so
# that the floorplan finds them and a later ECO replaces only them. The
# SystemVerilog reader names each instance's module ext_scale$PATH.
setattr -mod -set keep_hierarchy 1 {ext_scale$*}
