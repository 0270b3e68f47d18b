module schedule_store (
  input  logic        clk,
  input  logic [8:0]  sched_index,
  input  logic [33:0] sched_write_data,
  input  logic        sched_commit,
  input  logic        sched_fetch,
  output logic [33:0] sched_fetch_data,
  input  logic [6:0]  column_index,
  input  logic [1:0]  column_write_bank,
  input  logic        column_commit,
  output logic [1:0]  column_read_bank,
  input  logic        entry_read,
  input  logic [8:0]  entry_address,
  output logic [33:0] entry_data,
  input  logic [6:0]  input_column,
  output logic [1:0]  input_column_bank,
  input  logic [6:0]  output_column,
  output logic [1:0]  output_column_bank
);

  logic         commit_seen;
  logic         fetch_seen;
  logic         column_seen;
  logic         commit_edge;
  logic         column_edge;
  logic         table_access;
  logic         macro_access;
  logic [8:0]   macro_address;
  logic         lower_enable;
  logic         upper_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic         upper_selected;
  logic [33:0]  lower_data;
  logic [33:0]  upper_data;
  logic [135:0] column_table;
  logic [255:0] column_padded;
  logic [6:0]   stream_column;

  // edge detectors for the axi_clk pulses
  always_ff @(posedge clk) begin
    commit_seen <= sched_commit;
    fetch_seen  <= sched_fetch;
    column_seen <= column_commit;
  end

  assign commit_edge = sched_commit & ~commit_seen;
  assign column_edge = column_commit & ~column_seen;

  // schedule macros
  // Accesses are registered ahead of the macros and act at the next edge. A
  // fetch reads its entry at three edges in a row, so that the macro output
  // still holds it when axi_clk takes it two axi_clk edges after the decision.
  assign table_access  = commit_edge | sched_fetch | fetch_seen;
  assign macro_access  = table_access | entry_read;
  assign macro_address = table_access ? sched_index : entry_address;

  always_ff @(posedge clk) begin
    lower_enable <= macro_access & ~macro_address[8];
    upper_enable <= macro_access & macro_address[8];
    write_enable <= commit_edge;
    address      <= macro_address[7:0];
  end

  sram_256x34 u_lower (
    .clk          (clk),
    .chip_enable  (lower_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (sched_write_data),
    .read_data    (lower_data)
  );

  sram_256x34 u_upper (
    .clk          (clk),
    .chip_enable  (upper_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (sched_write_data),
    .read_data    (upper_data)
  );

  always_ff @(posedge clk)
    if (lower_enable | upper_enable) upper_selected <= upper_enable;

  assign entry_data       = upper_selected ? upper_data : lower_data;
  assign sched_fetch_data = entry_data;

  // column table
  // there is no scan_en at this unit, so the table loads through enable
  // multiplexers rather than a clock gate, which would stop the scan shift.
  always_ff @(posedge clk)
    for (int column = 0; column < 68; column++)
      if (column_edge && column_index == 7'(column))
        column_table[2*column +: 2] <= column_write_bank;

  assign column_padded    = {120'b0, column_table};
  assign column_read_bank = column_padded[{column_index, 1'b0} +: 2];

  // the two streams never run at once and each drives column zero while it
  // is idle, so one lookup of the combined column serves both.
  assign stream_column      = input_column | output_column;
  assign input_column_bank  = column_padded[{stream_column, 1'b0} +: 2];
  assign output_column_bank = input_column_bank;

endmodule
