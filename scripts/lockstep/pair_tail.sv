  int unsigned misses [N];
  int unsigned late [N];
  bit agreed [N];
  int unsigned out_misses;
  int unsigned compares;
  logic [N-1:0] diff;

  // compare outputs and registers 1 ns after each falling core edge
  always @(negedge clk_core) begin
    #1;
    if (rst_core_n && rst_cfg_n) begin
      compares++;
      if ({in_tready, vd_valid, vd_data, ev_valid, ev_data, cfg_ack, cfg_rdata} !==
          {gl_in_tready, gl_vd_valid, gl_vd_data, gl_ev_valid, gl_ev_data, gl_cfg_ack, gl_cfg_rdata}) begin
        if (out_misses < 10) $display("LOCKSTEP output differs at %0t", $time);
        out_misses++;
      end
      diff = gl_bits ^ rtl_bits;
      for (int i = 0; i < N; i++) if (!diff[i]) agreed[i] = 1'b1;
      if (diff != '0) begin
        for (int i = 0; i < N; i++) begin
          if (diff[i]) begin
            if (agreed[i]) late[i]++;
            if (misses[i] == 0) $display("LOCKSTEP first %s at %0t rtl %b netlist %b", names[i], $time, rtl_bits[i], gl_bits[i]);
            misses[i]++;
          end
        end
      end
    end
  end

  final begin
    int differed, inverted, diverged;
    diverged = 0;
    differed = 0;
    inverted = 0;
    for (int i = 0; i < N; i++) begin
      if (misses[i] == compares) begin
        inverted++;
        $display("LOCKSTEP inverted %s", names[i]);
      end else if (misses[i] != 0) begin
        differed++;
        $display("LOCKSTEP differs %s in %0d of %0d compares, %0d after they first agreed", names[i], misses[i], compares, late[i]);
        if (late[i] != 0) diverged++;
      end
    end
    $display("LOCKSTEP %0d compares, %0d registers, %0d always inverted, %0d differed, %0d differed after agreeing, %0d output misses",
             compares, N, inverted, differed, diverged, out_misses);
  end
endmodule
