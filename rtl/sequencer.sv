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
  output logic        read_request_next,
  output logic [1:0]  read_bank_next,
  output logic [7:0]  read_address_next,
  output logic [1:0]  read_bank,
  output logic [7:0]  read_address,
  output logic [4:0]  read_rotation,
  input  logic        read_issue,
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
  output logic        buffer_write,
  output logic        buffer_read,
  output logic        phase2,
  output logic [4:0]  phase2_position_next,
  output logic        gather_load,
  input  logic [31:0] lane_parity_fail_next,
  input  logic [31:0] lane_changed_next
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
      length_error_first <= 1'b0;
    end else begin
      state <= state_next;
      core_idle <= state_next == IDLE;
      core_busy <= state_next != IDLE;
      output_start <= state == FLUSH && state_next == OUTPUT;
      done_first <= state == OUTPUT && output_done;
      length_error_first <= block_discard;
    end
  end

  // events to axi_clk
  // the second cycle of an event is not cleared by the reset, so that an event
  // begun at the edge before the reset still lasts two cycles and is seen by
  // exactly one axi_clk edge; no event begins while rst_n is low
  always_ff @(posedge clk) begin
    event_done <= (rst_n && state == OUTPUT && output_done) || done_first;
    event_length_error <= (rst_n && block_discard) || length_error_first;
  end

  // configuration of the block
  logic [3:0] last_window;
  logic [1:0] lines;

  assign last_window = block_lift;
  assign lines = 2'(block_lift[3:2]) + 2'd1;

  // table walk
  // The table is read ahead from the block's first beat, and each address is
  // predicted from the layer's degree because an entry arrives two cycles after
  // its address. An arrival other than the entry expected is dropped and the
  // walk restarts there, which happens at the table's end when W is 1 and then
  // costs nothing, because the next iteration's first read waits for the test.
  typedef struct packed {
    logic [1:0] bank;
    logic [7:0] address;
    logic [4:0] rotation;
    logic [4:0] position;
    logic       first;
    logic       last;
    logic       layer_last;
    logic       iteration_first;
    logic       iteration_last;
    logic       first_row;
    logic [4:0] bubbles;
  } read_t;

  localparam int QUEUE = 3;

  logic  walk_start;
  logic  walk_stop;
  logic  walking;
  logic  candidate_valid;
  read_t candidate;

  assign walk_start = state == IDLE && state_next == LOAD;
  assign walk_stop = (decide && stop) || (state == LOAD && block_discard);

  // arriving entry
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

  // reads in flight in the table's macros
  logic       fetch;
  logic       fetch1_valid;
  logic [8:0] fetch1_address;
  logic       arrival_valid;
  logic [8:0] arrival_address;

  // entry expected next, and what is known of its layer
  logic [8:0] expected_address;
  logic       expected_head;
  logic [3:0] expected_window;
  logic [4:0] expected_position;
  logic [3:0] expected_row;
  logic       expected_first_layer;
  logic [8:0] layer_first;
  logic       known_valid;
  logic [8:0] known_first;
  logic [4:0] known_degree;
  logic       end_known;
  logic       known_end;

  logic accept;
  logic mismatch;

  assign accept = arrival_valid && arrival_address == expected_address;
  assign mismatch = arrival_valid && arrival_address != expected_address;

  // the expected entry after the arriving one
  logic [3:0] row_window;
  logic       layer_done;
  logic [8:0] next_address;
  logic       next_head;
  logic [3:0] next_window;
  logic [4:0] next_position;
  logic [3:0] next_row;
  logic       next_first_layer;

  assign row_window = expected_head ? entry_start : expected_window;
  assign layer_done = entry_last && expected_row == last_window;

  always_comb begin
    next_address = expected_address + 1'b1;
    next_head = 1'b0;
    next_window = row_window;
    next_position = expected_position + 1'b1;
    next_row = expected_row;
    next_first_layer = expected_first_layer;
    if (entry_last && !layer_done) begin
      next_address = layer_first;
      next_window = (row_window == last_window) ? 4'd0 : row_window + 1'b1;
      next_position = '0;
      next_row = expected_row + 1'b1;
    end else if (layer_done) begin
      next_head = 1'b1;
      next_position = '0;
      next_row = '0;
      next_first_layer = entry_end;
      if (entry_end)
        next_address = '0;
    end
  end

  // window, rotation, bank and address of the arriving entry's read
  logic [4:0] window_sum;
  logic       window_wraps;
  logic [3:0] window;
  logic [8:0] column_base;
  logic [4:0] previous_degree;
  read_t      arriving;

  assign window_sum = 5'(row_window) + 5'(entry_r);
  assign window_wraps = window_sum > 5'(last_window);
  assign window = window_wraps ? 4'(window_sum - 5'(last_window) - 5'd1) : window_sum[3:0];
  assign column_base = (lines[1] ? {1'b0, entry_column, 1'b0} : 9'd0) + (lines[0] ? 9'(entry_column) : 9'd0);

  always_comb begin
    arriving.bank = entry_bank + window[1:0];
    arriving.address = 8'(column_base + 9'(window[3:2]));
    arriving.rotation = entry_q + 5'(window_wraps);
    arriving.position = expected_position;
    arriving.first = entry_first;
    arriving.last = entry_last;
    arriving.layer_last = layer_done;
    arriving.iteration_first = expected_head && expected_first_layer;
    arriving.iteration_last = layer_done && entry_end;
    arriving.first_row = expected_first_layer && expected_row == 4'd0;
    arriving.bubbles = '0;
    if (expected_head && !expected_first_layer && previous_degree > entry_degree)
      arriving.bubbles = previous_degree - entry_degree;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      known_valid <= 1'b0;
      previous_degree <= '0;
    end else if (walk_start) begin
      expected_address <= '0;
      expected_head <= 1'b1;
      expected_position <= '0;
      expected_row <= '0;
      expected_first_layer <= 1'b1;
      layer_first <= '0;
      known_valid <= 1'b0;
    end else if (accept) begin
      expected_address <= next_address;
      expected_head <= next_head;
      expected_window <= next_window;
      expected_position <= next_position;
      expected_row <= next_row;
      expected_first_layer <= next_first_layer;
      if (next_head)
        layer_first <= next_address;
      if (expected_head) begin
        previous_degree <= entry_degree;
        known_valid <= 1'b1;
        known_first <= expected_address;
        known_degree <= entry_degree;
        end_known <= 1'b0;
      end
      if (entry_last) begin
        end_known <= 1'b1;
        known_end <= entry_end;
      end
    end
  end

  // next address to fetch
  // A row is taken to go on until its layer's degree is known, and a layer not
  // to end the table until its last entry has arrived.
  logic [8:0] walk_address;
  logic [4:0] walk_position;
  logic [3:0] walk_row;
  logic [8:0] walk_first;
  logic       degree_known;
  logic [4:0] degree;
  logic       walk_row_end;
  logic       walk_table_end;
  logic [8:0] walk_next;

  logic       head_arriving;

  assign head_arriving = accept && expected_head && expected_address == walk_first;
  assign degree_known = head_arriving || (known_valid && known_first == walk_first);
  assign degree = head_arriving ? entry_degree : known_degree;
  assign walk_row_end = degree_known && walk_position == degree - 5'd1;
  assign walk_table_end = known_valid && known_first == walk_first && end_known && known_end;
  assign walk_next = walk_table_end ? 9'd0 : walk_address + 1'b1;

  // decoded reads, the head in slot 0
  read_t      queue [QUEUE];
  read_t      queue_next [QUEUE];
  logic [1:0] queue_count;
  logic [1:0] queue_fill;
  logic       feeding;
  logic       decode_started;
  logic       advance;
  logic       pop;
  logic       push;

  assign advance = !candidate_valid || read_issue;
  assign pop = feeding && advance && queue_count != 2'd0;
  assign push = accept && walking;
  assign queue_fill = queue_count - 2'(pop);
  assign fetch = walking && 3'(queue_count) + 3'(fetch1_valid) + 3'(arrival_valid) - 3'(pop) < 3'(QUEUE);

  assign entry_read = fetch;
  assign entry_address = walk_address;

  always_comb begin
    for (int slot = 0; slot < QUEUE; slot++)
      queue_next[slot] = queue[slot];
    if (pop)
      for (int slot = 0; slot < QUEUE - 1; slot++)
        queue_next[slot] = queue[slot + 1];
    if (push)
      queue_next[queue_fill] = arriving;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE; slot++)
      queue[slot] <= queue_next[slot];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || walk_start || walk_stop) begin
      walking <= walk_start;
      fetch1_valid <= 1'b0;
      arrival_valid <= 1'b0;
      queue_count <= '0;
      walk_address <= '0;
      walk_position <= '0;
      walk_row <= '0;
      walk_first <= '0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(pop);
      fetch1_valid <= fetch && !mismatch;
      fetch1_address <= walk_address;
      arrival_valid <= fetch1_valid && !mismatch;
      arrival_address <= fetch1_address;
      if (mismatch) begin
        walk_address <= expected_address;
        walk_position <= expected_position;
        walk_row <= expected_row;
        walk_first <= layer_first;
      end else if (fetch) begin
        if (!walk_row_end) begin
          walk_address <= walk_address + 1'b1;
          walk_position <= walk_position + 1'b1;
        end else if (walk_row != last_window) begin
          walk_address <= walk_first;
          walk_position <= '0;
          walk_row <= walk_row + 1'b1;
        end else begin
          walk_address <= walk_next;
          walk_position <= '0;
          walk_row <= '0;
          walk_first <= walk_next;
        end
      end
    end
  end

  // candidate read
  // Its next value goes to the posterior memory, which decides the issue a cycle
  // ahead.
  logic       candidate_valid_next;
  read_t      candidate_next;
  logic [4:0] gap;
  logic [4:0] gap_next;
  logic       iteration_go;
  logic       iteration_go_next;
  logic       issue;

  assign issue = read_issue;

  always_comb begin
    candidate_next = advance ? queue[0] : candidate;
    candidate_valid_next = advance ? pop : candidate_valid;
    if (decide && stop)
      candidate_valid_next = 1'b0;
  end

  // layer-change bubbles count from the cycle after a layer's last read
  always_comb begin
    gap_next = gap;
    if (issue && candidate.layer_last)
      gap_next = '0;
    else if (gap != '1)
      gap_next = gap + 1'b1;
  end

  always_comb begin
    iteration_go_next = iteration_go;
    if (decode_start)
      iteration_go_next = 1'b1;
    else if (decide) begin
      if (!stop)
        iteration_go_next = 1'b1;
    end else if (issue && candidate.iteration_first)
      iteration_go_next = 1'b0;
  end

  assign read_request_next = candidate_valid_next && gap_next >= candidate_next.bubbles &&
                             (iteration_go_next || !candidate_next.iteration_first);
  assign read_bank_next = candidate_next.bank;
  assign read_address_next = candidate_next.address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_started <= 1'b0;
      feeding <= 1'b0;
      candidate_valid <= 1'b0;
      candidate <= '0;
      gap <= '1;
      iteration_go <= 1'b0;
    end else begin
      decode_started <= decode_start;
      feeding <= (feeding || decode_started) && !(decide && stop);
      candidate_valid <= candidate_valid_next;
      candidate <= candidate_next;
      gap <= gap_next;
      iteration_go <= iteration_go_next;
    end
  end

  assign read_bank = candidate.bank;
  assign read_address = candidate.address;
  assign read_rotation = candidate.rotation;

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
    end else if (issue && candidate.last) begin
      read_group <= (read_group == 2'd2) ? 2'd0 : read_group + 1'b1;
      read_line <= read_line + 8'(read_group == 2'd2);
    end
  end

  // the record read leaves a cycle after the first circulant's read
  assign record_read = issue && candidate.first && !first_iteration;
  assign record_read_group = read_group;
  assign record_read_address = read_line;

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
      first1 <= issue && candidate.first;
      last1 <= issue && candidate.last;
      row_flags1 <= {candidate.iteration_last, candidate.first_row};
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
    position1 <= candidate.position;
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

  // Q leaves the lanes from a register, a cycle after phase 1
  always_ff @(posedge clk) begin
    if (!rst_n)
      buffer_write <= 1'b0;
    else
      buffer_write <= valid4;
  end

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
  logic       buffer_read_next;

  assign buffer_read_next = last4 || (last5 ? position5 != '0 : phase2_left > 5'd1);
  assign buffer_position = last5 ? 5'd0 : phase2_next;
  assign phase2_position_next = buffer_position;
  assign buffer_last = last5 ? position5 == 5'd0 : phase2_left == 5'd1;
  assign buffer_flags = last5 ? row_flags5 : phase2_row_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_read <= 1'b0;
      phase2_left <= '0;
      phase2_next <= '0;
      phase2_row_flags <= '0;
      phase2 <= 1'b0;
      phase2_last <= 1'b0;
      phase2_flags <= '0;
    end else begin
      buffer_read <= buffer_read_next;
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

  // cycles 7 to 9: gather, write register, write-back
  logic iteration_end;
  logic measure7;
  logic measure8;
  logic measure9;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_load <= 1'b0;
      iteration_end <= 1'b0;
      measure7 <= 1'b0;
      measure8 <= 1'b0;
      measure9 <= 1'b0;
    end else begin
      gather_load <= phase2;
      iteration_end <= phase2_last && phase2_flags[1];
      measure7 <= phase2_flags[0];
      measure8 <= measure7;
      measure9 <= measure8;
    end
  end

  // lane status, reduced per lane group
  // The termination test decides on the next iteration's first read in the
  // cycle after the last phase 2. Each group is reduced into a register at the
  // end of phase 2 (or of the record final), which keeps the reduction along the
  // lane row out of that cycle.
  localparam int LANE_GROUPS = 4;
  localparam int GROUP_LANES = 8;

  logic [LANE_GROUPS-1:0] group_parity_fail;
  logic [LANE_GROUPS-1:0] group_changed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_parity_fail <= '0;
      group_changed <= '0;
    end else begin
      for (int group = 0; group < LANE_GROUPS; group++) begin
        group_parity_fail[group] <= last5 && |lane_parity_fail_next[GROUP_LANES*group +: GROUP_LANES];
        group_changed[group] <= phase2 && |lane_changed_next[GROUP_LANES*group +: GROUP_LANES];
      end
    end
  end

  // termination test after the last write-back of an iteration is formed
  logic       parity_failed;
  logic       decision_changed;
  logic       parity_now;
  logic       changed_now;
  logic [5:0] iteration;
  logic       block_converged;

  assign parity_now = |group_parity_fail;
  assign changed_now = |group_changed;
  assign decide = state == DECODE && iteration_end;
  assign converged = !parity_failed && !parity_now && !decision_changed && !changed_now;
  assign stop = converged || iteration == block_max_iterations;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_failed <= 1'b0;
      decision_changed <= 1'b0;
      iteration <= '0;
      first_iteration <= 1'b0;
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
        block_converged <= 1'b0;
      end else if (decide) begin
        if (stop) begin
          block_converged <= converged;
        end else begin
          iteration <= iteration + 1'b1;
          first_iteration <= 1'b0;
        end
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

      if (issue && candidate.iteration_first) begin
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

      if (issue && candidate.iteration_first && first_iteration) begin
        decode_running <= 1'b1;
        core_decode_cycles <= 20'd1;
      end else if (decode_running) begin
        core_decode_cycles <= core_decode_cycles + 1'b1;
        if (decide && stop)
          decode_running <= 1'b0;
      end

      if (issue && candidate.first_row && candidate.last) begin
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
      assert (!push || queue_fill < 2'(QUEUE));
    end
  end

endmodule
