# Before the placement's design repair

# The fanout trees that design repair builds for the Liberty fanout limit
# of 8 are made of the smallest buffer, whose 0.3 to 0.6 ns a level at
# the slow corner made up half of the worst placed paths. Leaving it out
# of this step builds the trees from stronger buffers. Later steps may
# still use it.
set_dont_use sg13g2_buf_1
