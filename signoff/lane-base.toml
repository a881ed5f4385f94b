# ==============================================================================
# lane-base.toml
# Lane sign-off items of the base revision
# ==============================================================================

design = "designs/lane.json"

[[allow]]
what   = "unread_input"
names  = ["cfg_precode_en"]
reason = "the precoding decoder exists only in the final revision"
