// rebab-FOE top level
module rebab_foe (
    input  logic         clk,
    input  logic         fab_clk,
    input  logic         rst_n,
    input  logic         fab_rst_n,
    input  logic [127:0] mon_tdata,
    input  logic [4:0]   mon_tuser,
    input  logic         mon_tvalid,
    input  logic         mon_tlast,
    output logic         mon_tready,
    output logic [191:0] nco_word,
    output logic         nco_valid,
    output logic [31:0]  ret_tdata,
    output logic         ret_tvalid,
    output logic         ret_tlast,
    input  logic         ret_tready,
    output logic [31:0]  las_data,
    output logic         las_valid,
    input  logic         las_ready,
    input  logic         scan_en,
    // Chains are stitched after placement, so the scan input is unread here
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out
);

    // Resets
    logic rst;
    logic rst_next;
    logic fab_rst;
    logic fab_rst_next;

    foe_reset_sync u_core_reset (
        .clk   (clk),
        .rst_n    (rst_n),
        .rst_next (rst_next),
        .rst      (rst)
    );

    foe_reset_sync u_fab_reset (
        .clk   (fab_clk),
        .rst_n    (fab_rst_n),
        .rst_next (fab_rst_next),
        .rst      (fab_rst)
    );

    assign scan_out = 8'd0;

    // Capture and sequencer
    logic        run;
    logic        sym_valid;
    logic [7:0]  sym_i;
    logic [7:0]  sym_q;
    logic [7:0]  sym_index;
    logic        sym_pass;
    logic [2:0]  sym_carrier;
    logic        cfg_wr;
    logic        cfg_rd;
    logic [7:0]  cfg_addr;
    logic [31:0] cfg_wdata;
    logic        out_of_turn;
    logic        bad_packet;

    foe_capture u_capture (
        .clk         (clk),
        .rst         (rst),
        .rst_next    (rst_next),
        .scan_en     (scan_en),
        .mon_tdata   (mon_tdata),
        .mon_tuser   (mon_tuser),
        .mon_tvalid  (mon_tvalid),
        .mon_tlast   (mon_tlast),
        .mon_tready  (mon_tready),
        .run         (run),
        .sym_valid   (sym_valid),
        .sym_i       (sym_i),
        .sym_q       (sym_q),
        .sym_index   (sym_index),
        .sym_pass    (sym_pass),
        .sym_carrier (sym_carrier),
        .cfg_wr      (cfg_wr),
        .cfg_rd      (cfg_rd),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .out_of_turn (out_of_turn),
        .bad_packet  (bad_packet)
    );

    // Fourth power and window
    logic        fp_valid;
    logic [15:0] fp_re;
    logic [15:0] fp_im;
    logic [7:0]  fp_index;
    logic        fp_pass;
    logic [2:0]  fp_carrier;

    foe_fourth_power u_fourth_power (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .run         (run),
        .sym_valid   (sym_valid),
        .sym_i       (sym_i),
        .sym_q       (sym_q),
        .sym_index   (sym_index),
        .sym_pass    (sym_pass),
        .sym_carrier (sym_carrier),
        .fp_valid    (fp_valid),
        .fp_re       (fp_re),
        .fp_im       (fp_im),
        .fp_index    (fp_index),
        .fp_pass     (fp_pass),
        .fp_carrier  (fp_carrier)
    );

    // FFT
    logic        fb_valid;
    logic [15:0] fb_re;
    logic [15:0] fb_im;
    logic [7:0]  fb_pos;
    logic        fb_pass;
    logic [2:0]  fb_carrier;

    foe_fft u_fft (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .run        (run),
        .fp_valid   (fp_valid),
        .fp_re      (fp_re),
        .fp_im      (fp_im),
        .fp_index   (fp_index),
        .fp_pass    (fp_pass),
        .fp_carrier (fp_carrier),
        .fb_valid   (fb_valid),
        .fb_re      (fb_re),
        .fb_im      (fb_im),
        .fb_pos     (fb_pos),
        .fb_pass    (fb_pass),
        .fb_carrier (fb_carrier)
    );

    // Accumulator
    logic [7:0]  cfg_period;
    logic        wb_valid;
    logic [2:0]  wb_carrier;
    logic [7:0]  wb_bin;
    logic [31:0] wb_value;
    logic [3:0]  pair_done;
    logic        pk_rd_en;
    logic [1:0]  pk_rd_bank;
    logic [7:0]  pk_rd_addr;
    logic [63:0] pk_rd_data;

    // Nothing needs round_start, because the registers count rounds at fit_done
    /* verilator lint_off PINCONNECTEMPTY */
    foe_accumulator u_accumulator (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .run         (run),
        .fb_valid    (fb_valid),
        .fb_re       (fb_re),
        .fb_im       (fb_im),
        .fb_pos      (fb_pos),
        .fb_pass     (fb_pass),
        .fb_carrier  (fb_carrier),
        .cfg_period  (cfg_period),
        .wb_valid    (wb_valid),
        .wb_carrier  (wb_carrier),
        .wb_bin      (wb_bin),
        .wb_value    (wb_value),
        .pair_done   (pair_done),
        .round_start (),
        .pk_rd_en    (pk_rd_en),
        .pk_rd_bank  (pk_rd_bank),
        .pk_rd_addr  (pk_rd_addr),
        .pk_rd_data  (pk_rd_data)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Peak search, interpolation and unwrap, with the dividers the fit borrows
    logic [23:0]  comb_origin;
    logic [23:0]  comb_spacing;
    logic         est_valid;
    logic [191:0] est_freq;
    logic [7:0]   est_zero;
    logic [7:0]   est_sat;
    logic         fit_div_start;
    logic [50:0]  fit_div_numerator_a;
    logic [50:0]  fit_div_numerator_b;
    logic [26:0]  fit_div_divisor;
    logic         fit_div_done;
    logic [23:0]  fit_div_quotient_a;
    logic [23:0]  fit_div_quotient_b;

    foe_peak u_peak (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .wb_valid            (wb_valid),
        .wb_carrier          (wb_carrier),
        .wb_bin              (wb_bin),
        .wb_value            (wb_value),
        .pair_done           (pair_done),
        .pk_rd_en            (pk_rd_en),
        .pk_rd_bank          (pk_rd_bank),
        .pk_rd_addr          (pk_rd_addr),
        .pk_rd_data          (pk_rd_data),
        .comb_origin         (comb_origin),
        .comb_spacing        (comb_spacing),
        .est_valid           (est_valid),
        .est_freq            (est_freq),
        .est_zero            (est_zero),
        .est_sat             (est_sat),
        .fit_div_start       (fit_div_start),
        .fit_div_numerator_a (fit_div_numerator_a),
        .fit_div_numerator_b (fit_div_numerator_b),
        .fit_div_divisor     (fit_div_divisor),
        .fit_div_done        (fit_div_done),
        .fit_div_quotient_a  (fit_div_quotient_a),
        .fit_div_quotient_b  (fit_div_quotient_b)
    );

    // Fit, NCO words and laser request
    logic [63:0] cfg_weights;
    logic [23:0] cfg_start_origin;
    logic [23:0] cfg_start_spacing;
    logic [31:0] cfg_target_origin;
    logic [31:0] cfg_target_spacing;
    logic        las_req_valid;
    logic [63:0] las_req_data;
    logic        las_req_ready;
    logic        las_drop;
    logic        fit_done;
    logic        no_fit;
    logic        single_fit;
    logic [23:0] fit_origin;
    logic [23:0] fit_spacing;

    foe_fit u_fit (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .round_last_bin      (pair_done[3]),
        .est_valid           (est_valid),
        .est_freq            (est_freq),
        .est_zero            (est_zero),
        .cfg_weights         (cfg_weights),
        .cfg_target_origin   (cfg_target_origin),
        .cfg_target_spacing  (cfg_target_spacing),
        .cfg_start_origin    (cfg_start_origin),
        .cfg_start_spacing   (cfg_start_spacing),
        .comb_origin         (comb_origin),
        .comb_spacing        (comb_spacing),
        .nco_word            (nco_word),
        .nco_valid           (nco_valid),
        .las_req_valid       (las_req_valid),
        .las_req_data        (las_req_data),
        .las_req_ready       (las_req_ready),
        .las_drop            (las_drop),
        .fit_done            (fit_done),
        .no_fit              (no_fit),
        .single_fit          (single_fit),
        .fit_origin          (fit_origin),
        .fit_spacing         (fit_spacing),
        .fit_div_start       (fit_div_start),
        .fit_div_numerator_a (fit_div_numerator_a),
        .fit_div_numerator_b (fit_div_numerator_b),
        .fit_div_divisor     (fit_div_divisor),
        .fit_div_done        (fit_div_done),
        .fit_div_quotient_a  (fit_div_quotient_a),
        .fit_div_quotient_b  (fit_div_quotient_b)
    );

    // Registers and readback
    foe_registers u_registers (
        .clk                (clk),
        .rst                (rst),
        .rst_next           (rst_next),
        .scan_en            (scan_en),
        .cfg_wr             (cfg_wr),
        .cfg_rd             (cfg_rd),
        .cfg_addr           (cfg_addr),
        .cfg_wdata          (cfg_wdata),
        .cfg_period         (cfg_period),
        .cfg_weights        (cfg_weights),
        .cfg_start_origin   (cfg_start_origin),
        .cfg_start_spacing  (cfg_start_spacing),
        .cfg_target_origin  (cfg_target_origin),
        .cfg_target_spacing (cfg_target_spacing),
        .est_freq           (est_freq),
        .est_zero           (est_zero),
        .est_sat            (est_sat),
        .fit_done           (fit_done),
        .no_fit             (no_fit),
        .single_fit         (single_fit),
        .fit_origin         (fit_origin),
        .fit_spacing        (fit_spacing),
        .out_of_turn        (out_of_turn),
        .bad_packet         (bad_packet),
        .las_drop           (las_drop),
        .ret_tdata          (ret_tdata),
        .ret_tvalid         (ret_tvalid),
        .ret_tlast          (ret_tlast),
        .ret_tready         (ret_tready)
    );

    // Laser bridge
    foe_laser_bridge u_laser_bridge (
        .clk           (clk),
        .rst           (rst),
        .fab_clk       (fab_clk),
        .fab_rst       (fab_rst),
        .fab_rst_next  (fab_rst_next),
        .las_req_valid (las_req_valid),
        .las_req_data  (las_req_data),
        .las_req_ready (las_req_ready),
        .las_data      (las_data),
        .las_valid     (las_valid),
        .las_ready     (las_ready)
    );

endmodule
