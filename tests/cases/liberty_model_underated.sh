# Deliberate test bug: the timing models are written with the derates taken off, so their setup and hold arcs no longer match the block's own timing.
sed -i 's/^write_timing_model /unset_timing_derate\nwrite_timing_model /' flow/handoff/timing_view.tcl
grep -q "^unset_timing_derate" flow/handoff/timing_view.tcl
