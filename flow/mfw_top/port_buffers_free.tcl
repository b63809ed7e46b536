# ============================================================================
# port_buffers_free.tcl : port buffers free for repair
# ============================================================================

foreach inst $::port_buffers {
  $inst setDoNotTouch 0
}
