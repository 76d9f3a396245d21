// Eight-word deskew FIFO for one display lane.
module dpin_deskew_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        write,
  input  logic [31:0] write_data,
  input  logic        write_ctrl,
  input  logic        pop,
  output logic [31:0] head_data,
  output logic        head_ctrl,
  output logic        head_header,
  output logic        not_empty,
  output logic        full
);

  // Entries have no reset. Only entries between the pointers are ever read,
  // and the pointers and count are reset.
  logic [33:0] entry [8];  // {header, ctrl, data}
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        header;
  logic        accept;
  logic        remove;

  assign header = write_ctrl & (write_data[7:0] == 8'h01);
  assign not_empty = (count != 4'd0);
  assign full = count[3];
  assign remove = pop & not_empty;
  assign accept = write & ~flush & (~full | remove);

  // STORAGE
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic        entry_clk;
    logic [33:0] stored;

    dpin_clock_gate u_gate (
      .clk     (clk),
      .enable  (accept & (write_pointer == 3'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {header, write_ctrl, write_data};
    end

    assign entry[e] = stored;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (remove) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, accept} - {3'd0, remove};
    end
  end

  // HEAD
  assign head_data = entry[read_pointer][31:0];
  assign head_ctrl = entry[read_pointer][32];
  assign head_header = entry[read_pointer][33];

endmodule
