// Time from a round's last bin to the end of its last refinement and fit
module round_time_check #(
    // Cycles after the last bin of a round before the next write-back, from the block schedule
    parameter int QUIET_AFTER_ROUND = 255,
    // Cycles after the last bin within which the round's work must end
    parameter int ROUND_WORK = 111
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        wb_valid,
    input  logic [2:0]  wb_carrier,
    input  logic [7:0]  wb_bin,
    input  logic [31:0] wb_value,
    input  logic [3:0]  pair_done,
    input  logic [63:0] pk_rd_data,
    input  logic [63:0] cfg_weights,
    input  logic [31:0] cfg_target_origin,
    input  logic [31:0] cfg_target_spacing,
    input  logic [23:0] cfg_start_origin,
    input  logic [23:0] cfg_start_spacing,
    input  logic        las_req_ready
);

    logic         pk_rd_en;
    logic [1:0]   pk_rd_bank;
    logic [7:0]   pk_rd_addr;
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
    logic [191:0] nco_word;
    logic         nco_valid;
    logic         las_req_valid;
    logic [63:0]  las_req_data;
    logic         las_drop;
    logic         fit_done;
    logic         no_fit;
    logic         single_fit;
    logic [23:0]  fit_origin;
    logic [23:0]  fit_spacing;

    foe_peak u_peak (
        .clk (clk), .rst (rst), .scan_en (1'b0),
        .wb_valid (wb_valid), .wb_carrier (wb_carrier), .wb_bin (wb_bin), .wb_value (wb_value),
        .pair_done (pair_done),
        .pk_rd_en (pk_rd_en), .pk_rd_bank (pk_rd_bank), .pk_rd_addr (pk_rd_addr), .pk_rd_data (pk_rd_data),
        .comb_origin (comb_origin), .comb_spacing (comb_spacing),
        .est_valid (est_valid), .est_freq (est_freq), .est_zero (est_zero), .est_sat (est_sat),
        .fit_div_start (fit_div_start), .fit_div_numerator_a (fit_div_numerator_a),
        .fit_div_numerator_b (fit_div_numerator_b), .fit_div_divisor (fit_div_divisor),
        .fit_div_done (fit_div_done), .fit_div_quotient_a (fit_div_quotient_a),
        .fit_div_quotient_b (fit_div_quotient_b)
    );

    foe_fit u_fit (
        .clk (clk), .rst (rst), .scan_en (1'b0),
        .round_last_bin (pair_done[3]),
        .est_valid (est_valid), .est_freq (est_freq), .est_zero (est_zero),
        .cfg_weights (cfg_weights), .cfg_target_origin (cfg_target_origin),
        .cfg_target_spacing (cfg_target_spacing), .cfg_start_origin (cfg_start_origin),
        .cfg_start_spacing (cfg_start_spacing),
        .comb_origin (comb_origin), .comb_spacing (comb_spacing),
        .nco_word (nco_word), .nco_valid (nco_valid),
        .las_req_valid (las_req_valid), .las_req_data (las_req_data),
        .las_req_ready (las_req_ready), .las_drop (las_drop),
        .fit_done (fit_done), .no_fit (no_fit), .single_fit (single_fit),
        .fit_origin (fit_origin), .fit_spacing (fit_spacing),
        .fit_div_start (fit_div_start), .fit_div_numerator_a (fit_div_numerator_a),
        .fit_div_numerator_b (fit_div_numerator_b), .fit_div_divisor (fit_div_divisor),
        .fit_div_done (fit_div_done), .fit_div_quotient_a (fit_div_quotient_a),
        .fit_div_quotient_b (fit_div_quotient_b)
    );

    // Cycles since the last bin of a round, held at the top
    logic [9:0] since_round = 10'd0;
    logic       first_cycle = 1'b1;
    logic       round_busy;

    always_ff @(posedge clk) begin
        first_cycle <= 1'b0;
        if (pair_done[3]) begin
            since_round <= 10'd1;
        end else if (since_round != 10'd0 && since_round != 10'h3FF) begin
            since_round <= since_round + 10'd1;
        end
    end

    assign round_busy = (u_peak.active && u_peak.pair == 2'd3) || est_valid || u_fit.state != u_fit.Idle
                      || fit_done;

    // Inputs: a reset first, pairs one at a time, and the quiet time after a round's last bin
    always_comb begin
        if (first_cycle) begin
            assume (rst);
        end
        assume ((pair_done & (pair_done - 4'd1)) == 4'd0);
        if (since_round != 10'd0 && since_round <= QUIET_AFTER_ROUND) begin
            assume (!wb_valid && pair_done == 4'd0);
        end

    end

    always_comb begin
        if (round_busy) begin
            assert (since_round != 10'd0 && since_round <= ROUND_WORK);
        end
    end

endmodule
