# The router buffers nets into and over hardened blocks for crosstalk by default ("noise cures"), whatever
# their length. Nothing in the sign-off timing models crosstalk, and on the top this added about 12,400
# buffers with no slew, load or timing miss behind them, so the cures are switched off. The setting is kept
# in the database and carries through the later stages.
set_signoff_parts -noise_cures 0
