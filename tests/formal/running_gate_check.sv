// The peak unit with its running peak on the shared gate, against the same unit with a gate of its own
module running_gate_check #(
    // 1 takes the second copy from the mutant whose main gate lacks the est_valid term
    parameter bit SHORT_GATE = 1'b0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        wb_valid,
    input  logic [2:0]  wb_carrier,
    input  logic [7:0]  wb_bin,
    input  logic [31:0] wb_value,
    input  logic [3:0]  pair_done,
    input  logic [63:0] pk_rd_data,
    input  logic [23:0] comb_origin,
    input  logic [23:0] comb_spacing,
    input  logic        fit_div_start,
    input  logic [50:0] fit_div_numerator_a,
    input  logic [50:0] fit_div_numerator_b,
    input  logic [26:0] fit_div_divisor
);

    // Outputs of each copy
    logic         pk_rd_en [2];
    logic [1:0]   pk_rd_bank [2];
    logic [7:0]   pk_rd_addr [2];
    logic         est_valid [2];
    logic [191:0] est_freq [2];
    logic [7:0]   est_zero [2];
    logic [7:0]   est_sat [2];
    logic         fit_div_done [2];
    logic [23:0]  fit_div_quotient_a [2];
    logic [23:0]  fit_div_quotient_b [2];

    // Copy 0 shares the main gate, copy 1 has the running gate
    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
        if (copy == 1 && SHORT_GATE) begin : g_peak
            foe_peak_short_gate #(
                .RunningGate (1'b1)
            ) u_peak (
                .clk (clk), .rst (rst), .scan_en (1'b0),
                .wb_valid (wb_valid), .wb_carrier (wb_carrier), .wb_bin (wb_bin), .wb_value (wb_value),
                .pair_done (pair_done),
                .pk_rd_en (pk_rd_en[copy]), .pk_rd_bank (pk_rd_bank[copy]), .pk_rd_addr (pk_rd_addr[copy]),
                .pk_rd_data (pk_rd_data),
                .comb_origin (comb_origin), .comb_spacing (comb_spacing),
                .est_valid (est_valid[copy]), .est_freq (est_freq[copy]), .est_zero (est_zero[copy]),
                .est_sat (est_sat[copy]),
                .fit_div_start (fit_div_start), .fit_div_numerator_a (fit_div_numerator_a),
                .fit_div_numerator_b (fit_div_numerator_b), .fit_div_divisor (fit_div_divisor),
                .fit_div_done (fit_div_done[copy]), .fit_div_quotient_a (fit_div_quotient_a[copy]),
                .fit_div_quotient_b (fit_div_quotient_b[copy])
            );
        end else begin : g_peak
            foe_peak #(
                .RunningGate (copy == 1)
            ) u_peak (
                .clk (clk), .rst (rst), .scan_en (1'b0),
                .wb_valid (wb_valid), .wb_carrier (wb_carrier), .wb_bin (wb_bin), .wb_value (wb_value),
                .pair_done (pair_done),
                .pk_rd_en (pk_rd_en[copy]), .pk_rd_bank (pk_rd_bank[copy]), .pk_rd_addr (pk_rd_addr[copy]),
                .pk_rd_data (pk_rd_data),
                .comb_origin (comb_origin), .comb_spacing (comb_spacing),
                .est_valid (est_valid[copy]), .est_freq (est_freq[copy]), .est_zero (est_zero[copy]),
                .est_sat (est_sat[copy]),
                .fit_div_start (fit_div_start), .fit_div_numerator_a (fit_div_numerator_a),
                .fit_div_numerator_b (fit_div_numerator_b), .fit_div_divisor (fit_div_divisor),
                .fit_div_done (fit_div_done[copy]), .fit_div_quotient_a (fit_div_quotient_a[copy]),
                .fit_div_quotient_b (fit_div_quotient_b[copy])
            );
        end
    end

    // Inputs: a reset first, then free
    logic first_cycle = 1'b1;

    always_ff @(posedge clk) begin
        first_cycle <= 1'b0;
    end

    always_comb begin
        if (first_cycle) begin
            assume (rst);
        end
    end

    // Outputs
    always_comb begin
        assert (pk_rd_en[0] == pk_rd_en[1]);
        assert (pk_rd_bank[0] == pk_rd_bank[1]);
        assert (pk_rd_addr[0] == pk_rd_addr[1]);
        assert (est_valid[0] == est_valid[1]);
        assert (est_freq[0] == est_freq[1]);
        assert (est_zero[0] == est_zero[1]);
        assert (est_sat[0] == est_sat[1]);
        assert (fit_div_done[0] == fit_div_done[1]);
        assert (fit_div_quotient_a[0] == fit_div_quotient_a[1]);
        assert (fit_div_quotient_b[0] == fit_div_quotient_b[1]);
    end

`ifdef INDUCTION_HELPERS
    // Invariants for the induction. Every register pair is equal except the log2 pipeline,
    // which copy 0 also clocks on write-backs. Both copies clock it in every cycle of a
    // refinement and in the pair_done cycle before it, so its first stage agrees while a
    // refinement runs, and its output from step 1 on.
    always_comb begin
        if (g_copy[0].g_peak.u_peak.active) begin
            assert (g_copy[0].g_peak.u_peak.u_log2.nonzero == g_copy[1].g_peak.u_peak.u_log2.nonzero);
            assert (g_copy[0].g_peak.u_peak.u_log2.exponent == g_copy[1].g_peak.u_peak.u_log2.exponent);
            assert (g_copy[0].g_peak.u_peak.u_log2.fraction == g_copy[1].g_peak.u_peak.u_log2.fraction);
        end
        if (g_copy[0].g_peak.u_peak.active && g_copy[0].g_peak.u_peak.step != 4'd0) begin
            assert (g_copy[0].g_peak.u_peak.u_log2.log_value == g_copy[1].g_peak.u_peak.u_log2.log_value);
        end
`include "running_gate_registers.svh"
    end
`endif

    // The log2 pipelines apart, also in a cycle that starts a refinement
    logic log2_apart;

    assign log2_apart = g_copy[0].g_peak.u_peak.u_log2.log_value != g_copy[1].g_peak.u_peak.u_log2.log_value
                     || g_copy[0].g_peak.u_peak.u_log2.exponent != g_copy[1].g_peak.u_peak.u_log2.exponent;

    always_comb begin
        cover (log2_apart);
        cover (log2_apart && !g_copy[0].g_peak.u_peak.active && pair_done != 4'd0);
    end

endmodule
