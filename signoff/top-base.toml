# ==============================================================================
# top-base.toml
# Top sign-off items of the base revision
# ==============================================================================

design = "designs/top.json"
