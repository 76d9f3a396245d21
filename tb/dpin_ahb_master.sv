`timescale 1ns/1ps

module dpin_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hresp
);
  import dpin_tb_pkg::*;

  ahb_op   queue[$];
  ahb_op   address_op;
  ahb_op   data_op;
  bit      ready_sampled;             // HREADY at the last rising edge
  bit      response_sampled;          // HRESP at the same edge
  logic [31:0] read_capture;
  longint  accesses;

  initial begin
    hsel             = 1'b0;
    haddr            = '0;
    htrans           = 2'b00;
    hwrite           = 1'b0;
    hsize            = 3'b010;
    hwdata           = '0;
    ready_sampled    = 1'b1;
    response_sampled = 1'b0;
    accesses         = 0;
  end

  // PIPELINE
  // Signals change on the falling edge and HREADY is read there, which is the value
  // the next rising edge samples; a transfer boundary is the rising edge with HREADY high.
  always @(negedge hclk) begin
    if (ready_sampled) begin
      if (data_op != null) begin
        if (!data_op.write) data_op.data = read_capture;
        data_op.error    = response_sampled;
        data_op.end_time = $realtime;
        data_op.done = 1'b1;
      end
      data_op    = address_op;
      address_op = (queue.size() > 0) ? queue.pop_front() : null;
    end else if (data_op != null) begin
      data_op.waits++;
    end

    if (address_op != null) begin
      hsel   = 1'b1;
      htrans = 2'b10;
      haddr  = address_op.addr;
      hwrite = address_op.write;
      hsize  = address_op.size;
    end else begin
      hsel   = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
    end
    if (data_op != null && data_op.write) hwdata = data_op.data;

    ready_sampled    = hready;
    response_sampled = hresp;
    read_capture     = hrdata;
  end

  // ACCESSES
  function automatic ahb_op post(bit write, logic [11:0] addr, logic [31:0] data,
                                 logic [2:0] size = 3'b010);
    ahb_op op = new();
    op.write = write;
    op.addr  = addr;
    op.data  = data;
    op.size  = size;
    queue.push_back(op);
    accesses++;
    return op;
  endfunction

  task automatic wait_done(ahb_op op);
    int cycles = 0;
    while (!op.done) begin
      @(posedge hclk);
      cycles++;
      if (cycles == 20000) begin
        fail($sformatf("AHB access to %03h never completed", op.addr));
        return;
      end
    end
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] data, output int waits);
    ahb_op op = post(1'b1, addr, data);
    wait_done(op);
    waits = op.waits;
  endtask

  task automatic read(logic [11:0] addr, output logic [31:0] data, output int waits);
    ahb_op op = post(1'b0, addr, '0);
    wait_done(op);
    data  = op.data;
    waits = op.waits;
  endtask

  // PROTOCOL CHECKS
  logic data_phase;
  logic data_phase_write;
  int   reset_edges = 0;

  // HREADYOUT comes from a flop with a synchronous reset, so it is judged only from the
  // second edge of a reset on.
  always @(posedge hclk) begin
    reset_edges <= hresetn ? 0 : reset_edges + 1;
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      data_phase       <= 1'b0;
      data_phase_write <= 1'b0;
    end else if (hready) begin
      data_phase       <= hsel && htrans[1];
      data_phase_write <= hsel && htrans[1] && hwrite;
    end
  end

  property response_okay;
    @(posedge hclk) disable iff (!hresetn) hresp == 1'b0;
  endproperty

  property ready_in_reset;
    @(posedge hclk) (!hresetn && reset_edges >= 2) |-> hready;
  endproperty

  property wait_only_in_data_phase;
    @(posedge hclk) disable iff (!hresetn) !hready |-> data_phase;
  endproperty

  property address_held_in_wait;
    @(posedge hclk) disable iff (!hresetn)
      (hsel && htrans[1] && !hready) |=> $stable({hsel, htrans, haddr, hwrite, hsize});
  endproperty

  property write_data_held_in_wait;
    @(posedge hclk) disable iff (!hresetn) (data_phase_write && !hready) |=> $stable(hwdata);
  endproperty

  property outputs_known;
    @(posedge hclk) disable iff (!hresetn) !$isunknown({hready, hresp});
  endproperty

  property read_data_known;
    @(posedge hclk) disable iff (!hresetn) (data_phase && !data_phase_write && hready) |->
      !$isunknown(hrdata);
  endproperty

  assert property (response_okay) else fail("HRESP is not OKAY");
  assert property (ready_in_reset) else fail("HREADYOUT low while hresetn is asserted");
  assert property (wait_only_in_data_phase) else fail("wait state without a transfer in its data phase");
  assert property (address_held_in_wait) else fail("master changed the address phase in a wait state");
  assert property (write_data_held_in_wait) else fail("master changed HWDATA in a wait state");
  assert property (outputs_known) else fail("HREADYOUT or HRESP unknown");
  assert property (read_data_known) else fail("HRDATA unknown at the end of a read");

endmodule
