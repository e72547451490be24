# An output budget counts from a reference register near the mean clock
# arrival, and the timer gives back only the part of the tree that a path
# shares with that register, so sign-off's reference, taken on the final
# tree, can cost a path tens of picoseconds against the one taken here. On
# layout V7 the ECO stage read the core reset's path to quad_ready at +28.6
# ps against u_scoreboard.link_q[10], which shares the tree with the reset
# synchronizer down to its seventh level, while sign-off took
# g_pipe[3].u_return_path.mask_q[39], which shares only its first levels,
# and the flat timing check read -17.0 ps. Eleven outputs lay within 80 ps
# of their budgets: quad_ready, result_valid, two L2 write data bits and
# one result tag.
set output_margin 50
