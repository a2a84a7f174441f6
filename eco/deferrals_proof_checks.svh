  // Live deferral counter, one edge at a time from any value whose segment registers agree with it
  logic        proof_started = 1'b0;
  logic [31:0] proof_deferrals;
  logic [2:0]  proof_count;
  logic [3:0]  proof_flags;
  logic        proof_reset;
  logic        proof_clear;
  logic [32:0] proof_sum;
  logic [2:0]  proof_flag_sum;
  logic [3:0]  proof_segments;

  always_ff @(posedge clk) begin
    proof_started <= 1'b1;
    proof_deferrals <= deferrals;
    proof_count <= deferral_count;
    proof_flags <= deferral_flag;
    proof_reset <= reset;
    proof_clear <= clear_stalls;
  end

  assign proof_segments = {&deferrals[31:27], &deferrals[26:19], &deferrals[18:11], &deferrals[10:3]};
  assign proof_sum = {1'b0, proof_deferrals} + {30'd0, proof_count};
  assign proof_flag_sum = {2'd0, proof_flags[0]} + {2'd0, proof_flags[1]} + {2'd0, proof_flags[2]}
    + {2'd0, proof_flags[3]};

  always_comb begin
    if (!proof_started) begin
      assume (deferral_segment_ones == proof_segments);
    end else begin
      segments_agree: assert (deferral_segment_ones == proof_segments);
      if (proof_reset) begin
        reset_clears: assert (deferrals == 32'd0 && deferral_count == 3'd0);
      end else begin
        sum_registered: assert (deferral_count == proof_flag_sum);
        if (proof_clear)
          clear_keeps_sum: assert (deferrals == {29'd0, proof_count});
        else if (proof_sum[32])
          saturates: assert (deferrals == 32'hFFFF_FFFF);
        else
          adds_sum: assert (deferrals == proof_sum[31:0]);
      end
    end
  end
