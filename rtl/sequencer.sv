module sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  block_lift,
  input  logic [5:0]  block_max_iterations,
  input  logic        block_start,
  input  logic        block_loaded,
  input  logic        block_discard,
  output logic        core_idle,
  output logic        core_busy,
  output logic        core_in_reset,
  output logic [31:0] core_result,
  output logic [15:0] core_iteration_cycles,
  output logic [4:0]  core_loop_latency,
  output logic [19:0] core_decode_cycles,
  output logic        event_done,
  output logic        event_length_error,
  output logic        output_start,
  output logic [31:0] status_word,
  input  logic        output_done,
  output logic        entry_read,
  output logic [8:0]  entry_address,
  input  logic [33:0] entry_data,
  output logic        read_request,
  output logic [1:0]  read_bank,
  output logic [7:0]  read_address,
  output logic [4:0]  read_rotation,
  input  logic        read_hold,
  input  logic        posterior_empty,
  output logic        record_read,
  output logic [1:0]  record_read_group,
  output logic [7:0]  record_read_address,
  output logic        record_write,
  output logic [1:0]  record_write_group,
  output logic [7:0]  record_write_address,
  output logic        record_load,
  output logic [4:0]  old_position,
  output logic        record_keep,
  output logic        input_load,
  output logic        phase1,
  output logic        phase1_first,
  output logic [4:0]  phase1_position,
  output logic        record_final,
  output logic        buffer_read,
  output logic        phase2,
  output logic [4:0]  phase2_position,
  output logic        gather_load,
  input  logic [31:0] lane_parity_fail,
  input  logic [31:0] lane_changed
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    DECODE,
    FLUSH,
    OUTPUT
  } state_t;

  state_t state;
  state_t state_next;
  logic   decide;
  logic   stop;
  logic   converged;

  // block state
  always_comb begin
    state_next = state;
    case (state)
      IDLE:
        if (block_start && !block_discard)
          state_next = LOAD;
      LOAD:
        if (block_discard)
          state_next = IDLE;
        else if (block_loaded)
          state_next = DECODE;
      DECODE:
        if (decide && stop)
          state_next = FLUSH;
      FLUSH:
        if (posterior_empty)
          state_next = OUTPUT;
      OUTPUT:
        if (output_done)
          state_next = IDLE;
      default:
        state_next = IDLE;
    endcase
  end

  logic decode_start;
  logic done_first;
  logic length_error_first;

  assign decode_start = state == LOAD && state_next == DECODE;

  always_ff @(posedge clk) begin
    core_in_reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      core_idle <= 1'b1;
      core_busy <= 1'b0;
      output_start <= 1'b0;
      done_first <= 1'b0;
      event_done <= 1'b0;
      length_error_first <= 1'b0;
      event_length_error <= 1'b0;
    end else begin
      state <= state_next;
      core_idle <= state_next == IDLE;
      core_busy <= state_next != IDLE;
      output_start <= state == FLUSH && state_next == OUTPUT;
      done_first <= state == OUTPUT && output_done;
      event_done <= (state == OUTPUT && output_done) || done_first;
      length_error_first <= block_discard;
      event_length_error <= block_discard || length_error_first;
    end
  end

  // configuration of the block
  logic [3:0] last_window;
  logic [1:0] lines;

  assign last_window = block_lift;
  assign lines = 2'(block_lift[3:2]) + 2'd1;

  // schedule walk: current is the entry on entry_data, candidate the read waiting to issue
  logic       walking;
  logic       current_valid;
  logic [8:0] current_address;
  logic       current_head;
  logic [3:0] current_window;
  logic [4:0] current_position;
  logic [3:0] current_row;
  logic       current_first_layer;
  logic [8:0] layer_first;

  logic [6:0] entry_column;
  logic [4:0] entry_q;
  logic [3:0] entry_r;
  logic [1:0] entry_bank;
  logic       entry_first;
  logic       entry_last;
  logic       entry_end;
  logic [3:0] entry_start;
  logic [4:0] entry_degree;

  assign entry_column = entry_data[6:0];
  assign entry_q = entry_data[11:7];
  assign entry_r = entry_data[15:12];
  assign entry_bank = entry_data[17:16];
  assign entry_first = entry_data[18];
  assign entry_last = entry_data[19];
  assign entry_end = entry_data[20];
  assign entry_start = entry_data[24:21];
  assign entry_degree = entry_data[29:25];

  // next entry to fetch
  logic [3:0] row_window;
  logic       layer_done;
  logic [8:0] next_address;
  logic       next_head;
  logic [3:0] next_window;
  logic [4:0] next_position;
  logic [3:0] next_row;
  logic       next_first_layer;

  assign row_window = current_head ? entry_start : current_window;
  assign layer_done = entry_last && current_row == last_window;

  always_comb begin
    next_address = current_address + 1'b1;
    next_head = 1'b0;
    next_window = row_window;
    next_position = current_position + 1'b1;
    next_row = current_row;
    next_first_layer = current_first_layer;
    if (!current_valid) begin
      next_address = '0;
      next_head = 1'b1;
      next_position = '0;
      next_row = '0;
      next_first_layer = 1'b1;
    end else if (entry_last && !layer_done) begin
      next_address = layer_first;
      next_window = (row_window == last_window) ? 4'd0 : row_window + 1'b1;
      next_position = '0;
      next_row = current_row + 1'b1;
    end else if (layer_done) begin
      next_head = 1'b1;
      next_position = '0;
      next_row = '0;
      next_first_layer = entry_end;
      if (entry_end)
        next_address = '0;
    end
  end

  // candidate read
  logic       candidate_valid;
  logic [1:0] candidate_bank;
  logic [7:0] candidate_address;
  logic [4:0] candidate_rotation;
  logic       candidate_first;
  logic       candidate_last;
  logic [4:0] candidate_position;
  logic       candidate_layer_last;
  logic       candidate_iteration_first;
  logic       candidate_iteration_last;
  logic       candidate_first_row;
  logic [4:0] candidate_bubbles;
  logic [4:0] previous_degree;
  logic [4:0] gap;
  logic       iteration_go;
  logic       bubble_done;
  logic       issue;
  logic       advance;

  assign bubble_done = gap >= candidate_bubbles;
  assign read_request = candidate_valid && bubble_done && (iteration_go || !candidate_iteration_first);
  assign issue = read_request && !read_hold;
  assign advance = !candidate_valid || issue;

  assign entry_read = walking;
  assign entry_address = (current_valid && !advance) ? current_address : next_address;

  // window, rotation, bank and address of the entry's read
  logic [4:0] window_sum;
  logic       window_wraps;
  logic [3:0] window;
  logic [8:0] column_base;

  assign window_sum = 5'(row_window) + 5'(entry_r);
  assign window_wraps = window_sum > 5'(last_window);
  assign window = window_wraps ? 4'(window_sum - 5'(last_window) - 5'd1) : window_sum[3:0];
  assign column_base = (lines[1] ? {1'b0, entry_column, 1'b0} : 9'd0) + (lines[0] ? 9'(entry_column) : 9'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      current_valid <= 1'b0;
      candidate_valid <= 1'b0;
      candidate_first <= 1'b0;
      candidate_last <= 1'b0;
      candidate_layer_last <= 1'b0;
      candidate_iteration_first <= 1'b0;
      candidate_iteration_last <= 1'b0;
      candidate_first_row <= 1'b0;
      candidate_bubbles <= '0;
      current_address <= '0;
      current_head <= 1'b0;
      current_window <= '0;
      current_position <= '0;
      current_row <= '0;
      current_first_layer <= 1'b0;
      layer_first <= '0;
      previous_degree <= '0;
    end else if (decide && stop) begin
      walking <= 1'b0;
      current_valid <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      if (decode_start)
        walking <= 1'b1;
      if (walking && (!current_valid || advance)) begin
        current_valid <= 1'b1;
        current_address <= next_address;
        current_head <= next_head;
        current_window <= next_window;
        current_position <= next_position;
        current_row <= next_row;
        current_first_layer <= next_first_layer;
        if (next_head)
          layer_first <= next_address;
      end
      if (advance) begin
        candidate_valid <= current_valid;
        candidate_first <= entry_first;
        candidate_last <= entry_last;
        candidate_layer_last <= layer_done;
        candidate_iteration_first <= current_head && current_first_layer;
        candidate_iteration_last <= layer_done && entry_end;
        candidate_first_row <= current_first_layer && current_row == 4'd0;
        candidate_bubbles <= '0;
        if (current_valid && current_head) begin
          previous_degree <= entry_degree;
          if (!current_first_layer && previous_degree > entry_degree)
            candidate_bubbles <= previous_degree - entry_degree;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      candidate_bank <= entry_bank + window[1:0];
      candidate_address <= 8'(column_base + 9'(window[3:2]));
      candidate_rotation <= entry_q + 5'(window_wraps);
      candidate_position <= current_position;
    end
  end

  assign read_bank = candidate_bank;
  assign read_address = candidate_address;
  assign read_rotation = candidate_rotation;

  // layer-change bubbles count from the cycle after a layer's last read
  always_ff @(posedge clk) begin
    if (!rst_n)
      gap <= '1;
    else if (issue && candidate_layer_last)
      gap <= '0;
    else if (gap != '1)
      gap <= gap + 1'b1;
  end

  // row-window numbers of the check-message records
  logic [1:0] read_group;
  logic [7:0] read_line;
  logic [1:0] write_group;
  logic [7:0] write_line;
  logic       first_iteration;
  logic       iteration_reset;

  assign iteration_reset = decode_start || decide;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_group <= '0;
      read_line <= '0;
    end else if (iteration_reset) begin
      read_group <= '0;
      read_line <= '0;
    end else if (issue && candidate_last) begin
      read_group <= (read_group == 2'd2) ? 2'd0 : read_group + 1'b1;
      read_line <= read_line + 8'(read_group == 2'd2);
    end
  end

  // the record read leaves a cycle after the first circulant's read, from flops,
  // because the check-message array is at the far edge of the block
  always_ff @(posedge clk) begin
    if (!rst_n)
      record_read <= 1'b0;
    else
      record_read <= issue && candidate_first && !first_iteration;
  end

  always_ff @(posedge clk) begin
    record_read_group <= read_group;
    record_read_address <= read_line;
  end

  // lane pipeline, cycles 1 to 5 after the read
  logic       valid1, first1, last1;
  logic       valid2, last2;
  logic       valid3;
  logic       valid4, first4;
  logic       last5;
  logic [4:0] position1, position2, position3, position4, position5;
  logic [1:0] row_flags1, row_flags2, row_flags3, row_flags4, row_flags5;
  logic       last3, last4, first2, first3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      first1 <= 1'b0;
      last1 <= 1'b0;
      valid2 <= 1'b0;
      first2 <= 1'b0;
      last2 <= 1'b0;
      valid3 <= 1'b0;
      first3 <= 1'b0;
      last3 <= 1'b0;
      valid4 <= 1'b0;
      first4 <= 1'b0;
      last4 <= 1'b0;
      last5 <= 1'b0;
      row_flags1 <= '0;
      row_flags2 <= '0;
      row_flags3 <= '0;
      row_flags4 <= '0;
      row_flags5 <= '0;
    end else begin
      valid1 <= issue;
      first1 <= issue && candidate_first;
      last1 <= issue && candidate_last;
      row_flags1 <= {candidate_iteration_last, candidate_first_row};
      valid2 <= valid1;
      first2 <= first1;
      last2 <= last1;
      row_flags2 <= row_flags1;
      valid3 <= valid2;
      first3 <= first2;
      last3 <= last2;
      row_flags3 <= row_flags2;
      valid4 <= valid3;
      first4 <= first3;
      last4 <= last3;
      row_flags4 <= row_flags3;
      last5 <= last4;
      row_flags5 <= row_flags4;
    end
  end

  always_ff @(posedge clk) begin
    position1 <= candidate_position;
    position2 <= position1;
    position3 <= position2;
    position4 <= position3;
    position5 <= position4;
  end

  assign record_load = first2;
  assign old_position = position3;
  assign record_keep = last2;
  assign input_load = valid3;
  assign phase1 = valid4;
  assign phase1_first = first4;
  assign phase1_position = position4;
  assign record_final = last5;

  // record write, one row-window after another
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_group <= '0;
      write_line <= '0;
    end else if (iteration_reset) begin
      write_group <= '0;
      write_line <= '0;
    end else if (last5) begin
      write_group <= (write_group == 2'd2) ? 2'd0 : write_group + 1'b1;
      write_line <= write_line + 8'(write_group == 2'd2);
    end
  end

  assign record_write = last5;
  assign record_write_group = write_group;
  assign record_write_address = write_line;

  // phase 2: buffer reads from the record final on, one circulant a cycle
  logic [4:0] phase2_left;
  logic [4:0] phase2_next;
  logic [1:0] phase2_row_flags;
  logic [4:0] buffer_position;
  logic       buffer_last;
  logic [1:0] buffer_flags;
  logic       phase2_last;
  logic [1:0] phase2_flags;

  assign buffer_read = last5 || phase2_left != '0;
  assign buffer_position = last5 ? 5'd0 : phase2_next;
  assign buffer_last = last5 ? position5 == 5'd0 : phase2_left == 5'd1;
  assign buffer_flags = last5 ? row_flags5 : phase2_row_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase2_left <= '0;
      phase2_next <= '0;
      phase2_row_flags <= '0;
      phase2 <= 1'b0;
      phase2_last <= 1'b0;
      phase2_flags <= '0;
    end else begin
      if (last5) begin
        phase2_left <= position5;
        phase2_next <= 5'd1;
        phase2_row_flags <= row_flags5;
      end else if (phase2_left != '0) begin
        phase2_left <= phase2_left - 1'b1;
        phase2_next <= phase2_next + 1'b1;
      end
      phase2 <= buffer_read;
      phase2_last <= buffer_read && buffer_last;
      phase2_flags <= {buffer_read && buffer_last && buffer_flags[1],
                       buffer_read && buffer_position == 5'd0 && buffer_flags[0]};
    end
  end

  always_ff @(posedge clk) begin
    phase2_position <= buffer_position;
  end

  // cycles 7 to 9: gather, write register, write-back
  logic iteration_end;
  logic measure7;
  logic measure8;
  logic measure9;
  logic final6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_load <= 1'b0;
      iteration_end <= 1'b0;
      measure7 <= 1'b0;
      measure8 <= 1'b0;
      measure9 <= 1'b0;
      final6 <= 1'b0;
    end else begin
      gather_load <= phase2;
      iteration_end <= phase2_last && phase2_flags[1];
      measure7 <= phase2_flags[0];
      measure8 <= measure7;
      measure9 <= measure8;
      final6 <= last5;
    end
  end

  // termination test after the last write-back of an iteration is formed
  logic       parity_failed;
  logic       decision_changed;
  logic       parity_now;
  logic       changed_now;
  logic [5:0] iteration;
  logic       block_converged;

  assign parity_now = final6 && |lane_parity_fail;
  assign changed_now = gather_load && |lane_changed;
  assign decide = state == DECODE && iteration_end;
  assign converged = !parity_failed && !parity_now && !decision_changed && !changed_now;
  assign stop = converged || iteration == block_max_iterations;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_failed <= 1'b0;
      decision_changed <= 1'b0;
      iteration <= '0;
      first_iteration <= 1'b0;
      iteration_go <= 1'b0;
      block_converged <= 1'b0;
    end else begin
      if (decode_start || decide) begin
        parity_failed <= 1'b0;
        decision_changed <= 1'b0;
      end else begin
        parity_failed <= parity_failed || parity_now;
        decision_changed <= decision_changed || changed_now;
      end
      if (decode_start) begin
        iteration <= 6'd1;
        first_iteration <= 1'b1;
        iteration_go <= 1'b1;
        block_converged <= 1'b0;
      end else if (decide) begin
        if (stop) begin
          block_converged <= converged;
        end else begin
          iteration <= iteration + 1'b1;
          first_iteration <= 1'b0;
          iteration_go <= 1'b1;
        end
      end else if (issue && candidate_iteration_first) begin
        iteration_go <= 1'b0;
      end
    end
  end

  assign status_word = {23'd0, block_converged, 2'd0, iteration};

  // performance registers
  logic        iteration_running;
  logic [15:0] iteration_count;
  logic [15:0] iteration_count_next;
  logic        decode_running;
  logic        latency_running;
  logic [4:0]  latency_count;

  assign iteration_count_next = iteration_count + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iteration_running <= 1'b0;
      iteration_count <= '0;
      decode_running <= 1'b0;
      latency_running <= 1'b0;
      latency_count <= '0;
      core_iteration_cycles <= '0;
      core_loop_latency <= '0;
      core_decode_cycles <= '0;
      core_result <= '0;
    end else begin
      if (decode_start) begin
        core_iteration_cycles <= '0;
        core_loop_latency <= '0;
        core_decode_cycles <= '0;
      end

      if (issue && candidate_iteration_first) begin
        iteration_running <= 1'b1;
        iteration_count <= 16'd1;
      end else if (iteration_running) begin
        iteration_count <= iteration_count_next;
        if (decide) begin
          iteration_running <= 1'b0;
          if (iteration_count_next > core_iteration_cycles)
            core_iteration_cycles <= iteration_count_next;
        end
      end

      if (issue && candidate_iteration_first && first_iteration) begin
        decode_running <= 1'b1;
        core_decode_cycles <= 20'd1;
      end else if (decode_running) begin
        core_decode_cycles <= core_decode_cycles + 1'b1;
        if (decide && stop)
          decode_running <= 1'b0;
      end

      if (issue && candidate_first_row && candidate_last) begin
        latency_running <= 1'b1;
        latency_count <= 5'd1;
      end else if (measure9) begin
        latency_running <= 1'b0;
        if (latency_count > core_loop_latency)
          core_loop_latency <= latency_count;
      end else if (latency_running && latency_count != '1) begin
        latency_count <= latency_count + 1'b1;
      end

      if (state == OUTPUT && output_done)
        core_result <= status_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(last5 && phase2_left != '0));
    end
  end

endmodule
