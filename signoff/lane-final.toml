# ==============================================================================
# lane-final.toml
# Lane sign-off items of the final revision
# ==============================================================================

design = "designs/lane-final.json"
