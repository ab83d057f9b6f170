// Port drivers and monitors of mfa_tb

// Drive on the falling edge
always @(negedge clk) begin
  if (lane_pending == 2'b00) begin
    if (stim_q.size() != 0) begin
      bundle_t bundle;
      bundle = stim_q.pop_front();
      desc0_data = bundle.data0;
      desc1_data = bundle.data1;
      lane_pending = {bundle.valid1, bundle.valid0};
    end
  end
  desc0_valid = lane_pending[0];
  desc1_valid = lane_pending[1];

  if (!elig_pending && elig_q.size() != 0) begin
    elig_vector = elig_q.pop_front();
    elig_pending = 1'b1;
  end
  elig_valid = elig_pending;

  frame_ready = !frame_hold_low && bench.chance(1, frame_ready_percent);
  for (int lane = 0; lane < 2; lane++) begin
    free_ready[lane] = !free_hold_low && bench.chance(1, free_ready_percent);
  end
  for (int lane = 0; lane < 4; lane++) begin
    ucast_credit[lane] = credit_owed[lane] > 0 && rst_n && bench.chance(1, credit_percent[lane]);
  end
end

// Sample on the rising edge
always @(posedge clk) begin
  cycle++;

  if (!rst_n) begin
    reset_edges++;
    if (reset_edges > RESET_GRACE) begin
      clk_reset_acted = 1'b1;
      if (desc0_ready || desc1_ready || elig_ready) begin
        bench.fail($sformatf("in reset: ready high (desc %b%b elig %b)", desc1_ready, desc0_ready, elig_ready));
      end
      if (bench.any_output_valid()) begin
        bench.fail($sformatf("in reset: valid high (frame %b ucast %b free %b)", frame_valid, ucast_valid, free_valid));
      end
    end
    // A descriptor taken in the first edges of a reset is lost with the rest
    if (desc0_valid && desc0_ready) begin
      lane_pending[0] = 1'b0;
    end
    if (desc1_valid && desc1_ready) begin
      lane_pending[1] = 1'b0;
    end
    frame_stalled = 1'b0;
    free_stalled = 2'b00;
  end else begin
    // Unknown outputs
    if (clk_reset_acted) begin
      if ($isunknown({desc0_ready, desc1_ready, elig_ready, ucast_valid, frame_valid, free_valid})) begin
        bench.fail("unknown valid or ready output");
      end
      if ($isunknown({ucast0_data, ucast1_data, ucast2_data, ucast3_data, frame_data, free0_data, free1_data})) begin
        bench.fail("unknown data output");
      end
    end
    if (clk_reset_acted && cycle - release_cycle > 8 && elig_ready !== 1'b1) begin
      bench.fail("elig_ready low out of reset");
    end

    // Eligibility
    if (elig_valid && elig_ready) begin
      bench.model_take_eligibility(elig_vector);
      elig_pending = 1'b0;
      if (measure_armed) begin
        measure_armed = 1'b0;
        measure_active = 1'b1;
        measure_late = 1'b0;
        measure_start = cycle;
        measure_frames.delete();
        foreach (frames[first]) begin
          if (frames[first].fanout[measure_destination] && !frames[first].descriptor_seen
              && frames[first].closed_at <= cycle - 20) begin
            measure_frames[first] = 1'b1;
          end
        end
      end
    end

    // Arrivals, lane 0 first
    if (desc0_valid && desc0_ready) begin
      bench.model_arrive(desc0_data[63:0], desc0_data[83:64], desc0_data[86:84]);
      lane_pending[0] = 1'b0;
      last_accepted_cell = desc0_data[83:64];
      last_accept_cycle = cycle;
    end
    if (desc1_valid && desc1_ready) begin
      bench.model_arrive(desc1_data[63:0], desc1_data[83:64], desc1_data[86:84]);
      lane_pending[1] = 1'b0;
      last_accepted_cell = desc1_data[83:64];
      last_accept_cycle = cycle;
    end

    // Unicast lanes and credits
    for (int lane = 0; lane < 4; lane++) begin
      if (ucast_valid[lane]) begin
        if (credit_available[lane] == 0) begin
          bench.fail($sformatf("ucast%0d: copy sent with no credit", lane));
        end else begin
          credit_available[lane]--;
        end
        credit_owed[lane]++;
        bench.score_copy(lane, ucast_data[lane]);
        if (measure_late && int'(ucast_data[lane][5:0]) == measure_destination
            && measure_frames.exists(int'(ucast_data[lane][25:6]))) begin
          bench.fail($sformatf("shrink copy of frame %05h to destination %0d came %0d cycles after the vector was taken",
                               ucast_data[lane][25:6], measure_destination, cycle - measure_start));
          measure_late = 1'b0;
        end
        if (measure_active && int'(ucast_data[lane][5:0]) == measure_destination
            && measure_frames.exists(int'(ucast_data[lane][25:6]))) begin
          measure_active = 1'b0;
          measure_latency = int'(cycle - measure_start);
        end
      end
      if (ucast_credit[lane]) begin
        credit_owed[lane]--;
        if (credit_available[lane] < 8) begin
          credit_available[lane]++;
        end
      end
    end

    // Frame port
    if (frame_stalled && (!frame_valid || frame_data != frame_stalled_data)) begin
      bench.fail("frame: valid word withdrawn or changed before it was taken");
    end
    if (frame_valid && frame_ready) begin
      bench.score_frame(frame_data);
    end
    frame_stalled = frame_valid && !frame_ready;
    frame_stalled_data = frame_data;

    // Free lanes
    for (int lane = 0; lane < 2; lane++) begin
      if (free_stalled[lane] && (!free_valid[lane] || free_data[lane] != free_stalled_data[lane])) begin
        bench.fail($sformatf("free%0d: valid word withdrawn or changed before it was taken", lane));
      end
      if (free_valid[lane] && free_ready[lane]) begin
        bench.score_free(lane, free_data[lane]);
      end
      free_stalled[lane] = free_valid[lane] && !free_ready[lane];
      free_stalled_data[lane] = free_data[lane];
    end
  end
end

// APB outputs known once the APB reset has acted
always @(posedge apb_pclk) begin
  if (!apb_presetn) begin
    apb_reset_edges++;
    if (apb_reset_edges > 1) begin
      apb_reset_acted = 1'b1;
      if (apb_pready === 1'b1) begin
        bench.fail("APB: pready high in reset");
      end
    end
  end else begin
    apb_reset_edges = 0;
    if (apb_reset_acted && $isunknown({apb_pready, apb_pslverr, apb_prdata})) begin
      bench.fail("APB: unknown output");
    end
  end
end

// An APB reset abandons the transfer at once
always @(negedge apb_presetn) begin
  apb_abort = 1'b1;
  apb_psel = 1'b0;
  apb_penable = 1'b0;
end

// Back to idle after a transfer unless the next setup phase follows at once
always @(negedge apb_pclk) begin
  if (!apb_busy && apb_psel) begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end
end

// States of the queue under a live debug read
always @(negedge clk) begin
  if (live_recording && (live_states.size() == 0 || live_states[$] != bench.model_state_word(live_key))) begin
    bench.live_record();
  end
end
