# ESTIMATES THAT FORETELL EXTRACTION
# Sourced by a stage that sets ::estimate_rules to the kit's extraction
# rules. The router's estimates then take wire capacitance and resistance
# from those rules, as extraction will, instead of the platform's layer
# values, until the stage sources the platform's setRC.tcl again, which
# puts the layer values back. The router has no corner option for it: the
# one file serves every corner of the session.
set_extraction_rules_file $::estimate_rules
