// Eight Haarlem-CE instances as the demodulator stacks them: four columns on one carrier bus
module haarlem_ce_column8_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int COLUMNS = 4;
  localparam int LEVELS = 2 * COLUMNS;

  logic clk;
  logic stopping;
  logic [63:0] bus_drive;

  // Carrier bus between the columns: link[0] enters the bottom, link[COLUMNS] leaves the top
  wire [63:0] link [0:COLUMNS];
  assign link[0] = bus_drive;

  // Per level, from the bottom
  logic pclk [0:LEVELS-1];
  logic rst_n [0:LEVELS-1];
  logic presetn [0:LEVELS-1];
  logic est_valid [0:LEVELS-1];
  logic est_sos [0:LEVELS-1];
  logic est_eos [0:LEVELS-1];
  logic est_error [0:LEVELS-1];
  logic [14:0] est_index [0:LEVELS-1];
  logic [11:0] est_h1_i [0:LEVELS-1];
  logic [11:0] est_h1_q [0:LEVELS-1];
  logic [11:0] est_h2_i [0:LEVELS-1];
  logic [11:0] est_h2_q [0:LEVELS-1];
  logic apb_psel [0:LEVELS-1];
  logic apb_penable [0:LEVELS-1];
  logic apb_pwrite [0:LEVELS-1];
  logic [11:0] apb_paddr [0:LEVELS-1];
  logic [31:0] apb_pwdata [0:LEVELS-1];
  logic [31:0] apb_prdata [0:LEVELS-1];
  logic apb_pready [0:LEVELS-1];
  logic apb_pslverr [0:LEVELS-1];
  logic [15:0] scan_in [0:LEVELS-1];
  logic [15:0] scan_out [0:LEVELS-1];
  logic [LEVELS-1:0] level_loaded;
  logic [LEVELS-1:0] level_ready;
  int level_faults [0:LEVELS-1];

  for (genvar c = 0; c < COLUMNS; c++) begin : column
    localparam int L = 2 * c;
    localparam int U = 2 * c + 1;

    haarlem_ce_column stack (
      .clk_lower        (clk),
      .rst_n_lower      (rst_n[L]),
      .pclk_lower       (pclk[L]),
      .presetn_lower    (presetn[L]),
      .clk_upper        (clk),
      .rst_n_upper      (rst_n[U]),
      .pclk_upper       (pclk[U]),
      .presetn_upper    (presetn[U]),
      .cbus_in_i        (link[c][11:0]),
      .cbus_in_q        (link[c][23:12]),
      .cbus_in_index    (link[c][38:24]),
      .cbus_in_channel  (link[c][41:39]),
      .cbus_in_valid    (link[c][42]),
      .cbus_in_sos      (link[c][43]),
      .cbus_in_eos      (link[c][44]),
      .cbus_in_header   (link[c][63:45]),
      .cbus_out_i       (link[c + 1][11:0]),
      .cbus_out_q       (link[c + 1][23:12]),
      .cbus_out_index   (link[c + 1][38:24]),
      .cbus_out_channel (link[c + 1][41:39]),
      .cbus_out_valid   (link[c + 1][42]),
      .cbus_out_sos     (link[c + 1][43]),
      .cbus_out_eos     (link[c + 1][44]),
      .cbus_out_header  (link[c + 1][63:45]),
      .est_lower_valid  (est_valid[L]),
      .est_lower_sos    (est_sos[L]),
      .est_lower_eos    (est_eos[L]),
      .est_lower_error  (est_error[L]),
      .est_lower_index  (est_index[L]),
      .est_lower_h1_i   (est_h1_i[L]),
      .est_lower_h1_q   (est_h1_q[L]),
      .est_lower_h2_i   (est_h2_i[L]),
      .est_lower_h2_q   (est_h2_q[L]),
      .est_upper_valid  (est_valid[U]),
      .est_upper_sos    (est_sos[U]),
      .est_upper_eos    (est_eos[U]),
      .est_upper_error  (est_error[U]),
      .est_upper_index  (est_index[U]),
      .est_upper_h1_i   (est_h1_i[U]),
      .est_upper_h1_q   (est_h1_q[U]),
      .est_upper_h2_i   (est_h2_i[U]),
      .est_upper_h2_q   (est_h2_q[U]),
      .apb_lower_psel   (apb_psel[L]),
      .apb_lower_penable(apb_penable[L]),
      .apb_lower_pwrite (apb_pwrite[L]),
      .apb_lower_paddr  (apb_paddr[L]),
      .apb_lower_pwdata (apb_pwdata[L]),
      .apb_lower_prdata (apb_prdata[L]),
      .apb_lower_pready (apb_pready[L]),
      .apb_lower_pslverr(apb_pslverr[L]),
      .apb_upper_psel   (apb_psel[U]),
      .apb_upper_penable(apb_penable[U]),
      .apb_upper_pwrite (apb_pwrite[U]),
      .apb_upper_paddr  (apb_paddr[U]),
      .apb_upper_pwdata (apb_pwdata[U]),
      .apb_upper_prdata (apb_prdata[U]),
      .apb_upper_pready (apb_pready[U]),
      .apb_upper_pslverr(apb_pslverr[U]),
      .scan_lower_en    (1'b0),
      .test_mode_lower  (1'b0),
      .scan_lower_in    (scan_in[L]),
      .scan_lower_out   (scan_out[L]),
      .scan_upper_en    (1'b0),
      .test_mode_upper  (1'b0),
      .scan_upper_in    (scan_in[U]),
      .scan_upper_out   (scan_out[U])
    );
  end

  for (genvar n = 0; n < LEVELS; n++) begin : level
    haarlem_ce_level_agent agent (
      .level       (3'(n)),
      .levels      (4'(LEVELS)),
      .clk         (clk),
      .stopping    (stopping),
      .pclk        (pclk[n]),
      .rst_n       (rst_n[n]),
      .presetn     (presetn[n]),
      .apb_psel    (apb_psel[n]),
      .apb_penable (apb_penable[n]),
      .apb_pwrite  (apb_pwrite[n]),
      .apb_paddr   (apb_paddr[n]),
      .apb_pwdata  (apb_pwdata[n]),
      .apb_prdata  (apb_prdata[n]),
      .apb_pready  (apb_pready[n]),
      .apb_pslverr (apb_pslverr[n]),
      .est_valid   (est_valid[n]),
      .est_sos     (est_sos[n]),
      .est_eos     (est_eos[n]),
      .est_error   (est_error[n]),
      .est_index   (est_index[n]),
      .est_h1_i    (est_h1_i[n]),
      .est_h1_q    (est_h1_q[n]),
      .est_h2_i    (est_h2_i[n]),
      .est_h2_q    (est_h2_q[n]),
      .scan_in     (scan_in[n]),
      .scan_out    (scan_out[n]),
      .loaded      (level_loaded[n]),
      .ready       (level_ready[n]),
      .faults      (level_faults[n])
    );
  end

  int faults_total;

  always_comb begin
    faults_total = 0;
    for (int n = 0; n < LEVELS; n++) begin
      faults_total += level_faults[n];
    end
  end

  haarlem_ce_stack_control control (
    .levels      (4'(LEVELS)),
    .clk         (clk),
    .bus_drive   (bus_drive),
    .bus_seen    (link[COLUMNS]),
    .all_loaded  (&level_loaded),
    .all_ready   (&level_ready),
    .level_faults(faults_total),
    .stopping    (stopping)
  );

endmodule
