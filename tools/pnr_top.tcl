# The place-and-route tool's own settings for the top, sourced by the
# floorplan step and kept in the database for every later step. No cures of
# nets against switching neighbours: see pnr_top.mk.
set_signoff_parts -noise_cures 0
