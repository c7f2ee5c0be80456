// Bimini-SDE top: the spine and four slice instances
module bimini_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         feat_valid,
  output logic         feat_ready,
  input  logic [511:0] feat_data,
  input  logic         hyp_in_valid,
  output logic         hyp_in_ready,
  input  logic [127:0] hyp_in_data,
  output logic         hyp_out_valid,
  input  logic         hyp_out_ready,
  output logic [127:0] hyp_out_data,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         irq,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Resets
  logic core_rst_n;
  logic port_rst_n;
  logic core_early_rst_n;
  logic port_early_rst_n;
  logic crossing_rst_n;
  logic slice_rst_n;
  logic link_rst_n;

  bimini_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_sync_n  (core_rst_n),
    .rst_early_n (core_early_rst_n)
  );

  bimini_reset_sync u_port_reset (
    .clk         (reg_clk),
    .rst_n       (reg_rst_n),
    .rst_sync_n  (port_rst_n),
    .rst_early_n (port_early_rst_n)
  );

  // The clk side of the register crossing follows the register port reset
  bimini_reset_sync u_crossing_reset (
    .clk         (clk),
    .rst_n       (reg_rst_n),
    .rst_sync_n  (crossing_rst_n),
    .rst_early_n ()
  );

  bimini_reset_pipeline u_reset_pipeline (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .slice_rst_n (slice_rst_n),
    .link_rst_n  (link_rst_n)
  );

  // Register port and registers
  logic        access;
  logic        access_write;
  logic [9:0]  access_word;
  logic [23:0] access_wdata;
  logic [23:0] read_data;
  logic [23:0] port_rdata;

  bimini_register_port u_register_port (
    .reg_clk        (reg_clk),
    .port_rst_n     (port_rst_n),
    .port_early_n   (port_early_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_word       (reg_addr[11:2]),
    .reg_wdata      (reg_wdata[23:0]),
    .reg_ack        (reg_ack),
    .reg_rdata      (port_rdata),
    .clk            (clk),
    .crossing_rst_n (crossing_rst_n),
    .core_rst_n     (core_rst_n),
    .access         (access),
    .access_write   (access_write),
    .access_word    (access_word),
    .access_wdata   (access_wdata),
    .read_data      (read_data)
  );

  // No register has bits above 23
  assign reg_rdata = {8'd0, port_rdata};

  logic       start_write;
  logic       clear_done;
  logic       clear_error;
  logic       done_enable;
  logic       error_enable;
  logic       status_busy;
  logic       status_done;
  logic       status_error;
  logic [6:0] width_setting;
  logic [7:0] height_setting;
  logic [7:0] dmin_setting;
  logic [7:0] dmax_setting;
  logic [7:0] dstep_setting;
  logic       init_setting;

  bimini_registers u_registers (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .access         (access),
    .access_write   (access_write),
    .access_word    (access_word),
    .access_wdata   (access_wdata),
    .read_data      (read_data),
    .status_busy    (status_busy),
    .status_done    (status_done),
    .status_error   (status_error),
    .start_write    (start_write),
    .clear_done     (clear_done),
    .clear_error    (clear_error),
    .done_enable    (done_enable),
    .error_enable   (error_enable),
    .width_setting  (width_setting),
    .height_setting (height_setting),
    .dmin_setting   (dmin_setting),
    .dmax_setting   (dmax_setting),
    .dstep_setting  (dstep_setting),
    .init_setting   (init_setting)
  );

  // Band sequencer
  logic            pass_start;
  logic            pass_last_accepted;
  logic [3:0]      ctl_busy;
  logic [6:0]      width;
  logic [3:0][8:0] width_multiples;
  logic            pass_init;
  logic [3:0][6:0] slice_width;
  logic [3:0][7:0] slice_dmin;
  logic [3:0][7:0] slice_dmax;
  logic [3:0][7:0] slice_dstep;
  logic [3:0]      slice_init;
  logic [6:0]      row_steps;
  logic [3:0][6:0] band_rows;
  logic [3:0][7:0] first_row;
  logic [3:0][6:0] input_rows;
  logic [3:0]      top_edge;
  logic [3:0]      bottom_edge;

  bimini_band_sequencer u_band_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .link_rst_n         (link_rst_n),
    .start_write        (start_write),
    .clear_done         (clear_done),
    .clear_error        (clear_error),
    .done_enable        (done_enable),
    .error_enable       (error_enable),
    .width_setting      (width_setting),
    .height_setting     (height_setting),
    .dmin_setting       (dmin_setting),
    .dmax_setting       (dmax_setting),
    .dstep_setting      (dstep_setting),
    .init_setting       (init_setting),
    .status_busy        (status_busy),
    .status_done        (status_done),
    .status_error       (status_error),
    .irq                (irq),
    .pass_start         (pass_start),
    .pass_last_accepted (pass_last_accepted),
    .ctl_busy           (ctl_busy),
    .width              (width),
    .width_multiples    (width_multiples),
    .pass_init          (pass_init),
    .slice_width        (slice_width),
    .slice_dmin         (slice_dmin),
    .slice_dmax         (slice_dmax),
    .slice_dstep        (slice_dstep),
    .slice_init         (slice_init),
    .row_steps          (row_steps),
    .band_rows          (band_rows),
    .first_row          (first_row),
    .input_rows         (input_rows),
    .top_edge           (top_edge),
    .bottom_edge        (bottom_edge)
  );

  // Streams
  logic [3:0]        feed_valid;
  logic [3:0][127:0] feed_data;
  logic [3:0]        feed_credit;
  logic [3:0]        hin_valid;
  logic [3:0][63:0]  hin_data;
  logic [3:0]        hin_credit;
  logic [3:0]        hout_valid;
  logic [3:0][63:0]  hout_data;
  logic [3:0]        hout_credit;

  bimini_feature_feed u_feature_feed (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .link_rst_n  (link_rst_n),
    .rst_early_n (core_early_rst_n),
    .feat_valid  (feat_valid),
    .feat_ready  (feat_ready),
    .feat_data   (feat_data),
    .pass_start  (pass_start),
    .width       (width),
    .row_steps   (row_steps),
    .band_rows   (band_rows),
    .feed_valid  (feed_valid),
    .feed_data   (feed_data),
    .feed_credit (feed_credit)
  );

  bimini_hypothesis_split u_hypothesis_split (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .link_rst_n      (link_rst_n),
    .rst_early_n     (core_early_rst_n),
    .hyp_in_valid    (hyp_in_valid),
    .hyp_in_ready    (hyp_in_ready),
    .hyp_in_data     (hyp_in_data),
    .pass_start      (pass_start),
    .pass_init       (pass_init),
    .width_multiples (width_multiples),
    .input_rows      (input_rows),
    .hin_valid       (hin_valid),
    .hin_data        (hin_data),
    .hin_credit      (hin_credit)
  );

  bimini_hypothesis_merge u_hypothesis_merge (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .link_rst_n         (link_rst_n),
    .rst_early_n        (core_early_rst_n),
    .hyp_out_valid      (hyp_out_valid),
    .hyp_out_ready      (hyp_out_ready),
    .hyp_out_data       (hyp_out_data),
    .pass_start         (pass_start),
    .width_multiples    (width_multiples),
    .row_steps          (row_steps),
    .band_rows          (band_rows),
    .pass_last_accepted (pass_last_accepted),
    .hout_valid         (hout_valid),
    .hout_data          (hout_data),
    .hout_credit        (hout_credit)
  );

  // Slices. Scan chain i runs through chain i of every slice in instance order;
  // the spine's own part is stitched in by the flow, ahead of this gate. The
  // gate holds the first slice's scan inputs low in functional mode, so that
  // they are the same before and after stitching.
  logic [4:0][3:0] scan_chain;

  assign scan_chain[0] = scan_in & {4{scan_en}};
  assign scan_out = scan_chain[4];

  bimini_slice u_slice_0 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .feed_valid      (feed_valid[0]),
    .feed_data       (feed_data[0]),
    .feed_credit     (feed_credit[0]),
    .hin_valid       (hin_valid[0]),
    .hin_data        (hin_data[0]),
    .hin_credit      (hin_credit[0]),
    .hout_valid      (hout_valid[0]),
    .hout_data       (hout_data[0]),
    .hout_credit     (hout_credit[0]),
    .cfg_width       (slice_width[0]),
    .cfg_first_row   (first_row[0]),
    .cfg_rows        ({1'b0, band_rows[0]}),
    .cfg_top_edge    (top_edge[0]),
    .cfg_bottom_edge (bottom_edge[0]),
    .cfg_dmin        (slice_dmin[0]),
    .cfg_dmax        (slice_dmax[0]),
    .cfg_dstep       (slice_dstep[0]),
    .cfg_init        (slice_init[0]),
    .ctl_start       (pass_start),
    .ctl_busy        (ctl_busy[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[0]),
    .scan_out        (scan_chain[1])
  );

  bimini_slice u_slice_1 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .feed_valid      (feed_valid[1]),
    .feed_data       (feed_data[1]),
    .feed_credit     (feed_credit[1]),
    .hin_valid       (hin_valid[1]),
    .hin_data        (hin_data[1]),
    .hin_credit      (hin_credit[1]),
    .hout_valid      (hout_valid[1]),
    .hout_data       (hout_data[1]),
    .hout_credit     (hout_credit[1]),
    .cfg_width       (slice_width[1]),
    .cfg_first_row   (first_row[1]),
    .cfg_rows        ({1'b0, band_rows[1]}),
    .cfg_top_edge    (top_edge[1]),
    .cfg_bottom_edge (bottom_edge[1]),
    .cfg_dmin        (slice_dmin[1]),
    .cfg_dmax        (slice_dmax[1]),
    .cfg_dstep       (slice_dstep[1]),
    .cfg_init        (slice_init[1]),
    .ctl_start       (pass_start),
    .ctl_busy        (ctl_busy[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[1]),
    .scan_out        (scan_chain[2])
  );

  bimini_slice u_slice_2 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .feed_valid      (feed_valid[2]),
    .feed_data       (feed_data[2]),
    .feed_credit     (feed_credit[2]),
    .hin_valid       (hin_valid[2]),
    .hin_data        (hin_data[2]),
    .hin_credit      (hin_credit[2]),
    .hout_valid      (hout_valid[2]),
    .hout_data       (hout_data[2]),
    .hout_credit     (hout_credit[2]),
    .cfg_width       (slice_width[2]),
    .cfg_first_row   (first_row[2]),
    .cfg_rows        ({1'b0, band_rows[2]}),
    .cfg_top_edge    (top_edge[2]),
    .cfg_bottom_edge (bottom_edge[2]),
    .cfg_dmin        (slice_dmin[2]),
    .cfg_dmax        (slice_dmax[2]),
    .cfg_dstep       (slice_dstep[2]),
    .cfg_init        (slice_init[2]),
    .ctl_start       (pass_start),
    .ctl_busy        (ctl_busy[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[2]),
    .scan_out        (scan_chain[3])
  );

  bimini_slice u_slice_3 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .feed_valid      (feed_valid[3]),
    .feed_data       (feed_data[3]),
    .feed_credit     (feed_credit[3]),
    .hin_valid       (hin_valid[3]),
    .hin_data        (hin_data[3]),
    .hin_credit      (hin_credit[3]),
    .hout_valid      (hout_valid[3]),
    .hout_data       (hout_data[3]),
    .hout_credit     (hout_credit[3]),
    .cfg_width       (slice_width[3]),
    .cfg_first_row   (first_row[3]),
    .cfg_rows        ({1'b0, band_rows[3]}),
    .cfg_top_edge    (top_edge[3]),
    .cfg_bottom_edge (bottom_edge[3]),
    .cfg_dmin        (slice_dmin[3]),
    .cfg_dmax        (slice_dmax[3]),
    .cfg_dstep       (slice_dstep[3]),
    .cfg_init        (slice_init[3]),
    .ctl_start       (pass_start),
    .ctl_busy        (ctl_busy[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[3]),
    .scan_out        (scan_chain[4])
  );

endmodule
