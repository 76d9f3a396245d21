// Two-entry buffer in front of one transport lane.
module dpin_lane_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic [2:0]  push_path,
  output logic        room,
  output logic [63:0] out_data,
  output logic [2:0]  out_path,
  output logic        out_valid,
  input  logic        out_ready
);

  logic        out_load;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic [2:0]  spare_path;

  // Ready goes straight to the output register enable, because the lane
  // must see in the same cycle whether its beat was taken.
  assign out_load = out_ready | ~out_valid;
  assign room     = ~spare_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_data  <= 64'd0;
      out_path  <= 3'd0;
    end else if (out_load) begin
      out_valid <= spare_valid | push;
      out_data  <= spare_valid ? spare_data : push_data;
      out_path  <= spare_valid ? spare_path : push_path;
    end
  end

  // A push lands in the spare entry as well as the output register, and the
  // spare is marked valid only when the output register could not take it.
  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
    end else if (out_load) begin
      spare_valid <= 1'b0;
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_data <= 64'd0;
      spare_path <= 3'd0;
    end else if (push) begin
      spare_data <= push_data;
      spare_path <= push_path;
    end
  end

endmodule
