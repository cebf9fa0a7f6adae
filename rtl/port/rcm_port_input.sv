module rcm_port_input
  import rcm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_enabled,

  input  logic              flit_valid,
  input  logic [7:0]        flit_slot_kind,
  input  logic [BEAT_W-1:0] flit_data,

  output logic              beat_valid,
  output logic [7:0]        beat_slot_kind,
  output logic [BEAT_W-1:0] beat_data,
  output logic              beat_drop
);

  // beat control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_drop <= 1'b0;
      beat_slot_kind <= '0;
    end else begin
      beat_valid <= flit_valid && port_enabled;
      beat_drop <= flit_valid && !port_enabled;
      beat_slot_kind <= flit_slot_kind;
    end
  end

  // the beat itself is qualified by beat_valid, so it loads every cycle without reset
  always_ff @(posedge clk) begin
    beat_data <= flit_data;
  end

endmodule
