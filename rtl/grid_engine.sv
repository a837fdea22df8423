// Grid engine: keeps the two newest estimates of every pilot-bearing carrier in
// eight single-port SRAMs, word w of transmitter t in SRAM 4t + (w mod 4) at
// address w / 4. A symbol reads its words in order into three word buffers
// ahead of its carriers, the time interpolator reads one slot per carrier from
// them, and the separator's new estimates go back into the pilot slots. Once a
// word's last carrier has passed, a data symbol writes it back and a P2 or
// frame closing symbol drops it. A read has priority over a write to the same
// SRAM, and the finished word waits in its buffer until its SRAM is free.
//
// Three buffers are enough. A word is written 14 cycles after its last carrier
// entered the time interpolator. A symbol that does not read fresh follows a
// symbol without error that ended at least one cycle before, so only that
// symbol's last two words can still be held, and word 0 finds a buffer.
// Buffers are written in word order, so such a symbol reads no further than its
// word 1 (address 0) until the last words of the one before, word 6 or higher,
// are written, and no read can return a stale word. A fresh symbol ignores what
// it reads. After a run of short symbols cut by errors its words may get their
// buffers a few cycles late, so a carrier finds its buffer again by tag and
// word when its new estimate comes back.
module grid_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        grid_start,
  input  logic [7:0]  grid_tag,
  input  logic        grid_fresh,
  input  logic        grid_write,
  input  logic [12:0] grid_p_last,
  input  logic        grid_abort,
  input  logic [7:0]  grid_abort_tag,
  input  logic [9:0]  grid_abort_word,
  input  logic        grid_abort_complete,

  input  logic        lookup_valid,
  input  logic        lookup_fresh,
  input  logic [7:0]  lookup_tag,
  input  logic [9:0]  lookup_word,
  input  logic [2:0]  lookup_read_slot,
  input  logic [2:0]  lookup_store_slot,
  input  logic        lookup_pilot,
  input  logic        lookup_last,

  output logic [23:0] slot_h1_new,
  output logic [23:0] slot_h1_old,
  output logic [23:0] slot_h2_new,
  output logic [23:0] slot_h2_old,
  output logic [1:0]  slot_new_valid,
  output logic [1:0]  slot_old_valid,
  output logic [1:0]  slot_new_provisional,

  input  logic        ti_valid,
  input  logic [11:0] pilot_h1_i,
  input  logic [11:0] pilot_h1_q,
  input  logic [11:0] pilot_h2_i,
  input  logic [11:0] pilot_h2_q,
  input  logic        pilot_provisional,

  output logic        grid_busy
);

  localparam int BUFFERS = 3;

  // A lookup at edge L + 3 meets its separator output at edge L + 12
  localparam int STORE_DELAY = 9;

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] QUEUED = 2'd2;

  // Buffer bookkeeping

  logic [1:0] state [BUFFERS];
  logic [7:0] buffer_tag [BUFFERS];
  logic [9:0] buffer_word [BUFFERS];
  logic       buffer_write [BUFFERS];
  logic [4:0] buffer_pilots [BUFFERS];
  logic       buffer_loaded [BUFFERS];

  logic [254:0] buffer_h1 [BUFFERS];
  logic [254:0] buffer_h2 [BUFFERS];
  logic [4:0]   buffer_provisional [BUFFERS];

  // Reader

  logic        reader_active, reader_fresh, reader_write;
  logic [7:0]  reader_tag;
  logic [9:0]  reader_word;
  logic [12:0] reader_p_last, reader_next_first;

  logic        reader_stopped, want;
  logic [7:0]  want_tag;
  logic [9:0]  want_word;
  logic        want_fresh, want_write;

  assign reader_stopped = grid_abort && grid_abort_tag == reader_tag;
  assign want = grid_start || (reader_active && !reader_stopped);
  assign want_tag = grid_start ? grid_tag : reader_tag;
  assign want_word = grid_start ? 10'd0 : reader_word;
  assign want_fresh = grid_start ? grid_fresh : reader_fresh;
  assign want_write = grid_start ? grid_write : reader_write;

  // Read-ahead words of an aborted symbol go at once, since no carrier will
  // ask for them. The word of its last carrier goes two cycles later, after
  // that carrier's lookup, unless the carrier finishes it. A freed buffer is
  // taken from the next cycle on, which only a fresh symbol can notice.

  logic [BUFFERS-1:0] early_drop, free;
  logic               any_free, issue;
  logic [1:0]         allocate;

  always_comb begin
    any_free = 1'b0;
    allocate = 2'd0;
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      early_drop[b] = grid_abort && state[b] == BUSY && buffer_tag[b] == grid_abort_tag &&
                      buffer_word[b] > grid_abort_word;
      free[b] = state[b] == FREE;
      if (free[b]) begin
        any_free = 1'b1;
        allocate = 2'(b);
      end
    end
  end

  assign issue = want && any_free;

  // reader_next_first is the first carrier of the word after reader_word.
  // P_last is 35 or more, so word 1 is always wanted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
    end else if (grid_start) begin
      reader_active <= 1'b1;
    end else if (issue) begin
      reader_active <= (reader_next_first <= reader_p_last);
    end else if (reader_stopped) begin
      reader_active <= 1'b0;
    end
    if (grid_start) begin
      reader_word <= issue ? 10'd1 : 10'd0;
      reader_next_first <= issue ? 13'd10 : 13'd5;
    end else if (issue) begin
      reader_word <= reader_word + 10'd1;
      reader_next_first <= reader_next_first + 13'd5;
    end
    if (grid_start) begin
      reader_tag <= grid_tag;
      reader_p_last <= grid_p_last;
      reader_fresh <= grid_fresh;
      reader_write <= grid_write;
    end
  end

  // Write queue, in the order the words finished

  logic [1:0] write_queue [BUFFERS];
  logic [1:0] write_count;
  logic [1:0] head;
  logic [9:0] head_word;
  logic       write_go;

  assign head = write_queue[0];
  assign head_word = head == 2'd2 ? buffer_word[2] :
                     head == 2'd1 ? buffer_word[1] : buffer_word[0];
  assign write_go = write_count != 2'd0 && !(issue && want_word[1:0] == head_word[1:0]);

  // SRAM control

  logic [3:0] sram_ce, sram_we;
  logic [7:0] sram_address [4];
  logic [1:0] write_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= '0;
      sram_we <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        sram_ce[b] <= (issue && want_word[1:0] == 2'(b)) ||
                      (write_go && head_word[1:0] == 2'(b));
        sram_we[b] <= write_go && head_word[1:0] == 2'(b);
      end
    end
    for (int b = 0; b < 4; b++) begin
      sram_address[b] <= (issue && want_word[1:0] == 2'(b)) ? want_word[9:2] : head_word[9:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_buffer <= 2'd0;
    end else begin
      write_buffer <= head;
    end
  end

  // Write-back word: a pilot slot holds the new estimate in its E_old field.
  // A provisional E_new moves to E_old as invalid.

  function automatic logic [255:0] write_back(input logic [254:0] word,
                                              input logic [4:0] pilots,
                                              input logic [4:0] provisional);
    logic [255:0] result;
    result = {1'b0, word};
    for (int j = 0; j < 5; j++) begin
      if (pilots[j]) begin
        result[48*j +: 24] = word[48*j+24 +: 24];
        result[48*j+24 +: 24] = word[48*j +: 24];
        result[240+2*j] = 1'b1;
        result[241+2*j] = word[240+2*j] && !word[250+j];
        result[250+j] = provisional[j];
      end
    end
    return result;
  endfunction

  logic [254:0] written_h1, written_h2;
  logic [4:0]   written_pilots, written_provisional;
  logic [255:0] write_h1, write_h2;

  always_comb begin
    case (write_buffer)
      2'd1: begin
        {written_h1, written_h2} = {buffer_h1[1], buffer_h2[1]};
        {written_pilots, written_provisional} = {buffer_pilots[1], buffer_provisional[1]};
      end
      2'd2: begin
        {written_h1, written_h2} = {buffer_h1[2], buffer_h2[2]};
        {written_pilots, written_provisional} = {buffer_pilots[2], buffer_provisional[2]};
      end
      default: begin
        {written_h1, written_h2} = {buffer_h1[0], buffer_h2[0]};
        {written_pilots, written_provisional} = {buffer_pilots[0], buffer_provisional[0]};
      end
    endcase
  end

  assign write_h1 = write_back(written_h1, written_pilots, written_provisional);
  assign write_h2 = write_back(written_h2, written_pilots, written_provisional);

  // SRAMs, numbered 4t + bank

  logic [255:0] sram_rdata [8];

  for (genvar m = 0; m < 8; m++) begin : g_sram
    grid_sram u_sram (
      .clk   (clk),
      .ce    (sram_ce[m % 4]),
      .we    (sram_we[m % 4]),
      .addr  (sram_address[m % 4]),
      .wdata (m < 4 ? write_h1 : write_h2),
      .rdata (sram_rdata[m])
    );
  end

  // Read return

  logic       issued, returning;
  logic [1:0] issued_bank, issued_buffer, returning_bank, returning_buffer;
  logic       issued_fresh, returning_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
      returning <= 1'b0;
    end else begin
      issued <= issue;
      returning <= issued;
    end
    issued_bank <= want_word[1:0];
    issued_buffer <= allocate;
    issued_fresh <= want_fresh;
    returning_bank <= issued_bank;
    returning_buffer <= issued_buffer;
    returning_fresh <= issued_fresh;
  end

  // Each transmitter's four read buses meet in one select, registered in the
  // buffers
  logic [254:0] read_h1, read_h2;

  assign read_h1 = sram_rdata[{1'b0, returning_bank}][254:0];
  assign read_h2 = sram_rdata[{1'b1, returning_bank}][254:0];

  // Lookups

  logic [1:0] hit_buffer;
  logic       hit_any;

  always_comb begin
    hit_buffer = 2'd0;
    hit_any = 1'b0;
    for (int b = 0; b < BUFFERS; b++) begin
      if (state[b] == BUSY && buffer_tag[b] == lookup_tag && buffer_word[b] == lookup_word) begin
        hit_buffer = 2'(b);
        hit_any = 1'b1;
      end
    end
  end

  logic       select_valid, select_fresh;
  logic [1:0] select_buffer;
  logic [2:0] select_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= lookup_valid;
    end
    select_fresh <= lookup_fresh;
    select_buffer <= hit_buffer;
    select_slot <= lookup_read_slot;
  end

  logic [254:0] select_h1, select_h2;
  logic [50:0]  slot_h1, slot_h2;

  always_comb begin
    case (select_buffer)
      2'd1:    {select_h1, select_h2} = {buffer_h1[1], buffer_h2[1]};
      2'd2:    {select_h1, select_h2} = {buffer_h1[2], buffer_h2[2]};
      default: {select_h1, select_h2} = {buffer_h1[0], buffer_h2[0]};
    endcase
    // provisional and valid bits on top, then E_old and E_new
    case (select_slot)
      3'd1: begin
        slot_h1 = {select_h1[251], select_h1[243:242], select_h1[95:48]};
        slot_h2 = {select_h2[251], select_h2[243:242], select_h2[95:48]};
      end
      3'd2: begin
        slot_h1 = {select_h1[252], select_h1[245:244], select_h1[143:96]};
        slot_h2 = {select_h2[252], select_h2[245:244], select_h2[143:96]};
      end
      3'd3: begin
        slot_h1 = {select_h1[253], select_h1[247:246], select_h1[191:144]};
        slot_h2 = {select_h2[253], select_h2[247:246], select_h2[191:144]};
      end
      3'd4: begin
        slot_h1 = {select_h1[254], select_h1[249:248], select_h1[239:192]};
        slot_h2 = {select_h2[254], select_h2[249:248], select_h2[239:192]};
      end
      default: begin
        slot_h1 = {select_h1[250], select_h1[241:240], select_h1[47:0]};
        slot_h2 = {select_h2[250], select_h2[241:240], select_h2[47:0]};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    slot_h1_new <= slot_h1[23:0];
    slot_h1_old <= slot_h1[47:24];
    slot_h2_new <= slot_h2[23:0];
    slot_h2_old <= slot_h2[47:24];
    slot_new_valid <= {slot_h2[48], slot_h1[48]} & {2{!select_fresh}};
    slot_old_valid <= {slot_h2[49], slot_h1[49]} & {2{!select_fresh}};
    slot_new_provisional <= {slot_h2[50], slot_h1[50]} & {2{!select_fresh}};
  end

  // Store pipeline, level with the separator output

  logic [STORE_DELAY-1:0] store_valid, store_pilot, store_last;
  logic [7:0]             store_tag [STORE_DELAY];
  logic [9:0]             store_word [STORE_DELAY];
  logic [2:0]             store_slot [STORE_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= '0;
    end else begin
      store_valid <= {store_valid[STORE_DELAY-2:0], lookup_valid};
    end
    store_pilot <= {store_pilot[STORE_DELAY-2:0], lookup_pilot};
    store_last <= {store_last[STORE_DELAY-2:0], lookup_last};
    store_tag[0] <= lookup_tag;
    store_word[0] <= lookup_word;
    store_slot[0] <= lookup_store_slot;
    for (int s = 1; s < STORE_DELAY; s++) begin
      store_tag[s] <= store_tag[s-1];
      store_word[s] <= store_word[s-1];
      store_slot[s] <= store_slot[s-1];
    end
  end

  logic       store_match, stored, completed;
  logic [1:0] stored_buffer;
  logic [2:0] stored_slot;

  always_comb begin
    stored_buffer = 2'd0;
    store_match = 1'b0;
    for (int b = 0; b < BUFFERS; b++) begin
      if (state[b] == BUSY && buffer_tag[b] == store_tag[STORE_DELAY-1] &&
          buffer_word[b] == store_word[STORE_DELAY-1]) begin
        stored_buffer = 2'(b);
        store_match = 1'b1;
      end
    end
  end

  assign stored = store_valid[STORE_DELAY-1] && store_pilot[STORE_DELAY-1] && store_match;
  assign completed = store_valid[STORE_DELAY-1] && store_last[STORE_DELAY-1] && store_match;
  assign stored_slot = store_slot[STORE_DELAY-1];

  // Delayed abort

  logic [1:0] abort_valid;
  logic [7:0] abort_tag [2];
  logic [9:0] abort_word [2];
  logic [1:0] abort_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_valid <= '0;
    end else begin
      abort_valid <= {abort_valid[0], grid_abort};
    end
    abort_tag[0] <= grid_abort_tag;
    abort_tag[1] <= abort_tag[0];
    abort_word[0] <= grid_abort_word;
    abort_word[1] <= abort_word[0];
    abort_complete <= {abort_complete[0], grid_abort_complete};
  end

  logic [BUFFERS-1:0] late_drop;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      late_drop[b] = abort_valid[1] && state[b] == BUSY && buffer_tag[b] == abort_tag[1] &&
                     (buffer_word[b] > abort_word[1] ||
                      (buffer_word[b] == abort_word[1] && !abort_complete[1]));
    end
  end

  // Buffer state

  logic push;

  assign push = completed && (stored_buffer == 2'd2 ? buffer_write[2] :
                              stored_buffer == 2'd1 ? buffer_write[1] : buffer_write[0]);

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      if (!rst_n) begin
        state[b] <= FREE;
      end else if (issue && allocate == 2'(b)) begin
        state[b] <= BUSY;
      end else if (completed && stored_buffer == 2'(b)) begin
        state[b] <= buffer_write[b] ? QUEUED : FREE;
      end else if (early_drop[b] || late_drop[b] || (write_go && head == 2'(b))) begin
        state[b] <= FREE;
      end

      if (!rst_n) begin
        buffer_pilots[b] <= '0;
      end else if (issue && allocate == 2'(b)) begin
        buffer_pilots[b] <= '0;
      end else if (stored && stored_buffer == 2'(b)) begin
        buffer_pilots[b][stored_slot] <= 1'b1;
      end

      if (issue && allocate == 2'(b)) begin
        buffer_tag[b] <= want_tag;
        buffer_word[b] <= want_word;
        buffer_write[b] <= want_write;
        buffer_loaded[b] <= 1'b0;
      end else if (returning && returning_buffer == 2'(b)) begin
        buffer_loaded[b] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= 2'd0;
      write_queue <= '{default: 2'd0};
    end else begin
      write_count <= write_count + 2'(push) - 2'(write_go);
      if (write_go) begin
        write_queue[0] <= write_queue[1];
        write_queue[1] <= write_queue[2];
      end
      if (push) begin
        write_queue[write_count - 2'(write_go)] <= stored_buffer;
      end
    end
  end

  // Word buffers

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    logic [4:0] store;

    always_comb begin
      for (int j = 0; j < 5; j++) begin
        store[j] = stored && stored_buffer == 2'(b) && stored_slot == 3'(j);
      end
    end

    grid_buffer u_buffer (
      .clk                (clk),
      .test_enable        (test_enable),
      .load               (returning && returning_buffer == 2'(b)),
      .load_fresh         (returning_fresh),
      .load_h1            (read_h1),
      .load_h2            (read_h2),
      .store              (store),
      .store_h1           ({pilot_h1_i, pilot_h1_q}),
      .store_h2           ({pilot_h2_i, pilot_h2_q}),
      .store_provisional  (pilot_provisional),
      .word_h1            (buffer_h1[b]),
      .word_h2            (buffer_h2[b]),
      .stored_provisional (buffer_provisional[b])
    );
  end

  always_comb begin
    grid_busy = reader_active || issued || returning || select_valid || |store_valid ||
                |abort_valid || write_count != 2'd0;
    for (int b = 0; b < BUFFERS; b++) begin
      grid_busy = grid_busy || state[b] != FREE;
    end
  end

  // Checks

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(grid_start && !grid_fresh && !any_free))
        else $error("grid: no free buffer for word 0");
      assert (!(grid_start && reader_active && !reader_stopped))
        else $error("grid: symbol started before the previous one read all its words");
      assert (!(lookup_valid && !lookup_fresh && !hit_any))
        else $error("grid: lookup of tag %0d word %0d has no buffer", lookup_tag, lookup_word);
      assert (!(select_valid && !select_fresh && !buffer_loaded[select_buffer]))
        else $error("grid: slot read before its word arrived");
      assert (!(store_valid[STORE_DELAY-1] && store_last[STORE_DELAY-1] && !store_match))
        else $error("grid: last carrier of tag %0d word %0d finds no buffer",
                    store_tag[STORE_DELAY-1], store_word[STORE_DELAY-1]);
      assert (ti_valid == store_valid[STORE_DELAY-1])
        else $error("grid: store pipeline out of step with the separator");
    end
  end

endmodule
