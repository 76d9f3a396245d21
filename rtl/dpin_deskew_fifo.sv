// Eight-word deskew FIFO for one display lane.
module dpin_deskew_fifo (
  input  logic        clk,
  input  logic        rst,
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
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 8; i++) begin
        entry[i] <= '0;
      end
    end else if (accept) begin
      entry[write_pointer] <= {header, write_ctrl, write_data};
    end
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
