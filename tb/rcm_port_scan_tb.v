`timescale 1ns/1ps

module rcm_port_scan_tb;

  localparam integer SCAN_CHAINS = 16;

  reg                    clk = 1'b0;
  wire [SCAN_CHAINS-1:0] scan_in;
  wire [SCAN_CHAINS-1:0] scan_out;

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

  // shift clock at 100 MHz
  always #5 clk = !clk;

  rcm_port dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .reg_rst_n      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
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

  scan_shift_check #(.WIDTH(SCAN_CHAINS)) check (
    .clk      (clk),
    .scan_out (scan_out),
    .scan_in  (scan_in)
  );

endmodule
