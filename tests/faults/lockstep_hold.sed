# u_verdict.seg_denied holds its reset value: its flop takes its own output
/^  sg13g2_dfrbpq_1 \\u_verdict\.seg_denied\$/,/);/ s/\.D([^)]*)/.D(\\u_verdict.seg_denied )/
