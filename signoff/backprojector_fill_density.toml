# The fill ECO with the kit's density rules, for the one DRC run that records which of them the block alone
# cannot meet (runs/fill_eco.rst)
include = "signoff/backprojector_fill.toml"

[decks]
density = true
