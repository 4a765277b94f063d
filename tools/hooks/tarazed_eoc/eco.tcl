# Clock ECO hook of the layout tool

# Place and route the delay cells, with fillers making way
follow_edits -detailed -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
