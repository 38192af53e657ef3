# The platform estimates clock wires at 51 ohm/um. The tree is routed from M5
# up, at 19 ohm/um, so its buffers are sized for M5.
set_wire_rc -clock -layer M5
