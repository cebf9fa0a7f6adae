module rcm_hdr_ram (
  input  logic         clk,
  input  logic         wr_en,
  input  logic [5:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic         rd_en,
  input  logic [5:0]   rd_addr,
  output logic [127:0] rd_data
);

  fakeregfile_64x64 u_mem_lo (
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data[63:0])
  );

  fakeregfile_64x64 u_mem_hi (
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data[127:64])
  );

endmodule
