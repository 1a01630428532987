# Before global routing: legalisation with a wide reach

# Repair during global routing puts buffers on long nets along their route, and some land over an
# engine, up to half an engine from the nearest row. The stage's own legalisation has the default
# reach and stops there (DPL-0036), so it is given the reach of detailed placement here (the stage
# has erased DETAIL_PLACEMENT_ARGS by now, so the figures are repeated).
if {[info commands rwe_detailed_placement] eq ""} {
  rename detailed_placement rwe_detailed_placement
  proc detailed_placement {args} {
    rwe_detailed_placement -max_displacement {1500 300} {*}$args
  }
}
