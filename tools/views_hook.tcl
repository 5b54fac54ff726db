# ==============================================================================
# views_hook.tcl: laypnr timer settings for the timing abstracts
# ==============================================================================

# Sourced by flow/timing_model.tcl after the SPEF is read.

# Inputs of one gate on one net
# laypnr times two inputs of a gate that carry one signal as switching
# together (set_joint_inputs 1, its default), and the sign-off timer times
# each input's arc alone. In release 2.1 the line_addr[38] input buffer drives
# pins A2 and A3 of one AO32x1, and the SS abstract read the line inputs' hold
# 12.7 ps worse than sign-off. With 0 every port group of the abstract agrees
# with the layout within 0.7 ps.
set_joint_inputs 0
