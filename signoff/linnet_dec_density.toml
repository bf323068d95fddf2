# ----------------------------------------------------------------
# linnet_dec_density.toml  Density rules on the unfilled top
# ----------------------------------------------------------------
# A report for chip integration, run by make density-report and not by
# make signoff. The top carries no fill, so the minimum density rules fail
# until the chip fills it.
include = "signoff/linnet_dec.toml"

[decks]
density = true
