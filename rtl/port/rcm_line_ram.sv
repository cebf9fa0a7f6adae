module rcm_line_ram (
  input  logic              clk,
  input  logic [3:0]        wr_en,
  input  logic [3:0][6:0]   wr_addr,
  input  logic [3:0][127:0] wr_data,
  input  logic              rd_en,
  input  logic [6:0]        rd_addr,
  output logic [511:0]      rd_data
);

  // macros 2k and 2k+1 hold chunk position k

  fakeregfile_128x64 u_mem0 (
    .wclk      (clk),
    .wen_in    (wr_en[0]),
    .waddr_in  (wr_addr[0]),
    .wdata_in  (wr_data[0][63:0]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data[63:0])
  );

  fakeregfile_128x64 u_mem1 (
    .wclk      (clk),
    .wen_in    (wr_en[0]),
    .waddr_in  (wr_addr[0]),
    .wdata_in  (wr_data[0][127:64]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data[127:64])
  );

  fakeregfile_128x64 u_mem2 (
    .wclk      (clk),
    .wen_in    (wr_en[1]),
    .waddr_in  (wr_addr[1]),
    .wdata_in  (wr_data[1][63:0]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data[191:128])
  );

  fakeregfile_128x64 u_mem3 (
    .wclk      (clk),
    .wen_in    (wr_en[1]),
    .waddr_in  (wr_addr[1]),
    .wdata_in  (wr_data[1][127:64]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data[255:192])
  );

  fakeregfile_128x64 u_mem4 (
    .wclk      (clk),
    .wen_in    (wr_en[2]),
    .waddr_in  (wr_addr[2]),
    .wdata_in  (wr_data[2][63:0]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data[319:256])
  );

  fakeregfile_128x64 u_mem5 (
    .wclk      (clk),
    .wen_in    (wr_en[2]),
    .waddr_in  (wr_addr[2]),
    .wdata_in  (wr_data[2][127:64]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data[383:320])
  );

  fakeregfile_128x64 u_mem6 (
    .wclk      (clk),
    .wen_in    (wr_en[3]),
    .waddr_in  (wr_addr[3]),
    .wdata_in  (wr_data[3][63:0]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data[447:384])
  );

  fakeregfile_128x64 u_mem7 (
    .wclk      (clk),
    .wen_in    (wr_en[3]),
    .waddr_in  (wr_addr[3]),
    .wdata_in  (wr_data[3][127:64]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data[511:448])
  );

endmodule
