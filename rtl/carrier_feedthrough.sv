// Carrier bus register toward the instance above, with no reset
module carrier_feedthrough (
  input  logic        clk,
  input  logic [11:0] cbus_in_i,
  input  logic [11:0] cbus_in_q,
  input  logic [14:0] cbus_in_index,
  input  logic [2:0]  cbus_in_channel,
  input  logic        cbus_in_valid,
  input  logic        cbus_in_sos,
  input  logic        cbus_in_eos,
  input  logic [18:0] cbus_in_header,
  output logic [11:0] cbus_out_i,
  output logic [11:0] cbus_out_q,
  output logic [14:0] cbus_out_index,
  output logic [2:0]  cbus_out_channel,
  output logic        cbus_out_valid,
  output logic        cbus_out_sos,
  output logic        cbus_out_eos,
  output logic [18:0] cbus_out_header
);

  always_ff @(posedge clk) begin
    cbus_out_i <= cbus_in_i;
    cbus_out_q <= cbus_in_q;
    cbus_out_index <= cbus_in_index;
    cbus_out_channel <= cbus_in_channel;
    cbus_out_valid <= cbus_in_valid;
    cbus_out_sos <= cbus_in_sos;
    cbus_out_eos <= cbus_in_eos;
    cbus_out_header <= cbus_in_header;
  end

endmodule
