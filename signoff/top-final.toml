# ==============================================================================
# top-final.toml
# Top sign-off items of the final revision
# ==============================================================================

design = "designs/top-final.json"
