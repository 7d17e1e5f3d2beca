# ==========================================================================
# grade_1150mhz.tcl: the 1.15 GHz speed grade's settings
# ==========================================================================

# Sourced at the end of each level's settings (make GRADE=1150mhz), so that
# every variable here overrides the 1.05 GHz part's. The grade keeps the
# part's RTL, floorplan, outline, pins and channels.

# User-clock period in ps, which the make file passes to the constraints
# as USER_PERIOD_PS
set user_period_ps 869.0

# Port shares that differ from the 1.05 GHz part's, passed to the
# constraints as PORT_SHARES. The sign-off configurations state the same.
set port_shares {}
