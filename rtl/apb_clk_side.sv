// clk half of the register block: configuration copy, status, error count
// and the coefficient commands. It serves one request of the pclk half at a
// time over a four-phase handshake. The command and its data are held by the
// pclk half while the request is up, and we capture them once the
// synchronized request is seen, so every word that crosses is qualified by
// that synchronizer. The answer is held in the same way until the request
// falls.
module apb_clk_side (
  input  logic         clk,
  input  logic         rst_n,

  // Handshake from the pclk half
  input  logic         request,
  input  logic [2:0]   request_command,
  input  logic [19:0]  request_data,
  input  logic [127:0] request_coef,
  output logic         acknowledge,
  output logic         answer_error,
  output logic [15:0]  answer_word,
  output logic [127:0] answer_coef,
  output logic         reload,

  // Configuration for the datapath
  output logic         cfg_enable,
  output logic [2:0]   cfg_channel,
  output logic [15:0]  cfg_shift,

  // Datapath events
  input  logic         err_event,
  input  logic         noest_event,
  input  logic         busy,

  // Coefficient port
  output logic         coef_req,
  output logic         coef_write,
  output logic [7:0]   coef_addr,
  output logic [127:0] coef_wdata,
  input  logic [127:0] coef_rdata,
  input  logic         coef_done
);

  localparam logic [2:0] COMMAND_CONFIG = 3'd0;
  localparam logic [2:0] COMMAND_STATUS = 3'd1;
  localparam logic [2:0] COMMAND_ERRCNT = 3'd2;
  localparam logic [2:0] COMMAND_COEF_READ = 3'd3;
  localparam logic [2:0] COMMAND_COEF_WRITE = 3'd4;

  logic request_seen;

  sync_cell u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // The busy level of the datapath reaches us from registers a cycle or two
  // apart, so we stretch it to close the gap between the locator letting go
  // and the later units taking over.
  logic [1:0] busy_history;
  logic       busy_recent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_history <= '0;
    end else begin
      busy_history <= {busy_history[0], busy};
    end
  end

  assign busy_recent = busy || (|busy_history);

  // Status and error count

  logic        status_error, status_noest;
  logic [15:0] error_count;
  logic        clear_error, clear_noest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_error <= 1'b0;
      status_noest <= 1'b0;
      error_count <= '0;
    end else begin
      status_error <= err_event || (status_error && !clear_error);
      status_noest <= noest_event || (status_noest && !clear_noest);
      if (err_event && error_count != 16'hffff) begin
        error_count <= error_count + 16'd1;
      end
    end
  end

  // Command handling

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    COEF_WAIT,
    ANSWER
  } state_t;

  state_t     state;
  logic [2:0] command;
  logic [19:0] command_data;

  assign coef_addr = command_data[7:0];
  assign coef_wdata = answer_coef;
  assign coef_write = command == COMMAND_COEF_WRITE;

  assign clear_error = state == EXECUTE && command == COMMAND_STATUS && command_data[0];
  assign clear_noest = state == EXECUTE && command == COMMAND_STATUS && command_data[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      answer_error <= 1'b0;
      coef_req <= 1'b0;
      reload <= 1'b1;
      cfg_enable <= 1'b0;
      cfg_channel <= '0;
      cfg_shift <= '0;
    end else begin
      coef_req <= 1'b0;

      case (state)
        IDLE: begin
          if (request_seen) begin
            state <= EXECUTE;
            answer_error <= 1'b0;
          end
        end

        EXECUTE: begin
          state <= ANSWER;
          case (command)
            COMMAND_CONFIG: begin
              cfg_enable <= command_data[0];
              cfg_channel <= command_data[3:1];
              cfg_shift <= command_data[19:4];
              reload <= 1'b0;
            end
            COMMAND_COEF_READ, COMMAND_COEF_WRITE: begin
              if (cfg_enable || busy_recent) begin
                answer_error <= 1'b1;
              end else begin
                coef_req <= 1'b1;
                state <= COEF_WAIT;
              end
            end
            default: ;
          endcase
        end

        COEF_WAIT: begin
          if (coef_done) begin
            state <= ANSWER;
          end
        end

        // Raise the acknowledge only while the request still stands. After a
        // pclk reset the request has already fallen, and an acknowledge here
        // could be taken for the answer to the next request.
        ANSWER: begin
          acknowledge <= request_seen;
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Captured request and held answer
  // The coefficient word is taken with every request. During a configuration
  // push the pclk half may be writing COEF_DATA, so the copy can be caught
  // mid-change, but only coefficient commands ever use it.

  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen) begin
      command <= request_command;
      command_data <= request_data;
      answer_coef <= request_coef;
    end else if (state == COEF_WAIT && coef_done && command == COMMAND_COEF_READ) begin
      answer_coef <= coef_rdata;
    end

    if (state == EXECUTE) begin
      case (command)
        COMMAND_STATUS: answer_word <= {11'd0, reload, busy_recent, cfg_enable, status_noest, status_error};
        COMMAND_ERRCNT: answer_word <= error_count;
        default: ;
      endcase
    end
  end

endmodule
