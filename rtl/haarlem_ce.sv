// Haarlem-CE: DVB-T2 MISO pilot channel estimator of one receive channel
module haarlem_ce #(
  parameter int TAPS = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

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
  output logic [18:0] cbus_out_header,

  output logic        est_valid,
  output logic        est_sos,
  output logic        est_eos,
  output logic        est_error,
  output logic [14:0] est_index,
  output logic [11:0] est_h1_i,
  output logic [11:0] est_h1_q,
  output logic [11:0] est_h2_i,
  output logic [11:0] est_h2_q,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  logic test_enable;
  assign test_enable = test_mode || scan_en;

  // Resets

  logic clk_rst_n, pclk_rst_n;

  reset_sync u_clk_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (clk_rst_n)
  );

  reset_sync u_pclk_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (pclk_rst_n)
  );

  // Carrier bus to the instance above

  carrier_feedthrough u_feedthrough (
    .clk              (clk),
    .cbus_in_i        (cbus_in_i),
    .cbus_in_q        (cbus_in_q),
    .cbus_in_index    (cbus_in_index),
    .cbus_in_channel  (cbus_in_channel),
    .cbus_in_valid    (cbus_in_valid),
    .cbus_in_sos      (cbus_in_sos),
    .cbus_in_eos      (cbus_in_eos),
    .cbus_in_header   (cbus_in_header),
    .cbus_out_i       (cbus_out_i),
    .cbus_out_q       (cbus_out_q),
    .cbus_out_index   (cbus_out_index),
    .cbus_out_channel (cbus_out_channel),
    .cbus_out_valid   (cbus_out_valid),
    .cbus_out_sos     (cbus_out_sos),
    .cbus_out_eos     (cbus_out_eos),
    .cbus_out_header  (cbus_out_header)
  );

  // Registers and configuration

  logic         cfg_enable;
  logic [2:0]   cfg_channel;
  logic [15:0]  cfg_shift;
  logic         coef_req, coef_write, coef_done;
  logic [7:0]   coef_addr;
  logic [127:0] coef_wdata, coef_rdata;
  logic         loc_err_event, td_noest, datapath_busy;

  apb_registers u_registers (
    .pclk        (pclk),
    .presetn     (pclk_rst_n),
    .test_enable (test_enable),
    .rst_n_raw   (rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .cfg_enable  (cfg_enable),
    .cfg_channel (cfg_channel),
    .cfg_shift   (cfg_shift),
    .err_event   (loc_err_event),
    .noest_event (td_noest),
    .busy        (datapath_busy),
    .coef_req    (coef_req),
    .coef_write  (coef_write),
    .coef_addr   (coef_addr),
    .coef_wdata  (coef_wdata),
    .coef_rdata  (coef_rdata),
    .coef_done   (coef_done)
  );

  // Pilot locator

  logic        loc_valid, loc_sos, loc_eos, loc_error, loc_bearing, loc_pilot;
  logic [14:0] loc_index;
  logic [12:0] loc_q;
  logic [11:0] loc_z_i, loc_z_q;
  logic        loc_reject, loc_open;
  logic        sym_hdr_ok, sym_ext, sym_frame_start, sym_miso;
  logic [2:0]  sym_fft, sym_pp, sym_set;
  logic [4:0]  sym_dx, sym_dy;
  logic [3:0]  sym_phase, sym_ext_off;
  logic [1:0]  sym_type;
  logic [12:0] sym_p_last;
  logic [15:0] sym_shift;

  pilot_locator u_locator (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .cbus_in_i       (cbus_in_i),
    .cbus_in_q       (cbus_in_q),
    .cbus_in_index   (cbus_in_index),
    .cbus_in_channel (cbus_in_channel),
    .cbus_in_valid   (cbus_in_valid),
    .cbus_in_sos     (cbus_in_sos),
    .cbus_in_eos     (cbus_in_eos),
    .cbus_in_header  (cbus_in_header),
    .cfg_enable      (cfg_enable),
    .cfg_channel     (cfg_channel),
    .cfg_shift       (cfg_shift),
    .loc_valid       (loc_valid),
    .loc_sos         (loc_sos),
    .loc_eos         (loc_eos),
    .loc_error       (loc_error),
    .loc_index       (loc_index),
    .loc_bearing     (loc_bearing),
    .loc_q           (loc_q),
    .loc_pilot       (loc_pilot),
    .loc_z_i         (loc_z_i),
    .loc_z_q         (loc_z_q),
    .sym_hdr_ok      (sym_hdr_ok),
    .sym_fft         (sym_fft),
    .sym_ext         (sym_ext),
    .sym_pp          (sym_pp),
    .sym_dx          (sym_dx),
    .sym_dy          (sym_dy),
    .sym_phase       (sym_phase),
    .sym_type        (sym_type),
    .sym_frame_start (sym_frame_start),
    .sym_miso        (sym_miso),
    .sym_set         (sym_set),
    .sym_p_last      (sym_p_last),
    .sym_ext_off     (sym_ext_off),
    .sym_shift       (sym_shift),
    .loc_err_event   (loc_err_event),
    .loc_reject      (loc_reject),
    .loc_open        (loc_open)
  );

  // Time interpolator, grid and separator

  logic        grid_start, grid_fresh, grid_write, grid_abort, grid_abort_complete;
  logic [7:0]  grid_tag, grid_abort_tag;
  logic [12:0] grid_p_last;
  logic [9:0]  grid_abort_word;
  logic        lookup_valid, lookup_fresh, lookup_pilot, lookup_last;
  logic [7:0]  lookup_tag;
  logic [9:0]  lookup_word;
  logic [2:0]  lookup_read_slot, lookup_store_slot;
  logic [23:0] slot_h1_new, slot_h1_old, slot_h2_new, slot_h2_old;
  logic [1:0]  slot_new_valid, slot_old_valid, slot_new_provisional;
  logic        ext_valid, ext_first, ext_pilot, ext_odd, ext_miso, ext_noest, ext_empty;
  logic [11:0] ext_z_i, ext_z_q, ext_h1_i, ext_h1_q, ext_h2_i, ext_h2_q;
  logic        grid_busy, separator_busy, td_busy;
  logic        ti_valid, ti_first;
  logic [11:0] ti_h1_i, ti_h1_q, ti_h2_i, ti_h2_q;
  logic [11:0] pilot_h1_i, pilot_h1_q, pilot_h2_i, pilot_h2_q;
  logic        pilot_provisional;

  time_interpolator u_time_interpolator (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .cfg_enable        (cfg_enable),
    .loc_valid         (loc_valid),
    .loc_sos           (loc_sos),
    .loc_eos           (loc_eos),
    .loc_error         (loc_error),
    .loc_bearing       (loc_bearing),
    .loc_q             (loc_q),
    .loc_pilot         (loc_pilot),
    .loc_z_i           (loc_z_i),
    .loc_z_q           (loc_z_q),
    .loc_err_event     (loc_err_event),
    .loc_reject        (loc_reject),
    .sym_hdr_ok        (sym_hdr_ok),
    .sym_fft           (sym_fft),
    .sym_ext           (sym_ext),
    .sym_pp            (sym_pp),
    .sym_dy            (sym_dy),
    .sym_phase         (sym_phase),
    .sym_type          (sym_type),
    .sym_frame_start   (sym_frame_start),
    .sym_miso          (sym_miso),
    .sym_p_last        (sym_p_last),
    .sym_ext_off       (sym_ext_off),
    .grid_start        (grid_start),
    .grid_tag          (grid_tag),
    .grid_fresh        (grid_fresh),
    .grid_write        (grid_write),
    .grid_p_last       (grid_p_last),
    .grid_abort        (grid_abort),
    .grid_abort_tag    (grid_abort_tag),
    .grid_abort_word   (grid_abort_word),
    .grid_abort_complete (grid_abort_complete),
    .lookup_valid      (lookup_valid),
    .lookup_tag        (lookup_tag),
    .lookup_word       (lookup_word),
    .lookup_fresh      (lookup_fresh),
    .lookup_read_slot  (lookup_read_slot),
    .lookup_store_slot (lookup_store_slot),
    .lookup_pilot      (lookup_pilot),
    .lookup_last       (lookup_last),
    .slot_h1_new       (slot_h1_new),
    .slot_h1_old       (slot_h1_old),
    .slot_h2_new       (slot_h2_new),
    .slot_h2_old       (slot_h2_old),
    .slot_new_valid    (slot_new_valid),
    .slot_old_valid    (slot_old_valid),
    .slot_new_provisional (slot_new_provisional),
    .ext_valid         (ext_valid),
    .ext_first         (ext_first),
    .ext_pilot         (ext_pilot),
    .ext_odd           (ext_odd),
    .ext_miso          (ext_miso),
    .ext_noest         (ext_noest),
    .ext_empty         (ext_empty),
    .ext_z_i           (ext_z_i),
    .ext_z_q           (ext_z_q),
    .ext_h1_i          (ext_h1_i),
    .ext_h1_q          (ext_h1_q),
    .ext_h2_i          (ext_h2_i),
    .ext_h2_q          (ext_h2_q),
    .grid_busy         (grid_busy),
    .separator_busy    (separator_busy),
    .td_busy           (td_busy)
  );

  grid_engine u_grid_engine (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_enable       (test_enable),
    .grid_start        (grid_start),
    .grid_tag          (grid_tag),
    .grid_fresh        (grid_fresh),
    .grid_write        (grid_write),
    .grid_p_last       (grid_p_last),
    .grid_abort        (grid_abort),
    .grid_abort_tag    (grid_abort_tag),
    .grid_abort_word   (grid_abort_word),
    .grid_abort_complete (grid_abort_complete),
    .lookup_valid      (lookup_valid),
    .lookup_tag        (lookup_tag),
    .lookup_word       (lookup_word),
    .lookup_fresh      (lookup_fresh),
    .lookup_read_slot  (lookup_read_slot),
    .lookup_store_slot (lookup_store_slot),
    .lookup_pilot      (lookup_pilot),
    .lookup_last       (lookup_last),
    .slot_h1_new       (slot_h1_new),
    .slot_h1_old       (slot_h1_old),
    .slot_h2_new       (slot_h2_new),
    .slot_h2_old       (slot_h2_old),
    .slot_new_valid    (slot_new_valid),
    .slot_old_valid    (slot_old_valid),
    .slot_new_provisional (slot_new_provisional),
    .ti_valid          (ti_valid),
    .pilot_h1_i        (pilot_h1_i),
    .pilot_h1_q        (pilot_h1_q),
    .pilot_h2_i        (pilot_h2_i),
    .pilot_h2_q        (pilot_h2_q),
    .pilot_provisional (pilot_provisional),
    .grid_busy         (grid_busy)
  );

  miso_separator u_separator (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .ext_valid      (ext_valid),
    .ext_first      (ext_first),
    .ext_pilot      (ext_pilot),
    .ext_odd        (ext_odd),
    .ext_miso       (ext_miso),
    .ext_noest      (ext_noest),
    .ext_empty      (ext_empty),
    .ext_z_i        (ext_z_i),
    .ext_z_q        (ext_z_q),
    .ext_h1_i       (ext_h1_i),
    .ext_h1_q       (ext_h1_q),
    .ext_h2_i       (ext_h2_i),
    .ext_h2_q       (ext_h2_q),
    .ti_valid       (ti_valid),
    .ti_first       (ti_first),
    .ti_h1_i        (ti_h1_i),
    .ti_h1_q        (ti_h1_q),
    .ti_h2_i        (ti_h2_i),
    .ti_h2_q        (ti_h2_q),
    .pilot_h1_i     (pilot_h1_i),
    .pilot_h1_q     (pilot_h1_q),
    .pilot_h2_i     (pilot_h2_i),
    .pilot_h2_q     (pilot_h2_q),
    .pilot_provisional (pilot_provisional),
    .td_noest       (td_noest),
    .separator_busy (separator_busy)
  );

  // Frequency interpolator and estimate port

  logic        fi_busy;
  logic        fi_valid, fi_sos, fi_eos, fi_error;
  logic [14:0] fi_index;
  logic [11:0] fi_h1_i, fi_h1_q, fi_h2_i, fi_h2_q;

  frequency_interpolator #(
    .TAPS (TAPS)
  ) u_frequency_interpolator (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .test_enable (test_enable),
    .loc_valid   (loc_valid),
    .loc_sos     (loc_sos),
    .loc_eos     (loc_eos),
    .loc_error   (loc_error),
    .loc_index   (loc_index),
    .loc_bearing (loc_bearing),
    .loc_q       (loc_q),
    .sym_dx      (sym_dx),
    .sym_p_last  (sym_p_last),
    .sym_set     (sym_set),
    .sym_shift   (sym_shift),
    .sym_fft     (sym_fft),
    .ti_valid    (ti_valid),
    .ti_first    (ti_first),
    .ti_h1_i     (ti_h1_i),
    .ti_h1_q     (ti_h1_q),
    .ti_h2_i     (ti_h2_i),
    .ti_h2_q     (ti_h2_q),
    .coef_req    (coef_req),
    .coef_write  (coef_write),
    .coef_addr   (coef_addr),
    .coef_wdata  (coef_wdata),
    .coef_rdata  (coef_rdata),
    .coef_done   (coef_done),
    .est_valid   (fi_valid),
    .est_sos     (fi_sos),
    .est_eos     (fi_eos),
    .est_error   (fi_error),
    .est_index   (fi_index),
    .est_h1_i    (fi_h1_i),
    .est_h1_q    (fi_h1_q),
    .est_h2_i    (fi_h2_i),
    .est_h2_q    (fi_h2_q),
    .fi_busy     (fi_busy)
  );

  assign {est_valid, est_sos, est_eos, est_error, est_index, est_h1_i, est_h1_q, est_h2_i, est_h2_q} =
      {fi_valid, fi_sos, fi_eos, fi_error, fi_index, fi_h1_i, fi_h1_q, fi_h2_i, fi_h2_q};

  assign datapath_busy = loc_open || td_busy || fi_busy;

endmodule
