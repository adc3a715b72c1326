# Setup repair on the placement, with ideal clocks: it sizes up the drivers that placement left weak on long
# nets, so the placed timing shows what the logic needs. Hold waits for the tree.
repair_timing_helper -setup -skip_last_gasp
