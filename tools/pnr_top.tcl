# The place-and-route tool's own settings for the top, sourced by the
# floorplan step and kept in the database for every later step. No cures of
# nets against switching neighbours: see pnr_top.mk.
set_signoff_parts -noise_cures 0
# The repairs price 1 % of the period at 1.2 % of cell area by default, and
# on T6 they stopped with the die 460 % short of full (RSZ-9933), leaving
# repeater chains of INVx1 at 2.3 ns/mm on late paths where the best wires
# take 0.34 (T6: u_fill_bus.data_q[104] to
# u_bank0/fill_data[104], 300 um in 540 ps of cells). The top's own cells
# are a small part of its area, so speed is priced higher.
set_opt_config -area_per_period 20
