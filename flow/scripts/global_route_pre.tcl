# placement keeps the platform's slew target, so the tighter one starts here
set ::env(SLEW_MARGIN) $::env(DFS_SLEW_MARGIN)

# Extraction after detailed routing reads hold up to 8 ps worse than the
# global route estimate, so repair here aims that much higher.
set ::env(HOLD_SLACK_MARGIN) $::env(DFS_ROUTE_HOLD_MARGIN)
