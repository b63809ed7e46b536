# ============================================================================
# keep_logic.tcl : repairs that only size and buffer
# ============================================================================

# The refit lays out the base level's final netlist again, and may differ
# from it only in sizes and buffers. The setting is stored in the database,
# so every later stage keeps to it.
set_opt_config -keep_logic 1 -copy_registers off
