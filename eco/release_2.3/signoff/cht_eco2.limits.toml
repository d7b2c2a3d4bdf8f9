# Teramo-CHT channel tracker, ECO 2 (spare cells): limits from the specification
# An ECO is held to exactly the limits of the design that it changes.
include = "signoff/cht.limits.toml"
