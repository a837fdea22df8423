// One grid word of each transmitter, held from its read to its write-back.
// The E_new fields, valid bits and provisional bits load only from the SRAM.
// A pilot slot keeps the separator's new estimate in its E_old field, with the
// estimate's provisional flag beside it, until the write-back swaps the two
// fields, so every E_old field has a clock gate of its own.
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

  logic [23:0] new_h1 [5];
  logic [23:0] new_h2 [5];
  logic [9:0]  valid_h1, valid_h2;
  logic [4:0]  provisional_h1, provisional_h2;

  // E_new fields and flags

  logic load_clk;

  clock_gate u_load_gate (
    .clk_in      (clk),
    .enable      (load),
    .test_enable (test_enable),
    .clk_out     (load_clk)
  );

  always_ff @(posedge load_clk) begin
    for (int j = 0; j < 5; j++) begin
      new_h1[j] <= load_h1[48*j +: 24];
      new_h2[j] <= load_h2[48*j +: 24];
    end
    // A fresh symbol reads every entry as invalid
    valid_h1 <= load_h1[249:240] & {10{!load_fresh}};
    valid_h2 <= load_h2[249:240] & {10{!load_fresh}};
    provisional_h1 <= load_h1[254:250] & {5{!load_fresh}};
    provisional_h2 <= load_h2[254:250] & {5{!load_fresh}};
  end

  // E_old fields, one gate per slot

  for (genvar j = 0; j < 5; j++) begin : g_slot
    logic        slot_clk;
    logic [23:0] old_h1, old_h2;
    logic        held_provisional;

    // A fresh word may arrive after the first new estimate, which it must
    // not overwrite
    clock_gate u_slot_gate (
      .clk_in      (clk),
      .enable      ((load && !load_fresh) || store[j]),
      .test_enable (test_enable),
      .clk_out     (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      old_h1 <= store[j] ? store_h1 : load_h1[48*j+24 +: 24];
      old_h2 <= store[j] ? store_h2 : load_h2[48*j+24 +: 24];
      held_provisional <= store[j] && store_provisional;
    end

    assign word_h1[48*j +: 48] = {old_h1, new_h1[j]};
    assign word_h2[48*j +: 48] = {old_h2, new_h2[j]};
    assign stored_provisional[j] = held_provisional;
  end

  assign word_h1[254:240] = {provisional_h1, valid_h1};
  assign word_h2[254:240] = {provisional_h2, valid_h2};

endmodule
