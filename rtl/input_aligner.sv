// Two-deep buffer per chain that releases the member chains' samples together.
module input_aligner (
  input  logic            clk,
  input  logic            pairing_reset_n,
  input  logic            reset_n,
  input  logic            test_enable,
  input  logic            accepting,
  input  logic            configured,
  input  logic [3:0]      chain_mask,
  input  logic [3:0]      sample_valid,
  input  logic [3:0][9:0] sample_i,
  input  logic [3:0][9:0] sample_q,
  output logic [3:0]      release_valid,
  output logic [3:0][9:0] release_i,
  output logic [3:0][9:0] release_q,
  output logic            align_error
);

  // PAIRING STATE

  // Sets are formed whether or not the core takes them, so the set timing holds through a core
  // reset, an APB reset, BIST and the cycles before the core is ready. Only both resets together,
  // as at power-up, clear it. Until a configuration has arrived after a core reset, the mask
  // that the aligner had stays.
  logic [3:0] mask;
  logic [3:0] mask_kept;
  logic [3:0] member;

  assign mask = configured ? chain_mask : mask_kept;

  always_ff @(posedge clk) begin
    if (!pairing_reset_n)
      mask_kept <= 4'b0000;
    else
      mask_kept <= mask;
  end

  // BUFFER STATE

  logic [3:0][1:0][19:0] entry;
  logic [3:0][1:0][1:0]  age;
  logic [3:0][1:0]       count;
  logic [3:0]            holding;
  logic [3:0]            current;
  logic [3:0]            held;
  logic [3:0]            joining;
  logic [3:0]            push;
  logic [3:0]            pop;
  logic [3:0]            stale;
  logic [3:0]            overflow;

  for (genvar c = 0; c < 4; c++) begin : g_status
    assign holding[c] = count[c] != 2'd0;
    assign current[c] = mask[c] && member[c];
    assign held[c]    = current[c] && holding[c];
    assign push[c]    = sample_valid[c] && (current[c] || joining[c]);
    assign stale[c]   = held[c] && age[c][0] >= 2'd2;
  end

  // JOINING

  // A chain whose mask bit is set joins at a set boundary, with its first sample that arrives
  // when the members hold nothing, or hold a set whose oldest sample came in the cycle before
  // (the chain then joins that set and holds its release for a cycle), or hold an older set that
  // leaves in this cycle (the chain then starts the next set). Its samples before that are
  // dropped. A joining chain is thus taken to be within one cycle of its set.
  logic       members_hold;
  logic       members_fresh;
  logic       members_complete;
  logic       members_release;
  logic       join_open;
  logic       join_into_set;
  logic [1:0] since_release;

  assign members_hold     = |held;
  assign members_fresh    = (held & {age[3][0] != 2'd0, age[2][0] != 2'd0, age[1][0] != 2'd0, age[0][0] != 2'd0}) == 4'b0000;
  assign members_complete = current != 4'b0000 && (holding | ~current) == 4'b1111;
  assign members_release  = members_complete && since_release == 2'd2;
  assign join_into_set    = members_hold && members_fresh;
  assign join_open        = !members_hold || join_into_set || members_release;

  for (genvar c = 0; c < 4; c++) begin : g_join
    assign joining[c] = mask[c] && !member[c] && sample_valid[c] && join_open;
  end

  // COMMON START

  // A pause is a cycle in which no sample of an enabled chain arrives and no member holds a
  // sample. In a cycle that follows four cycles of pause, every enabled chain becomes a member,
  // so chains that start together are paired from their first samples whatever their skew. Both
  // resets together leave the aligner as after a pause. In traffic at one sample in three or four
  // cycles no run of pause reaches four cycles, and the joining rule alone applies.
  localparam int unsigned PAUSE_CYCLES = 4;

  logic [2:0] pause_count;
  logic       pause_cycle;
  logic       paused;

  assign pause_cycle = (mask & sample_valid) == 4'b0000 && !members_hold;
  assign paused      = pause_count == 3'(PAUSE_CYCLES);

  always_ff @(posedge clk) begin
    if (!pairing_reset_n)
      pause_count <= 3'(PAUSE_CYCLES);
    else if (!pause_cycle)
      pause_count <= 3'd0;
    else if (!paused)
      pause_count <= pause_count + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!pairing_reset_n)
      member <= 4'b0000;
    else
      member <= mask & (member | joining | {4{paused}});
  end

  // RELEASE AND DROP

  // A set waits for every member and for three cycles since the last set. A head sample in its
  // third cycle with another member still empty is beyond the tolerated skew.
  logic release_set;
  logic skew_drop;

  assign release_set = members_release && !(join_into_set && |joining);
  assign skew_drop   = |stale && |(current & ~holding);

  for (genvar c = 0; c < 4; c++) begin : g_pop
    assign pop[c]      = held[c] && (release_set || skew_drop);
    assign overflow[c] = push[c] && count[c] == 2'd2 && !pop[c];
  end

  always_ff @(posedge clk) begin
    if (!pairing_reset_n)
      since_release <= 2'd2;
    else if (release_set)
      since_release <= 2'd0;
    else if (since_release != 2'd2)
      since_release <= since_release + 2'd1;
  end

  // The error counts only what happens while the core takes samples.
  always_ff @(posedge clk) begin
    if (!reset_n)
      align_error <= 1'b0;
    else if (accepting && (skew_drop || |overflow))
      align_error <= 1'b1;
  end

  // BUFFERS

  for (genvar c = 0; c < 4; c++) begin : g_buffer
    logic [19:0] incoming;
    logic [1:0]  head_age;
    logic [1:0]  tail_age;

    assign incoming = {sample_i[c], sample_q[c]};
    assign head_age = (age[c][0] == 2'd3) ? 2'd3 : age[c][0] + 2'd1;
    assign tail_age = (age[c][1] == 2'd3) ? 2'd3 : age[c][1] + 2'd1;

    always_ff @(posedge clk) begin
      if (!pairing_reset_n || !mask[c]) begin
        count[c] <= 2'd0;
      end else if (push[c] && !pop[c] && count[c] != 2'd2) begin
        count[c] <= count[c] + 2'd1;
      end else if (pop[c] && !push[c]) begin
        count[c] <= count[c] - 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!pairing_reset_n) begin
        entry[c][0] <= '0;
        entry[c][1] <= '0;
        age[c][0]   <= 2'd0;
        age[c][1]   <= 2'd0;
      end else begin
        age[c][0] <= head_age;
        age[c][1] <= tail_age;
        if (pop[c]) begin
          entry[c][0] <= entry[c][1];
          age[c][0]   <= tail_age;
          if (push[c] && count[c] == 2'd1) begin
            entry[c][0] <= incoming;
            age[c][0]   <= 2'd0;
          end
          if (push[c] && count[c] == 2'd2) begin
            entry[c][1] <= incoming;
            age[c][1]   <= 2'd0;
          end
        end else if (push[c]) begin
          if (count[c] == 2'd0) begin
            entry[c][0] <= incoming;
            age[c][0]   <= 2'd0;
          end
          if (count[c] == 2'd1) begin
            entry[c][1] <= incoming;
            age[c][1]   <= 2'd0;
          end
        end
      end
    end
  end

  // RELEASE REGISTERS

  // One group beside each channelizer. The core takes the sets released while it accepts samples;
  // the others are dropped whole. Chains outside the set send zero, so every channelizer stays in
  // step.
  logic forward;

  assign forward = release_set && accepting;

  for (genvar c = 0; c < 4; c++) begin : g_release
    logic       release_clock;
    logic [9:0] outgoing_i;
    logic [9:0] outgoing_q;

    clock_gate u_release_gate (
      .clk         (clk),
      .enable      (forward),
      .test_enable (test_enable),
      .gated_clk   (release_clock)
    );

    always_ff @(posedge clk) begin
      if (!reset_n)
        release_valid[c] <= 1'b0;
      else
        release_valid[c] <= forward;
    end

    always_ff @(posedge release_clock) begin
      if (current[c]) begin
        outgoing_i <= entry[c][0][19:10];
        outgoing_q <= entry[c][0][9:0];
      end else begin
        outgoing_i <= '0;
        outgoing_q <= '0;
      end
    end

    assign release_i[c] = outgoing_i;
    assign release_q[c] = outgoing_q;
  end

endmodule
