# ----------------------------------------------------------------
# dec_channel_density.toml  Density rules on the unfilled partition
# ----------------------------------------------------------------
# A report for chip integration, run by make density-report and not by
# make signoff. The partition carries no fill, so the minimum density rules
# fail until the chip fills it. The extra rules are left out, as they do
# not bear on density.
include = "signoff/dec_channel.toml"

[decks]
density     = true
extra_rules = false
