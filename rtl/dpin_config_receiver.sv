// Domain copy of the committed configuration.
module dpin_config_receiver #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             req,
  input  logic [WIDTH-1:0] committed,
  output logic             ack,
  output logic             armed,
  output logic [WIDTH-1:0] config_data,
  output logic             load,
  output logic             first_load,  // first load since this domain's reset
  output logic             config_valid
);

  logic capture;

  dpin_transfer_receiver u_receiver (
    .clk     (clk),
    .rst     (rst),
    .req     (req),
    .capture (capture),
    .ack     (ack),
    .armed   (armed)
  );

  // The sender holds the committed copy unchanged from before the request
  // rises until the acknowledge has been seen.
  always_ff @(posedge clk) begin
    if (rst) begin
      config_data <= RESET_VALUE;
      load <= 1'b0;
      first_load <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      load <= capture;
      first_load <= capture & ~config_valid;
      if (capture) begin
        config_data <= committed;
        config_valid <= 1'b1;
      end
    end
  end

endmodule
