# Deliberate test bug: tie the reset of the vd_valid output flop inactive, so it starts X and holds X while vd_ready is low
/ \\u_verdict\.vd_valid\$_DFF/,/);/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
