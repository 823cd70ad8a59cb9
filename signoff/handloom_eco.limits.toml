# handloom with the stricter framing rule, applied as an ECO on the routed base.
# The same limits as the base revision.
include = "signoff/handloom.limits.toml"
