// APB register block, split at the clock boundary
module apb_registers (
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

  input  logic         clk,
  input  logic         rst_n,

  output logic         cfg_enable,
  output logic [2:0]   cfg_channel,
  output logic [15:0]  cfg_shift,

  input  logic         err_event,
  input  logic         noest_event,
  input  logic         busy,

  output logic         coef_req,
  output logic         coef_write,
  output logic [7:0]   coef_addr,
  output logic [127:0] coef_wdata,
  input  logic [127:0] coef_rdata,
  input  logic         coef_done
);

  logic         request, acknowledge, answer_error, reload;
  logic [2:0]   request_command;
  logic [19:0]  request_data;
  logic [127:0] request_coef, answer_coef;
  logic [15:0]  answer_word;

  apb_pclk_side u_pclk_side (
    .pclk            (pclk),
    .presetn         (presetn),
    .test_enable     (test_enable),
    .rst_n_raw       (rst_n_raw),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .request_command (request_command),
    .request_data    (request_data),
    .request_coef    (request_coef),
    .acknowledge     (acknowledge),
    .answer_error    (answer_error),
    .answer_word     (answer_word),
    .answer_coef     (answer_coef),
    .reload          (reload)
  );

  apb_clk_side u_clk_side (
    .clk             (clk),
    .rst_n           (rst_n),
    .request         (request),
    .request_command (request_command),
    .request_data    (request_data),
    .request_coef    (request_coef),
    .acknowledge     (acknowledge),
    .answer_error    (answer_error),
    .answer_word     (answer_word),
    .answer_coef     (answer_coef),
    .reload          (reload),
    .cfg_enable      (cfg_enable),
    .cfg_channel     (cfg_channel),
    .cfg_shift       (cfg_shift),
    .err_event       (err_event),
    .noest_event     (noest_event),
    .busy            (busy),
    .coef_req        (coef_req),
    .coef_write      (coef_write),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .coef_rdata      (coef_rdata),
    .coef_done       (coef_done)
  );

endmodule
