// Reset synchronizer with asynchronous assertion and synchronous release.
module dpin_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Held released in scan mode so that the chains can shift.
  assign rst = ~stage[1] & ~scan_mode;

endmodule
