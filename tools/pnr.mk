# OPTIONS OF THE ROUTER'S OWN
# Stages read these from the environment, so that the layout's scripts keep
# to OpenROAD's commands. A change here redoes the top's stages and the
# lane's ECO stage, which reads PNR_HOLD_MISSED_ONLY too.

# Hold repair pads by default ends that already meet the hold margin too;
# this option keeps it to those that miss.
export PNR_HOLD_MISSED_ONLY := -hold_missed_only

# The tree builder allows 10% of the period as skew inside each tree unless
# told otherwise; the top's leaf trees get a tighter bound.
export PNR_CTS_SKEW_LIMIT := -max_skew 0.15

# The hook that has the router's estimates foretell extraction from the
# kit's rules (its own command); the lane's clock stage sources it.
export PNR_ESTIMATE_RULES_TCL := tools/estimate_rules.tcl
