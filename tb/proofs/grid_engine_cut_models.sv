// Cut SRAM and word buffer of the grid engine for its fault proofs: outputs free,
// inputs gathered so that the proof can compare them
module grid_sram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);
  (* anyseq *) logic [255:0] free_rdata;
  assign rdata = free_rdata;
endmodule

module grid_buffer (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         load,
  input  logic         load_fresh,
  input  logic [254:0] load_h1,
  input  logic [254:0] load_h2,
  input  logic [4:0]   store,
  input  logic [23:0]  store_h1,
  input  logic [23:0]  store_h2,
  input  logic         store_provisional,
  output logic [254:0] word_h1,
  output logic [254:0] word_h2,
  output logic [4:0]   stored_provisional
);
  (* anyseq *) logic [514:0] free_words;
  logic [514:0] words;
  logic [563:0] pins;
  assign words = free_words;
  assign {word_h1, word_h2, stored_provisional} = words;
  assign pins = {load, load_fresh, load_h1, load_h2, store, store_h1, store_h2, store_provisional};
endmodule
