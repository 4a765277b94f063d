# Clock ECO hook of the layout tool

# Place and route the delay cells, with fillers making way
# The edits are timed on rules with the slow corner's capacitance, the
# corner whose arrivals they move. The stage then reports both corners on
# sign-off's extraction.
follow_edits -detailed -extract_args [list -ext_model_file [corner_rules_file slow $::pnr_dir] -exact]
