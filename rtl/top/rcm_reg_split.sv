module rcm_reg_split
  import rcm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [15:0]                reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,

  output logic [NUM_PORTS-1:0]       port_req,
  output logic                       port_write,
  output logic [11:0]                port_addr,
  output logic [31:0]                port_wdata,
  input  logic [NUM_PORTS-1:0]       port_ack,
  input  logic [NUM_PORTS-1:0][31:0] port_rdata
);

  localparam int PORT_W = $clog2(NUM_PORTS);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ARM,
    WAIT,
    DONE
  } state_t;

  state_t               state;
  logic [PORT_W-1:0]    target;
  logic [NUM_PORTS-1:0] ack_seen;
  logic [31:0]          scratch;
  logic [15:0]          request_addr;
  logic [3:0]           select;
  logic [11:0]          offset;
  logic                 to_port;
  logic                 top_select;
  logic                 scratch_write;
  logic [31:0]          top_rdata;

  rcm_sync #(
    .WIDTH (NUM_PORTS)
  ) u_ack_sync (
    .clk (clk),
    .d   (port_ack),
    .q   (ack_seen)
  );

  // decode
  // the access is decoded from the request captured in IDLE
  assign select  = request_addr[15:12];
  assign offset  = request_addr[11:0];
  assign to_port = select < 4'(NUM_PORTS);

  assign top_select    = select == 4'(NUM_PORTS);
  assign scratch_write = top_select && offset == 12'h001 && port_write;
  assign top_rdata     = !top_select                       ? ERROR_VALUE :
                         offset == 12'h000 && !port_write  ? TOP_ID :
                         offset == 12'h001 && port_write   ? 32'h0 :
                         offset == 12'h001                 ? scratch :
                                                             ERROR_VALUE;

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= IDLE;
      reg_ack  <= 1'b0;
      port_req <= '0;
      scratch  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (to_port) begin
            state <= ARM;
          end else begin
            state   <= DONE;
            reg_ack <= 1'b1;
          end
          if (scratch_write) begin
            scratch <= port_wdata;
          end
        end
        ARM: begin
          // the previous access to this partition may still hold its ack
          if (!ack_seen[target]) begin
            state            <= WAIT;
            port_req[target] <= 1'b1;
          end
        end
        WAIT: begin
          if (ack_seen[target]) begin
            state    <= DONE;
            reg_ack  <= 1'b1;
            port_req <= '0;
          end
        end
        default: begin
          if (!reg_req) begin
            state   <= IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // request and partition bus, captured at the request and held while it is up
  always_ff @(posedge clk) begin
    if (state == IDLE && reg_req) begin
      request_addr <= reg_addr;
      port_write   <= reg_write;
      port_wdata   <= reg_wdata;
    end
  end

  assign target    = select[PORT_W-1:0];
  assign port_addr = offset;

  // read data, captured with the synchronized ack while the partition holds it
  always_ff @(posedge clk) begin
    if (state == DECODE && !to_port) begin
      reg_rdata <= top_rdata;
    end
    if (state == WAIT && ack_seen[target]) begin
      reg_rdata <= port_rdata[target];
    end
  end

endmodule
