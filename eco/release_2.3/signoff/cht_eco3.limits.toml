# Teramo-CHT channel tracker, ECO 3 (metal-only fix on release 2.2): limits from the specification
# An ECO is held to exactly the limits of the design that it changes.
include = "signoff/cht.limits.toml"
