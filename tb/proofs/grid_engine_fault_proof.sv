// A fault of the grid engine against the RTL: the faulty copy (grid_engine_fault) and
// the RTL take the same inputs, their cut SRAMs and word buffers answer alike, and every
// port, every SRAM pin that the macro reads and every word buffer pin must agree. The
// relation at the end carries the induction, and its last part holds only in reachable
// states, which the proof shows as well.
module grid_engine_fault_proof (
  input logic        clk,
  input logic        rst_n,
  input logic        test_enable,
  input logic        grid_start,
  input logic [7:0]  grid_tag,
  input logic        grid_fresh,
  input logic        grid_write,
  input logic [12:0] grid_p_last,
  input logic        grid_abort,
  input logic [7:0]  grid_abort_tag,
  input logic [9:0]  grid_abort_word,
  input logic        grid_abort_complete,
  input logic        lookup_valid,
  input logic        lookup_fresh,
  input logic [7:0]  lookup_tag,
  input logic [9:0]  lookup_word,
  input logic [2:0]  lookup_read_slot,
  input logic [2:0]  lookup_store_slot,
  input logic        lookup_pilot,
  input logic        lookup_last,
  input logic        ti_valid,
  input logic [11:0] pilot_h1_i,
  input logic [11:0] pilot_h1_q,
  input logic [11:0] pilot_h2_i,
  input logic [11:0] pilot_h2_q,
  input logic        pilot_provisional
);

  localparam logic [1:0] FREE = 2'd0;

  logic [23:0] gold_h1_new, gold_h1_old, gold_h2_new, gold_h2_old, gate_h1_new, gate_h1_old, gate_h2_new, gate_h2_old;
  logic [1:0]  gold_new_valid, gold_old_valid, gold_new_provisional, gate_new_valid, gate_old_valid, gate_new_provisional;
  logic        gold_busy, gate_busy;

  grid_engine gold (.*,
    .slot_h1_new (gold_h1_new), .slot_h1_old (gold_h1_old), .slot_h2_new (gold_h2_new), .slot_h2_old (gold_h2_old),
    .slot_new_valid (gold_new_valid), .slot_old_valid (gold_old_valid),
    .slot_new_provisional (gold_new_provisional), .grid_busy (gold_busy));

  grid_engine_fault gate (.*,
    .slot_h1_new (gate_h1_new), .slot_h1_old (gate_h1_old), .slot_h2_new (gate_h2_new), .slot_h2_old (gate_h2_old),
    .slot_new_valid (gate_new_valid), .slot_old_valid (gate_old_valid),
    .slot_new_provisional (gate_new_provisional), .grid_busy (gate_busy));

  // The cut macros and word buffers answer both copies alike
  always_comb begin
    assume (gold.g_sram[0].u_sram.rdata == gate.g_sram[0].u_sram.rdata);
    assume (gold.g_sram[1].u_sram.rdata == gate.g_sram[1].u_sram.rdata);
    assume (gold.g_sram[2].u_sram.rdata == gate.g_sram[2].u_sram.rdata);
    assume (gold.g_sram[3].u_sram.rdata == gate.g_sram[3].u_sram.rdata);
    assume (gold.g_sram[4].u_sram.rdata == gate.g_sram[4].u_sram.rdata);
    assume (gold.g_sram[5].u_sram.rdata == gate.g_sram[5].u_sram.rdata);
    assume (gold.g_sram[6].u_sram.rdata == gate.g_sram[6].u_sram.rdata);
    assume (gold.g_sram[7].u_sram.rdata == gate.g_sram[7].u_sram.rdata);
    assume (gold.g_buffer[0].u_buffer.words == gate.g_buffer[0].u_buffer.words);
    assume (gold.g_buffer[1].u_buffer.words == gate.g_buffer[1].u_buffer.words);
    assume (gold.g_buffer[2].u_buffer.words == gate.g_buffer[2].u_buffer.words);
  end

  // Ports of the unit
  always_comb begin
    assert ({gold_h1_new, gold_h1_old, gold_h2_new, gold_h2_old} == {gate_h1_new, gate_h1_old, gate_h2_new, gate_h2_old});
    assert ({gold_new_valid, gold_old_valid, gold_new_provisional} == {gate_new_valid, gate_old_valid, gate_new_provisional});
    assert (gold_busy == gate_busy);
  end

  // SRAM pins: address while enabled, write data while written
  for (genvar m = 0; m < 8; m++) begin : g_sram_pins
    always_comb begin
      assert (gold.g_sram[m].u_sram.ce == gate.g_sram[m].u_sram.ce);
      assert (gold.g_sram[m].u_sram.we == gate.g_sram[m].u_sram.we);
      assert (!gold.g_sram[m].u_sram.ce || gold.g_sram[m].u_sram.addr == gate.g_sram[m].u_sram.addr);
      assert (!(gold.g_sram[m].u_sram.ce && gold.g_sram[m].u_sram.we) ||
              gold.g_sram[m].u_sram.wdata == gate.g_sram[m].u_sram.wdata);
    end
  end

  // Word buffer inputs
  for (genvar b = 0; b < 3; b++) begin : g_buffer_pins
    always_comb begin
      assert (gold.g_buffer[b].u_buffer.pins == gate.g_buffer[b].u_buffer.pins);
    end
  end

  // The relation that carries the proof: every register alike, and a buffer's
  // tag, word, write flag and load flag alike while it is held
  always_comb begin
    assert ({gold.reader_active, gold.reader_fresh, gold.reader_write, gold.reader_tag, gold.reader_word,
             gold.reader_p_last, gold.reader_next_first} ==
            {gate.reader_active, gate.reader_fresh, gate.reader_write, gate.reader_tag, gate.reader_word,
             gate.reader_p_last, gate.reader_next_first});
    assert ({gold.write_queue[0], gold.write_queue[1], gold.write_queue[2], gold.write_count, gold.write_buffer} ==
            {gate.write_queue[0], gate.write_queue[1], gate.write_queue[2], gate.write_count, gate.write_buffer});
    assert ({gold.sram_ce, gold.sram_we} == {gate.sram_ce, gate.sram_we});
    assert ({gold.issued, gold.returning, gold.issued_bank, gold.issued_buffer, gold.issued_fresh,
             gold.returning_bank, gold.returning_buffer, gold.returning_fresh} ==
            {gate.issued, gate.returning, gate.issued_bank, gate.issued_buffer, gate.issued_fresh,
             gate.returning_bank, gate.returning_buffer, gate.returning_fresh});
    assert ({gold.select_valid, gold.select_fresh, gold.select_buffer, gold.select_slot} ==
            {gate.select_valid, gate.select_fresh, gate.select_buffer, gate.select_slot});
    assert ({gold.store_valid, gold.store_pilot, gold.store_last} == {gate.store_valid, gate.store_pilot, gate.store_last});
    for (int s = 0; s < 9; s++) begin
      assert ({gold.store_tag[s], gold.store_word[s], gold.store_slot[s]} ==
              {gate.store_tag[s], gate.store_word[s], gate.store_slot[s]});
    end
    assert ({gold.abort_valid, gold.abort_tag[0], gold.abort_tag[1], gold.abort_word[0], gold.abort_word[1],
             gold.abort_complete} ==
            {gate.abort_valid, gate.abort_tag[0], gate.abort_tag[1], gate.abort_word[0], gate.abort_word[1],
             gate.abort_complete});
    for (int k = 0; k < 4; k++) begin
      assert (!gold.sram_ce[k] || gold.sram_address[k] == gate.sram_address[k]);
    end
    // Reachable states only: buffer numbers in range, queued writes of queued buffers
    assert (gold.issued_buffer < 3 && gold.returning_buffer < 3 && gold.write_buffer < 3 && gold.select_buffer < 3);
    assert (gold.write_count == 2'(gold.state[0] == 2'd2) + 2'(gold.state[1] == 2'd2) + 2'(gold.state[2] == 2'd2));
    assert (gold.state[0] != 2'd3 && gold.state[1] != 2'd3 && gold.state[2] != 2'd3);
    for (int i = 0; i < 3; i++) begin
      assert (gold.write_queue[i] < 3);
      assert (i >= gold.write_count || gold.state[gold.write_queue[i]] == 2'd2);
      for (int j = i + 1; j < 3; j++) begin
        assert (j >= gold.write_count || gold.write_queue[i] != gold.write_queue[j]);
      end
    end
    for (int b = 0; b < 3; b++) begin
      assert ({gold.state[b], gold.buffer_pilots[b]} == {gate.state[b], gate.buffer_pilots[b]});
      assert (gold.state[b] == FREE ||
              {gold.buffer_tag[b], gold.buffer_word[b], gold.buffer_write[b], gold.buffer_loaded[b]} ==
              {gate.buffer_tag[b], gate.buffer_word[b], gate.buffer_write[b], gate.buffer_loaded[b]});
    end
  end

endmodule
