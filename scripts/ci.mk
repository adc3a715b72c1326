.PHONY: top-early-floorplan

# EARLY SIGN-OFF ON THE TOP'S FLOORPLAN
# CI stops the top at its floorplan, so the scan chains are not yet stitched.
top-early-floorplan: top-floorplan
	signoff run signoff/prs_top.toml --early $(TOP_RESULTS)/2_floorplan.odb --out $(TOP_WORK)/early_floorplan
