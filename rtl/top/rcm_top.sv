module rcm_top
  import rcm_pkg::*;
(
  input  logic                       clk,
  input  logic                       ring_clk,
  input  logic                       reg_clk,
  input  logic                       rst_n,
  input  logic                       ring_rst_n,
  input  logic                       reg_rst_n,

  input  logic                       scan_en,
  // the top's own chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ALL_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ALL_SCAN_CHAINS-1:0] scan_out,

  input  logic                       flit0_valid,
  input  logic                       flit0_sof,
  input  logic [7:0]                 flit0_slot_kind,
  input  logic [BEAT_W-1:0]          flit0_data,
  input  logic                       flit1_valid,
  input  logic                       flit1_sof,
  input  logic [7:0]                 flit1_slot_kind,
  input  logic [BEAT_W-1:0]          flit1_data,
  input  logic                       flit2_valid,
  input  logic                       flit2_sof,
  input  logic [7:0]                 flit2_slot_kind,
  input  logic [BEAT_W-1:0]          flit2_data,
  input  logic                       flit3_valid,
  input  logic                       flit3_sof,
  input  logic [7:0]                 flit3_slot_kind,
  input  logic [BEAT_W-1:0]          flit3_data,
  input  logic                       flit4_valid,
  input  logic                       flit4_sof,
  input  logic [7:0]                 flit4_slot_kind,
  input  logic [BEAT_W-1:0]          flit4_data,
  input  logic                       flit5_valid,
  input  logic                       flit5_sof,
  input  logic [7:0]                 flit5_slot_kind,
  input  logic [BEAT_W-1:0]          flit5_data,
  input  logic                       flit6_valid,
  input  logic                       flit6_sof,
  input  logic [7:0]                 flit6_slot_kind,
  input  logic [BEAT_W-1:0]          flit6_data,
  input  logic                       flit7_valid,
  input  logic                       flit7_sof,
  input  logic [7:0]                 flit7_slot_kind,
  input  logic [BEAT_W-1:0]          flit7_data,

  output logic                       crd0_valid,
  output logic [CRD_FIELD_W-1:0]     crd0_field,
  input  logic                       crd0_take,
  output logic                       crd1_valid,
  output logic [CRD_FIELD_W-1:0]     crd1_field,
  input  logic                       crd1_take,
  output logic                       crd2_valid,
  output logic [CRD_FIELD_W-1:0]     crd2_field,
  input  logic                       crd2_take,
  output logic                       crd3_valid,
  output logic [CRD_FIELD_W-1:0]     crd3_field,
  input  logic                       crd3_take,
  output logic                       crd4_valid,
  output logic [CRD_FIELD_W-1:0]     crd4_field,
  input  logic                       crd4_take,
  output logic                       crd5_valid,
  output logic [CRD_FIELD_W-1:0]     crd5_field,
  input  logic                       crd5_take,
  output logic                       crd6_valid,
  output logic [CRD_FIELD_W-1:0]     crd6_field,
  input  logic                       crd6_take,
  output logic                       crd7_valid,
  output logic [CRD_FIELD_W-1:0]     crd7_field,
  input  logic                       crd7_take,

  output logic                       data0_valid,
  output logic [DATA_TAG_W-1:0]      data0_tag,
  output logic [BEAT_W-1:0]          data0_line,
  input  logic                       data0_ready,
  output logic                       data1_valid,
  output logic [DATA_TAG_W-1:0]      data1_tag,
  output logic [BEAT_W-1:0]          data1_line,
  input  logic                       data1_ready,
  output logic                       data2_valid,
  output logic [DATA_TAG_W-1:0]      data2_tag,
  output logic [BEAT_W-1:0]          data2_line,
  input  logic                       data2_ready,
  output logic                       data3_valid,
  output logic [DATA_TAG_W-1:0]      data3_tag,
  output logic [BEAT_W-1:0]          data3_line,
  input  logic                       data3_ready,
  output logic                       data4_valid,
  output logic [DATA_TAG_W-1:0]      data4_tag,
  output logic [BEAT_W-1:0]          data4_line,
  input  logic                       data4_ready,
  output logic                       data5_valid,
  output logic [DATA_TAG_W-1:0]      data5_tag,
  output logic [BEAT_W-1:0]          data5_line,
  input  logic                       data5_ready,
  output logic                       data6_valid,
  output logic [DATA_TAG_W-1:0]      data6_tag,
  output logic [BEAT_W-1:0]          data6_line,
  input  logic                       data6_ready,
  output logic                       data7_valid,
  output logic [DATA_TAG_W-1:0]      data7_tag,
  output logic [BEAT_W-1:0]          data7_line,
  input  logic                       data7_ready,

  output logic [1:0]                 hdr0_valid,
  output logic [2*LANE_W-1:0]        hdr0_msg,
  input  logic [1:0]                 hdr0_ready,
  output logic [1:0]                 hdr1_valid,
  output logic [2*LANE_W-1:0]        hdr1_msg,
  input  logic [1:0]                 hdr1_ready,
  output logic [1:0]                 hdr2_valid,
  output logic [2*LANE_W-1:0]        hdr2_msg,
  input  logic [1:0]                 hdr2_ready,
  output logic [1:0]                 hdr3_valid,
  output logic [2*LANE_W-1:0]        hdr3_msg,
  input  logic [1:0]                 hdr3_ready,

  input  logic                       ring_in_valid,
  input  logic [BEAT_W-1:0]          ring_in_data,
  output logic                       ring_out_valid,
  output logic [BEAT_W-1:0]          ring_out_data,

  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [15:0]                reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata
);

  logic [NUM_PORTS+NUM_SLICES-1:0]         core_reset_n;
  logic [1:0]                              ring_reset_n;
  logic                                    reg_reset_n;

  logic [NUM_PORTS-1:0]                    port_hdr_valid;
  logic [NUM_PORTS-1:0][1:0]               port_hdr_slice;
  logic [NUM_PORTS-1:0][MSG_W-1:0]         port_hdr_msg;
  logic [NUM_PORTS-1:0][2*NUM_SLICES-1:0]  port_hdr_credit;
  logic [NUM_SLICES-1:0][1:0]              slice_hdr_valid;
  logic [NUM_SLICES-1:0][2*LANE_W-1:0]     slice_hdr_msg;
  logic [NUM_SLICES-1:0][1:0]              slice_hdr_ready;

  logic [NUM_PORTS-1:0]                    port_reg_req;
  logic                                    port_reg_write;
  logic [11:0]                             port_reg_addr;
  logic [31:0]                             port_reg_wdata;
  logic [NUM_PORTS-1:0]                    port_reg_ack;
  logic [NUM_PORTS-1:0][31:0]              port_reg_rdata;

  // reset pipelines
  rcm_reset_pipe #(
    .COPIES (NUM_PORTS + NUM_SLICES)
  ) u_rst_core (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_n    (core_reset_n)
  );

  // one copy next to each ring stage, 1,100 um apart
  rcm_reset_pipe #(
    .COPIES (2)
  ) u_rst_ring (
    .clk        (ring_clk),
    .reset_in_n (ring_rst_n),
    .reset_n    (ring_reset_n)
  );

  rcm_reset_pipe #(
    .COPIES (1)
  ) u_rst_reg (
    .clk        (reg_clk),
    .reset_in_n (reg_rst_n),
    .reset_n    (reg_reset_n)
  );

  // partitions

  rcm_port u_port0 (
    .clk            (clk),
    .rst_n          (core_reset_n[0]),
    .reg_rst_n      (reg_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:0]),
    .scan_out       (scan_out[15:0]),
    .flit_valid     (flit0_valid),
    .flit_sof       (flit0_sof),
    .flit_slot_kind (flit0_slot_kind),
    .flit_data      (flit0_data),
    .crd_valid      (crd0_valid),
    .crd_field      (crd0_field),
    .crd_take       (crd0_take),
    .hdr_valid      (port_hdr_valid[0]),
    .hdr_slice      (port_hdr_slice[0]),
    .hdr_msg        (port_hdr_msg[0]),
    .hdr_credit     (port_hdr_credit[0]),
    .data_valid     (data0_valid),
    .data_tag       (data0_tag),
    .data_line      (data0_line),
    .data_ready     (data0_ready),
    .reg_req        (port_reg_req[0]),
    .reg_write      (port_reg_write),
    .reg_addr       (port_reg_addr),
    .reg_wdata      (port_reg_wdata),
    .reg_ack        (port_reg_ack[0]),
    .reg_rdata      (port_reg_rdata[0])
  );

  rcm_port u_port1 (
    .clk            (clk),
    .rst_n          (core_reset_n[1]),
    .reg_rst_n      (reg_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:16]),
    .scan_out       (scan_out[31:16]),
    .flit_valid     (flit1_valid),
    .flit_sof       (flit1_sof),
    .flit_slot_kind (flit1_slot_kind),
    .flit_data      (flit1_data),
    .crd_valid      (crd1_valid),
    .crd_field      (crd1_field),
    .crd_take       (crd1_take),
    .hdr_valid      (port_hdr_valid[1]),
    .hdr_slice      (port_hdr_slice[1]),
    .hdr_msg        (port_hdr_msg[1]),
    .hdr_credit     (port_hdr_credit[1]),
    .data_valid     (data1_valid),
    .data_tag       (data1_tag),
    .data_line      (data1_line),
    .data_ready     (data1_ready),
    .reg_req        (port_reg_req[1]),
    .reg_write      (port_reg_write),
    .reg_addr       (port_reg_addr),
    .reg_wdata      (port_reg_wdata),
    .reg_ack        (port_reg_ack[1]),
    .reg_rdata      (port_reg_rdata[1])
  );

  rcm_port u_port2 (
    .clk            (clk),
    .rst_n          (core_reset_n[2]),
    .reg_rst_n      (reg_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:32]),
    .scan_out       (scan_out[47:32]),
    .flit_valid     (flit2_valid),
    .flit_sof       (flit2_sof),
    .flit_slot_kind (flit2_slot_kind),
    .flit_data      (flit2_data),
    .crd_valid      (crd2_valid),
    .crd_field      (crd2_field),
    .crd_take       (crd2_take),
    .hdr_valid      (port_hdr_valid[2]),
    .hdr_slice      (port_hdr_slice[2]),
    .hdr_msg        (port_hdr_msg[2]),
    .hdr_credit     (port_hdr_credit[2]),
    .data_valid     (data2_valid),
    .data_tag       (data2_tag),
    .data_line      (data2_line),
    .data_ready     (data2_ready),
    .reg_req        (port_reg_req[2]),
    .reg_write      (port_reg_write),
    .reg_addr       (port_reg_addr),
    .reg_wdata      (port_reg_wdata),
    .reg_ack        (port_reg_ack[2]),
    .reg_rdata      (port_reg_rdata[2])
  );

  rcm_port u_port3 (
    .clk            (clk),
    .rst_n          (core_reset_n[3]),
    .reg_rst_n      (reg_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[63:48]),
    .scan_out       (scan_out[63:48]),
    .flit_valid     (flit3_valid),
    .flit_sof       (flit3_sof),
    .flit_slot_kind (flit3_slot_kind),
    .flit_data      (flit3_data),
    .crd_valid      (crd3_valid),
    .crd_field      (crd3_field),
    .crd_take       (crd3_take),
    .hdr_valid      (port_hdr_valid[3]),
    .hdr_slice      (port_hdr_slice[3]),
    .hdr_msg        (port_hdr_msg[3]),
    .hdr_credit     (port_hdr_credit[3]),
    .data_valid     (data3_valid),
    .data_tag       (data3_tag),
    .data_line      (data3_line),
    .data_ready     (data3_ready),
    .reg_req        (port_reg_req[3]),
    .reg_write      (port_reg_write),
    .reg_addr       (port_reg_addr),
    .reg_wdata      (port_reg_wdata),
    .reg_ack        (port_reg_ack[3]),
    .reg_rdata      (port_reg_rdata[3])
  );

  rcm_port u_port4 (
    .clk            (clk),
    .rst_n          (core_reset_n[4]),
    .reg_rst_n      (reg_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[79:64]),
    .scan_out       (scan_out[79:64]),
    .flit_valid     (flit4_valid),
    .flit_sof       (flit4_sof),
    .flit_slot_kind (flit4_slot_kind),
    .flit_data      (flit4_data),
    .crd_valid      (crd4_valid),
    .crd_field      (crd4_field),
    .crd_take       (crd4_take),
    .hdr_valid      (port_hdr_valid[4]),
    .hdr_slice      (port_hdr_slice[4]),
    .hdr_msg        (port_hdr_msg[4]),
    .hdr_credit     (port_hdr_credit[4]),
    .data_valid     (data4_valid),
    .data_tag       (data4_tag),
    .data_line      (data4_line),
    .data_ready     (data4_ready),
    .reg_req        (port_reg_req[4]),
    .reg_write      (port_reg_write),
    .reg_addr       (port_reg_addr),
    .reg_wdata      (port_reg_wdata),
    .reg_ack        (port_reg_ack[4]),
    .reg_rdata      (port_reg_rdata[4])
  );

  rcm_port u_port5 (
    .clk            (clk),
    .rst_n          (core_reset_n[5]),
    .reg_rst_n      (reg_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[95:80]),
    .scan_out       (scan_out[95:80]),
    .flit_valid     (flit5_valid),
    .flit_sof       (flit5_sof),
    .flit_slot_kind (flit5_slot_kind),
    .flit_data      (flit5_data),
    .crd_valid      (crd5_valid),
    .crd_field      (crd5_field),
    .crd_take       (crd5_take),
    .hdr_valid      (port_hdr_valid[5]),
    .hdr_slice      (port_hdr_slice[5]),
    .hdr_msg        (port_hdr_msg[5]),
    .hdr_credit     (port_hdr_credit[5]),
    .data_valid     (data5_valid),
    .data_tag       (data5_tag),
    .data_line      (data5_line),
    .data_ready     (data5_ready),
    .reg_req        (port_reg_req[5]),
    .reg_write      (port_reg_write),
    .reg_addr       (port_reg_addr),
    .reg_wdata      (port_reg_wdata),
    .reg_ack        (port_reg_ack[5]),
    .reg_rdata      (port_reg_rdata[5])
  );

  rcm_port u_port6 (
    .clk            (clk),
    .rst_n          (core_reset_n[6]),
    .reg_rst_n      (reg_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[111:96]),
    .scan_out       (scan_out[111:96]),
    .flit_valid     (flit6_valid),
    .flit_sof       (flit6_sof),
    .flit_slot_kind (flit6_slot_kind),
    .flit_data      (flit6_data),
    .crd_valid      (crd6_valid),
    .crd_field      (crd6_field),
    .crd_take       (crd6_take),
    .hdr_valid      (port_hdr_valid[6]),
    .hdr_slice      (port_hdr_slice[6]),
    .hdr_msg        (port_hdr_msg[6]),
    .hdr_credit     (port_hdr_credit[6]),
    .data_valid     (data6_valid),
    .data_tag       (data6_tag),
    .data_line      (data6_line),
    .data_ready     (data6_ready),
    .reg_req        (port_reg_req[6]),
    .reg_write      (port_reg_write),
    .reg_addr       (port_reg_addr),
    .reg_wdata      (port_reg_wdata),
    .reg_ack        (port_reg_ack[6]),
    .reg_rdata      (port_reg_rdata[6])
  );

  rcm_port u_port7 (
    .clk            (clk),
    .rst_n          (core_reset_n[7]),
    .reg_rst_n      (reg_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[127:112]),
    .scan_out       (scan_out[127:112]),
    .flit_valid     (flit7_valid),
    .flit_sof       (flit7_sof),
    .flit_slot_kind (flit7_slot_kind),
    .flit_data      (flit7_data),
    .crd_valid      (crd7_valid),
    .crd_field      (crd7_field),
    .crd_take       (crd7_take),
    .hdr_valid      (port_hdr_valid[7]),
    .hdr_slice      (port_hdr_slice[7]),
    .hdr_msg        (port_hdr_msg[7]),
    .hdr_credit     (port_hdr_credit[7]),
    .data_valid     (data7_valid),
    .data_tag       (data7_tag),
    .data_line      (data7_line),
    .data_ready     (data7_ready),
    .reg_req        (port_reg_req[7]),
    .reg_write      (port_reg_write),
    .reg_addr       (port_reg_addr),
    .reg_wdata      (port_reg_wdata),
    .reg_ack        (port_reg_ack[7]),
    .reg_rdata      (port_reg_rdata[7])
  );

  assign scan_out[ALL_SCAN_CHAINS-1:NUM_PORTS*SCAN_CHAINS] = '0;

  // header crossbar
  rcm_xbar u_xbar (
    .clk             (clk),
    .input_rst_n     (core_reset_n[NUM_PORTS-1:0]),
    .slice_rst_n     (core_reset_n[NUM_PORTS+NUM_SLICES-1:NUM_PORTS]),
    .scan_en         (scan_en),
    .port_hdr_valid  (port_hdr_valid),
    .port_hdr_slice  (port_hdr_slice),
    .port_hdr_msg    (port_hdr_msg),
    .port_hdr_credit (port_hdr_credit),
    .hdr_valid       (slice_hdr_valid),
    .hdr_msg         (slice_hdr_msg),
    .hdr_ready       (slice_hdr_ready)
  );

  assign hdr0_valid         = slice_hdr_valid[0];
  assign hdr0_msg           = slice_hdr_msg[0];
  assign slice_hdr_ready[0] = hdr0_ready;

  assign hdr1_valid         = slice_hdr_valid[1];
  assign hdr1_msg           = slice_hdr_msg[1];
  assign slice_hdr_ready[1] = hdr1_ready;

  assign hdr2_valid         = slice_hdr_valid[2];
  assign hdr2_msg           = slice_hdr_msg[2];
  assign slice_hdr_ready[2] = hdr2_ready;

  assign hdr3_valid         = slice_hdr_valid[3];
  assign hdr3_msg           = slice_hdr_msg[3];
  assign slice_hdr_ready[3] = hdr3_ready;

  // register splitter
  rcm_reg_split u_reg_split (
    .clk        (reg_clk),
    .rst_n      (reg_reset_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .port_req   (port_reg_req),
    .port_write (port_reg_write),
    .port_addr  (port_reg_addr),
    .port_wdata (port_reg_wdata),
    .port_ack   (port_reg_ack),
    .port_rdata (port_reg_rdata)
  );

  // fabric ring
  rcm_ring u_ring (
    .clk       (ring_clk),
    .rst_n     (ring_reset_n),
    .scan_en   (scan_en),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

endmodule
