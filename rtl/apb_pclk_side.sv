// pclk half of the register block: the APB slave, the registers held in the
// pclk domain and the requesting end of the handshake to the clk half. Local
// registers answer in the access cycle. A transfer that needs the clk domain
// holds the request, with its command and data, until the synchronized
// acknowledge returns, and the configuration is pushed by the same path after
// presetn and whenever the clk half asks for a reload.
module apb_pclk_side (
  input  logic         pclk,
  input  logic         presetn,
  input  logic         test_enable,
  input  logic         rst_n_raw,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Handshake to the clk half
  output logic         request,
  output logic [2:0]   request_command,
  output logic [19:0]  request_data,
  output logic [127:0] request_coef,
  input  logic         acknowledge,
  input  logic         answer_error,
  input  logic [15:0]  answer_word,
  input  logic [127:0] answer_coef,
  input  logic         reload
);

  localparam logic [2:0] COMMAND_CONFIG = 3'd0;
  localparam logic [2:0] COMMAND_STATUS = 3'd1;
  localparam logic [2:0] COMMAND_ERRCNT = 3'd2;
  localparam logic [2:0] COMMAND_COEF_READ = 3'd3;
  localparam logic [2:0] COMMAND_COEF_WRITE = 3'd4;

  localparam logic [31:0] BLOCK_ID = 32'h4843_4531;

  // Synchronizers from the clk side

  logic acknowledge_seen, reload_seen, clk_running;

  sync_cell u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  sync_cell u_reload_sync (
    .clk (pclk),
    .d   (reload),
    .q   (reload_seen)
  );

  sync_cell u_clk_reset_sync (
    .clk (pclk),
    .d   (rst_n_raw),
    .q   (clk_running)
  );

  // Address decoding

  logic       decode, access;
  logic       push_at_start;
  logic [9:0] word;
  logic       at_ctrl, at_shift, at_status, at_errcnt, at_coef_addr, at_coef_cmd;
  logic       at_coef_data, at_id, at_nothing, needs_clk;

  assign decode = presetn && apb_psel && (!apb_penable || push_at_start);
  assign access = presetn && apb_psel && apb_penable;
  assign word = apb_paddr[11:2];

  assign at_ctrl = word == 10'h000;
  assign at_shift = word == 10'h001;
  assign at_status = word == 10'h002;
  assign at_errcnt = word == 10'h003;
  assign at_coef_addr = word == 10'h004;
  assign at_coef_cmd = word == 10'h005;
  assign at_coef_data = word[9:2] == 8'h02;
  assign at_id = word == 10'h00c;
  assign at_nothing = !(at_ctrl || at_shift || at_status || at_errcnt || at_coef_addr ||
                        at_coef_cmd || at_coef_data || at_id);

  assign needs_clk = (apb_pwrite && (at_ctrl || at_shift || at_coef_cmd)) || at_status || at_errcnt;

  // APB holds the address from the setup phase on, so we decode there and
  // answer local reads from a register, which keeps the ports off long
  // combinational paths. A transfer held up by the start-up push is decoded
  // again in every cycle, because its setup phase may have fallen in reset.
  logic setup_needs_clk, setup_nothing;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      setup_needs_clk <= 1'b0;
      setup_nothing <= 1'b0;
    end else if (decode) begin
      setup_needs_clk <= needs_clk;
      setup_nothing <= at_nothing;
    end
  end

  // Handshake sequencing

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ANSWER,
    RELEASE
  } state_t;

  state_t state;
  logic   push_again, push_wanted;
  logic   transfer_owned, transfer_done, transfer_failed;
  logic   local_done, reset_error, handshake_done;
  logic   start_push, start_transfer, answer_arrives, abandon;

  // Registers of the pclk domain
  logic         ctrl_enable;
  logic [2:0]   ctrl_channel;
  logic [15:0]  shift;
  logic [7:0]   coef_addr;
  logic [127:0] coef_data;
  logic [31:0]  read_hold;

  assign push_wanted = reload_seen || push_again;

  assign local_done = access && !push_at_start && !setup_needs_clk;
  assign handshake_done = access && transfer_done;
  assign reset_error = access && !push_at_start && setup_needs_clk && !clk_running && !transfer_done;

  assign start_push = state == IDLE && clk_running && (push_at_start || push_wanted);
  assign start_transfer = state == IDLE && clk_running && !push_at_start && !push_wanted &&
                          access && setup_needs_clk && !transfer_owned && !transfer_done;
  assign answer_arrives = state == WAIT_ANSWER && clk_running && acknowledge_seen;
  assign abandon = state == WAIT_ANSWER && !clk_running;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      state <= RELEASE;
      request <= 1'b0;
      push_at_start <= 1'b1;
      push_again <= 1'b0;
      transfer_owned <= 1'b0;
      transfer_done <= 1'b0;
      transfer_failed <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_push || start_transfer) begin
            state <= WAIT_ANSWER;
            request <= 1'b1;
            push_again <= 1'b0;
            transfer_owned <= start_transfer;
          end
        end

        WAIT_ANSWER: begin
          if (abandon || answer_arrives) begin
            state <= RELEASE;
            request <= 1'b0;
          end
          if (answer_arrives) begin
            push_at_start <= 1'b0;
            if (transfer_owned) begin
              transfer_done <= 1'b1;
              transfer_failed <= answer_error;
            end
          end

          // The clk half may have carried out the command just before its
          // reset took hold. We push the configuration again so that it ends
          // up with the pclk registers, which the failed transfer left alone.
          if (abandon) begin
            push_again <= 1'b1;
            transfer_owned <= 1'b0;
          end
        end

        RELEASE: begin
          if (!acknowledge_seen) begin
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase

      // The start-up push is left to the reload request if the clk domain
      // is in reset, because it will ask for one when it comes out.
      if (!clk_running) begin
        push_at_start <= 1'b0;
      end

      if (handshake_done) begin
        transfer_owned <= 1'b0;
        transfer_done <= 1'b0;
      end
    end
  end

  // Local read data, taken in the setup phase

  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (at_ctrl) read_data = {25'd0, ctrl_channel, 3'd0, ctrl_enable};
    if (at_shift) read_data = {16'd0, shift};
    if (at_coef_addr) read_data = {24'd0, coef_addr};
    if (at_coef_data) read_data = coef_data[32 * word[1:0] +: 32];
    if (at_id) read_data = BLOCK_ID;
  end

  // Register bank on a gated clock

  logic local_write, bank_enable, bank_clk;

  assign local_write = local_done && apb_pwrite && (at_coef_addr || at_coef_data);
  assign bank_enable = !presetn || decode || local_write || start_push || start_transfer || answer_arrives;

  clock_gate u_bank_gate (
    .clk_in      (pclk),
    .enable      (bank_enable),
    .test_enable (test_enable),
    .clk_out     (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (!presetn) begin
      ctrl_enable <= 1'b0;
      ctrl_channel <= '0;
      shift <= '0;
      coef_addr <= '0;
      coef_data <= '0;
      read_hold <= '0;
      request_command <= COMMAND_CONFIG;
      request_data <= '0;
    end else begin
      if (decode) begin
        read_hold <= read_data;
      end

      if (local_write && at_coef_addr) begin
        coef_addr <= apb_pwdata[7:0];
      end
      // One fixed select per word. A variable select on the left becomes a
      // shift with a negative offset once elaborated, and the simulator then
      // drops every write above the first word.
      if (local_write && at_coef_data) begin
        case (word[1:0])
          2'd0: coef_data[31:0] <= apb_pwdata;
          2'd1: coef_data[63:32] <= apb_pwdata;
          2'd2: coef_data[95:64] <= apb_pwdata;
          2'd3: coef_data[127:96] <= apb_pwdata;
        endcase
      end

      if (start_push) begin
        request_command <= COMMAND_CONFIG;
        request_data <= {shift, ctrl_channel, ctrl_enable};
      end else if (start_transfer) begin
        if (at_ctrl) begin
          request_command <= COMMAND_CONFIG;
          request_data <= {shift, apb_pwdata[6:4], apb_pwdata[0]};
        end else if (at_shift) begin
          request_command <= COMMAND_CONFIG;
          request_data <= {apb_pwdata[15:0], ctrl_channel, ctrl_enable};
        end else if (at_status) begin
          request_command <= COMMAND_STATUS;
          request_data <= {18'd0, apb_pwrite ? apb_pwdata[1:0] : 2'd0};
        end else if (at_errcnt) begin
          request_command <= COMMAND_ERRCNT;
          request_data <= '0;
        end else begin
          request_command <= apb_pwdata[0] ? COMMAND_COEF_WRITE : COMMAND_COEF_READ;
          request_data <= {12'd0, coef_addr};
        end
      end

      // Answer, taken while the synchronized acknowledge is up
      if (answer_arrives) begin
        case (request_command)
          COMMAND_CONFIG: begin
            ctrl_enable <= request_data[0];
            ctrl_channel <= request_data[3:1];
            shift <= request_data[19:4];
          end
          COMMAND_COEF_READ, COMMAND_COEF_WRITE: begin
            if (!answer_error) begin
              coef_addr <= coef_addr + 8'd1;
            end
            if (!answer_error && request_command == COMMAND_COEF_READ) begin
              coef_data <= answer_coef;
            end
          end
          default: read_hold <= {16'd0, answer_word};
        endcase
      end
    end
  end

  assign request_coef = coef_data;

  // Response

  assign apb_pready = local_done || reset_error || handshake_done;
  assign apb_pslverr = (local_done && setup_nothing) || reset_error || (handshake_done && transfer_failed);
  assign apb_prdata = (apb_pready && !apb_pslverr && !apb_pwrite) ? read_hold : '0;

endmodule
