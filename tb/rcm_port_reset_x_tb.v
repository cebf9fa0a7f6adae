`timescale 1ns/1ps

module rcm_port_reset_x_tb;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          reg_rst_n = 1'b0;
  reg          skip_reset = 1'b0;
  integer      errors = 0;
  integer      cycle = 0;

  wire         crd_valid;
  wire [43:0]  crd_field;
  wire         hdr_valid;
  wire [1:0]   hdr_slice;
  wire [111:0] hdr_msg;
  wire         data_valid;
  wire [2:0]   data_tag;
  wire [511:0] data_line;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [15:0]  scan_out;

  always #0.4715 clk = !clk;

  rcm_port dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .scan_en        (1'b0),
    .scan_in        (16'b0),
    .scan_out       (scan_out),
    .flit_valid     (1'b0),
    .flit_sof       (1'b0),
    .flit_slot_kind (8'b0),
    .flit_data      (512'b0),
    .crd_valid      (crd_valid),
    .crd_field      (crd_field),
    .crd_take       (1'b0),
    .hdr_valid      (hdr_valid),
    .hdr_slice      (hdr_slice),
    .hdr_msg        (hdr_msg),
    .hdr_credit     (8'b0),
    .data_valid     (data_valid),
    .data_tag       (data_tag),
    .data_line      (data_line),
    .data_ready     (1'b1),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       (12'b0),
    .reg_wdata      (32'b0),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  always @(posedge clk)
    cycle = cycle + 1;

  // control outputs must be known
  task check_known;
    input [8*24-1:0] phase;
    begin
      if (^{crd_valid, hdr_valid, data_valid} === 1'bx) begin
        $display("FAIL %0s: crd_valid %b hdr_valid %b data_valid %b at cycle %0d",
                 phase, crd_valid, hdr_valid, data_valid, cycle);
        errors = errors + 1;
      end
      if (reg_ack !== 1'b0) begin
        $display("FAIL %0s: reg_ack %b at cycle %0d", phase, reg_ack, cycle);
        errors = errors + 1;
      end
    end
  endtask

  // nothing is offered while the core is in reset
  task check_quiet;
    input [8*24-1:0] phase;
    begin
      if ({crd_valid, hdr_valid, data_valid} !== 3'b000) begin
        $display("FAIL %0s: crd_valid %b hdr_valid %b data_valid %b in reset at cycle %0d",
                 phase, crd_valid, hdr_valid, data_valid, cycle);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    if ($test$plusargs("skip_reset"))
      skip_reset = 1'b1;

    // both resets from an unknown start
    if (skip_reset) begin
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
    end
    repeat (20) @(negedge clk);
    if (!skip_reset)
      check_quiet("both resets");
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    check_known("after both resets");

    // core reset alone, at its minimum length
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    check_quiet("core reset");
    rst_n = 1'b1;
    @(negedge clk);
    check_known("first cycle after core");
    repeat (8) @(negedge clk);
    check_known("after core reset");

    // register reset alone
    reg_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    reg_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    check_known("after register reset");

    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
