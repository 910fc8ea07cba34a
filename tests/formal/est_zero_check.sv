// Peak, fit and registers as built, against the same three with the mutated est_zero store
module est_zero_check #(
    // 0 lets the upstream write back while the fit runs, which the schedule never does
    parameter bit QUIET_DURING_FIT = 1'b1
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        rst_next,
    input  logic        wb_valid,
    input  logic [2:0]  wb_carrier,
    input  logic [7:0]  wb_bin,
    input  logic [31:0] wb_value,
    input  logic [3:0]  pair_done,
    input  logic [63:0] pk_rd_data,
    input  logic        cfg_wr,
    input  logic        cfg_rd,
    input  logic [7:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    input  logic        out_of_turn,
    input  logic        bad_packet,
    input  logic        las_req_ready,
    input  logic        ret_tready
);

    // Outputs of each copy
    logic [191:0] nco_word [2];
    logic         nco_valid [2];
    logic         las_req_valid [2];
    logic [63:0]  las_req_data [2];
    logic         pk_rd_en [2];
    logic [1:0]   pk_rd_bank [2];
    logic [7:0]   pk_rd_addr [2];
    logic [7:0]   cfg_period [2];
    logic [31:0]  ret_tdata [2];
    logic         ret_tvalid [2];
    logic         ret_tlast [2];

    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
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
        logic [63:0]  cfg_weights;
        logic [23:0]  cfg_start_origin;
        logic [23:0]  cfg_start_spacing;
        logic [31:0]  cfg_target_origin;
        logic [31:0]  cfg_target_spacing;
        logic         las_drop;
        logic         fit_done;
        logic         no_fit;
        logic         single_fit;
        logic [23:0]  fit_origin;
        logic [23:0]  fit_spacing;

        if (copy == 0) begin : g_built
            foe_peak u_peak (
                .clk (clk), .rst (rst), .scan_en (1'b0),
                .wb_valid (wb_valid), .wb_carrier (wb_carrier), .wb_bin (wb_bin), .wb_value (wb_value),
                .pair_done (pair_done),
                .pk_rd_en (pk_rd_en[copy]), .pk_rd_bank (pk_rd_bank[copy]), .pk_rd_addr (pk_rd_addr[copy]),
                .pk_rd_data (pk_rd_data),
                .comb_origin (comb_origin), .comb_spacing (comb_spacing),
                .est_valid (est_valid), .est_freq (est_freq), .est_zero (est_zero), .est_sat (est_sat),
                .fit_div_start (fit_div_start), .fit_div_numerator_a (fit_div_numerator_a),
                .fit_div_numerator_b (fit_div_numerator_b), .fit_div_divisor (fit_div_divisor),
                .fit_div_done (fit_div_done), .fit_div_quotient_a (fit_div_quotient_a),
                .fit_div_quotient_b (fit_div_quotient_b)
            );
        end else begin : g_mutant
            foe_peak_est_zero u_peak (
                .clk (clk), .rst (rst), .scan_en (1'b0),
                .wb_valid (wb_valid), .wb_carrier (wb_carrier), .wb_bin (wb_bin), .wb_value (wb_value),
                .pair_done (pair_done),
                .pk_rd_en (pk_rd_en[copy]), .pk_rd_bank (pk_rd_bank[copy]), .pk_rd_addr (pk_rd_addr[copy]),
                .pk_rd_data (pk_rd_data),
                .comb_origin (comb_origin), .comb_spacing (comb_spacing),
                .est_valid (est_valid), .est_freq (est_freq), .est_zero (est_zero), .est_sat (est_sat),
                .fit_div_start (fit_div_start), .fit_div_numerator_a (fit_div_numerator_a),
                .fit_div_numerator_b (fit_div_numerator_b), .fit_div_divisor (fit_div_divisor),
                .fit_div_done (fit_div_done), .fit_div_quotient_a (fit_div_quotient_a),
                .fit_div_quotient_b (fit_div_quotient_b)
            );
        end

        foe_fit u_fit (
            .clk (clk), .rst (rst), .scan_en (1'b0),
            .round_last_bin (pair_done[3]),
            .est_valid (est_valid), .est_freq (est_freq), .est_zero (est_zero),
            .cfg_weights (cfg_weights), .cfg_target_origin (cfg_target_origin),
            .cfg_target_spacing (cfg_target_spacing), .cfg_start_origin (cfg_start_origin),
            .cfg_start_spacing (cfg_start_spacing),
            .comb_origin (comb_origin), .comb_spacing (comb_spacing),
            .nco_word (nco_word[copy]), .nco_valid (nco_valid[copy]),
            .las_req_valid (las_req_valid[copy]), .las_req_data (las_req_data[copy]),
            .las_req_ready (las_req_ready), .las_drop (las_drop),
            .fit_done (fit_done), .no_fit (no_fit), .single_fit (single_fit),
            .fit_origin (fit_origin), .fit_spacing (fit_spacing),
            .fit_div_start (fit_div_start), .fit_div_numerator_a (fit_div_numerator_a),
            .fit_div_numerator_b (fit_div_numerator_b), .fit_div_divisor (fit_div_divisor),
            .fit_div_done (fit_div_done), .fit_div_quotient_a (fit_div_quotient_a),
            .fit_div_quotient_b (fit_div_quotient_b)
        );

        foe_registers u_registers (
            .clk (clk), .rst (rst), .rst_next (rst_next), .scan_en (1'b0),
            .cfg_wr (cfg_wr), .cfg_rd (cfg_rd), .cfg_addr (cfg_addr), .cfg_wdata (cfg_wdata),
            .cfg_period (cfg_period[copy]), .cfg_weights (cfg_weights),
            .cfg_start_origin (cfg_start_origin), .cfg_start_spacing (cfg_start_spacing),
            .cfg_target_origin (cfg_target_origin), .cfg_target_spacing (cfg_target_spacing),
            .est_freq (est_freq), .est_zero (est_zero), .est_sat (est_sat),
            .fit_done (fit_done), .no_fit (no_fit), .single_fit (single_fit),
            .fit_origin (fit_origin), .fit_spacing (fit_spacing),
            .out_of_turn (out_of_turn), .bad_packet (bad_packet), .las_drop (las_drop),
            .ret_tdata (ret_tdata[copy]), .ret_tvalid (ret_tvalid[copy]), .ret_tlast (ret_tlast[copy]),
            .ret_tready (ret_tready)
        );
    end

    // Round in progress: the last pair refined, the estimates handed over, the fit running
    logic first_cycle = 1'b1;
    logic after_store;
    logic round_busy;

    always_ff @(posedge clk) begin
        first_cycle <= 1'b0;
    end

    assign after_store = g_copy[0].est_valid || g_copy[0].u_fit.state != g_copy[0].u_fit.Idle
                       || g_copy[0].fit_done;
    assign round_busy = (g_copy[0].g_built.u_peak.active && g_copy[0].g_built.u_peak.pair == 2'd3)
                      || (QUIET_DURING_FIT ? after_store : g_copy[0].est_valid);

    // Inputs: a reset first, pairs one at a time, no write-back or pair while the round is busy
    always_comb begin
        if (first_cycle) begin
            assume (rst);
        end
        assume ((pair_done & (pair_done - 4'd1)) == 4'd0);
        if (round_busy) begin
            assume (!wb_valid && pair_done == 4'd0);
        end
    end

    // Outputs
    always_comb begin
        assert (nco_word[0] == nco_word[1]);
        assert (nco_valid[0] == nco_valid[1]);
        assert (las_req_valid[0] == las_req_valid[1]);
        assert (las_req_data[0] == las_req_data[1]);
        assert (pk_rd_en[0] == pk_rd_en[1]);
        assert (pk_rd_bank[0] == pk_rd_bank[1]);
        assert (pk_rd_addr[0] == pk_rd_addr[1]);
        assert (cfg_period[0] == cfg_period[1]);
        assert (ret_tdata[0] == ret_tdata[1]);
        assert (ret_tvalid[0] == ret_tvalid[1]);
        assert (ret_tlast[0] == ret_tlast[1]);
    end

`ifdef INDUCTION_HELPERS
    // Invariants for the induction. The copies differ only in est_zero and in the fit's feed,
    // product and weighted terms, and those agree whenever they are used.
    always_comb begin
        if (after_store) begin
            assert (!g_copy[0].g_built.u_peak.active);
            assert (g_copy[0].est_zero == {g_copy[0].g_built.u_peak.zero[1], g_copy[0].g_built.u_peak.zero[0],
                                           g_copy[0].g_built.u_peak.held_zero});
            assert (g_copy[1].est_zero == g_copy[0].est_zero);
        end
        if (g_copy[0].u_fit.feed_valid) begin
            assert (g_copy[0].u_fit.feed_weight == g_copy[1].u_fit.feed_weight);
        end
        if (g_copy[0].u_fit.part_valid) begin
            assert (g_copy[0].u_fit.part_low == g_copy[1].u_fit.part_low);
            assert (g_copy[0].u_fit.part_high == g_copy[1].u_fit.part_high);
        end
        if (g_copy[0].u_fit.weighted_valid) begin
            assert (g_copy[0].u_fit.weighted_freq == g_copy[1].u_fit.weighted_freq);
        end
`include "equal_registers.svh"
    end
`endif

    // The mutation is seen inside: the two est_zero registers apart
    always_comb begin
        cover (g_copy[0].est_zero != g_copy[1].est_zero);
    end

endmodule
