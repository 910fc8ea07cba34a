// Peak search and refinement. We keep the largest Y-pass bin of each carrier as it is
// written back, and once a pair's bank is quiet we read the two neighbours of each peak,
// take log2 of the three bins, divide for the vertex of the parabola and unwrap the
// result toward the reference comb. The two dividers also serve the fit unit, which
// only starts them after est_valid, while this unit waits for the next pair.
// With RunningGate set (release 1.3) the running peak has a clock gate of its own, opened by a
// write-back, and the unit's main gate stays shut through write-backs.
module foe_peak #(
    parameter bit RunningGate = foe_grade_pkg::PeakRunningGate
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         wb_valid,
    // Only the parity of the carrier picks the running peak, pair_done tells the pairs apart
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]   wb_carrier,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [7:0]   wb_bin,
    input  logic [31:0]  wb_value,
    input  logic [3:0]   pair_done,
    output logic         pk_rd_en,
    output logic [1:0]   pk_rd_bank,
    output logic [7:0]   pk_rd_addr,
    input  logic [63:0]  pk_rd_data,
    input  logic [23:0]  comb_origin,
    input  logic [23:0]  comb_spacing,
    output logic         est_valid,
    output logic [191:0] est_freq,
    output logic [7:0]   est_zero,
    output logic [7:0]   est_sat,
    // Dividers lent to the fit unit
    input  logic         fit_div_start,
    input  logic [50:0]  fit_div_numerator_a,
    input  logic [50:0]  fit_div_numerator_b,
    input  logic [26:0]  fit_div_divisor,
    output logic         fit_div_done,
    output logic [23:0]  fit_div_quotient_a,
    output logic [23:0]  fit_div_quotient_b
);

    localparam logic [3:0] StepDivide = 4'd9;
    localparam logic [3:0] StepWait   = 4'd10;
    localparam logic [3:0] StepStore  = 4'd11;

    function automatic logic [6:0] reverse7(input logic [6:0] value);
        for (int i = 0; i < 7; i++) begin
            reverse7[i] = value[6 - i];
        end
    endfunction

    logic       active;
    logic [1:0] pair;
    logic [3:0] step;
    logic [1:0] divider_busy;
    logic [1:0] divider_done;
    logic       fit_owner;
    logic       gate_enable;
    logic       gclk;
    logic       running_gclk;

    assign gate_enable = (wb_valid & ~RunningGate) | (|pair_done) | fit_div_start | active | est_valid
                       | pk_rd_en | (|divider_busy);

    foe_clock_gate u_clock_gate (
        .clk     (clk),
        .en      (gate_enable),
        .rst     (rst),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    // Running peak of each carrier of the pair, lowest bin on a tie
    logic [31:0] peak_value [2];
    logic [7:0]  peak_bin   [2];
    logic        slot;

    assign slot = wb_carrier[0];

    if (RunningGate) begin : g_running_gate
        foe_clock_gate u_clock_gate (
            .clk     (clk),
            .en      (wb_valid),
            .rst     (rst),
            .test_en (scan_en),
            .gclk    (running_gclk)
        );
    end else begin : g_running_shared
        assign running_gclk = gclk;
    end

    always_ff @(posedge running_gclk) begin
        if (wb_valid) begin
            if (wb_bin == 8'd0 || wb_value > peak_value[slot]
                || (wb_value == peak_value[slot] && wb_bin < peak_bin[slot])) begin
                peak_value[slot] <= wb_value;
                peak_bin[slot] <= wb_bin;
            end
        end
    end

    // Sequence per pair
    logic divider_finished;

    assign divider_finished = (&divider_done) & ~fit_owner;

    always_ff @(posedge gclk) begin
        if (rst) begin
            active <= 1'b0;
            pair <= 2'd0;
            step <= 4'd0;
        end else if (!active) begin
            if (|pair_done) begin
                active <= 1'b1;
                step <= 4'd0;
                pair <= {pair_done[3] | pair_done[2], pair_done[3] | pair_done[1]};
            end
        end else if (step == StepWait) begin
            if (divider_finished) begin
                step <= StepStore;
            end
        end else if (step == StepStore) begin
            active <= 1'b0;
        end else begin
            step <= step + 4'd1;
        end
    end

    // Neighbour reads: even carrier k-1, k+1, then odd carrier k-1, k+1
    logic [1:0] next_read;
    logic       next_read_valid;
    logic [6:0] next_bin;

    always_comb begin
        next_read_valid = 1'b0;
        next_read = 2'd0;
        if (!active) begin
            next_read_valid = |pair_done;
        end else if (step < 4'd3) begin
            next_read_valid = 1'b1;
            next_read = step[1:0] + 2'd1;
        end
        next_bin = next_read[0] ? peak_bin[next_read[1]][6:0] + 7'd1 : peak_bin[next_read[1]][6:0] - 7'd1;
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            pk_rd_en <= 1'b0;
        end else begin
            pk_rd_en <= next_read_valid;
        end
    end

    always_ff @(posedge gclk) begin
        if (!active && |pair_done) begin
            pk_rd_bank <= {pair_done[3] | pair_done[2], pair_done[3] | pair_done[1]};
        end
        if (next_read_valid) begin
            pk_rd_addr <= {next_read[1], reverse7(next_bin)};
        end
    end

    // log2 of the two peaks, then of the four neighbours as their reads return
    logic [1:0]  returned_read;
    logic [7:0]  returned_peak;
    logic        returned_high;
    logic [31:0] log_input;
    logic [15:0] log_output;

    // Bit 7 of k+1 or k-1 picks the half of the word
    assign returned_read = 2'(step - 4'd2);
    assign returned_peak = peak_bin[returned_read[1]];
    assign returned_high = returned_peak[7] ^ (returned_read[0] ? &returned_peak[6:0] : ~|returned_peak[6:0]);

    always_comb begin
        if (step == 4'd0) begin
            log_input = peak_value[0];
        end else if (step == 4'd1) begin
            log_input = peak_value[1];
        end else if (returned_high) begin
            log_input = pk_rd_data[63:32];
        end else begin
            log_input = pk_rd_data[31:0];
        end
    end

    foe_log2 u_log2 (
        .clk       (gclk),
        .value     (log_input),
        .log_value (log_output)
    );

    logic [15:0] log_zero  [2];
    logic [15:0] log_minus [2];
    logic [15:0] log_plus  [2];

    always_ff @(posedge gclk) begin
        if (active) begin
            case (step)
                4'd2: log_zero[0] <= log_output;
                4'd3: log_zero[1] <= log_output;
                4'd4: log_minus[0] <= log_output;
                4'd5: log_plus[0] <= log_output;
                4'd6: log_minus[1] <= log_output;
                4'd7: log_plus[1] <= log_output;
                default: ;
            endcase
        end
    end

    // Parabola terms and the reference comb of each carrier
    logic signed [16:0] vertex_numerator   [2];
    logic [16:0]        vertex_denominator [2];
    logic [23:0]        reference          [2];
    logic [23:0]        coarse             [2];
    logic [23:0]        offset             [2];
    logic               flat               [2];
    logic [50:0]        peak_numerator     [2];

    for (genvar i = 0; i < 2; i++) begin : g_terms
        assign coarse[i] = {{2{peak_bin[i][7]}}, peak_bin[i], 14'd0};
        assign peak_numerator[i] = 51'($signed({vertex_numerator[i], 14'd0}));

        always_ff @(posedge gclk) begin
            if (active && step == 4'd8) begin
                vertex_numerator[i] <= $signed({1'b0, log_plus[i]}) - $signed({1'b0, log_minus[i]});
                vertex_denominator[i] <= {16'({log_zero[i], 1'b0} - {1'b0, log_minus[i]} - {1'b0, log_plus[i]}), 1'b0};
                reference[i] <= comb_origin + 24'(comb_spacing * {21'd0, pair, 1'(i)});
            end
            if (active && step == StepDivide) begin
                flat[i] <= vertex_denominator[i] == 17'd0;
                offset[i] <= coarse[i] - reference[i];
            end
        end
    end

    // Dividers, shared with the fit
    logic        divider_start;
    logic [50:0] divider_numerator [2];
    logic [26:0] divider_divisor   [2];
    logic [23:0] quotient          [2];

    assign divider_start = fit_div_start | (active && step == StepDivide);
    assign divider_numerator[0] = fit_div_start ? fit_div_numerator_a : peak_numerator[0];
    assign divider_numerator[1] = fit_div_start ? fit_div_numerator_b : peak_numerator[1];
    assign divider_divisor[0] = fit_div_start ? fit_div_divisor : {10'd0, vertex_denominator[0]};
    assign divider_divisor[1] = fit_div_start ? fit_div_divisor : {10'd0, vertex_denominator[1]};

    for (genvar i = 0; i < 2; i++) begin : g_divider
        foe_divider #(
            .NUMERATOR_WIDTH (50),
            .DIVISOR_WIDTH   (27),
            .RESULT_WIDTH    (24),
            .SHORT_QUOTIENT  (15),
            .LONG_QUOTIENT   (28)
        ) u_divider (
            .clk           (gclk),
            .rst           (rst),
            .start         (divider_start),
            .long_quotient (fit_div_start),
            .numerator     (divider_numerator[i]),
            .divisor       (divider_divisor[i]),
            .busy          (divider_busy[i]),
            .done          (divider_done[i]),
            .quotient      (quotient[i])
        );
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            fit_owner <= 1'b0;
        end else if (fit_div_start) begin
            fit_owner <= 1'b1;
        end else if (divider_done[0]) begin
            fit_owner <= 1'b0;
        end
    end

    assign fit_div_done = (&divider_done) & fit_owner;
    assign fit_div_quotient_a = quotient[0];
    assign fit_div_quotient_b = quotient[1];

    // Vertex offset and unwrap. The four candidates f_raw + m * 2^22 share bits 21:0, so
    // the nearest one to the reference is the one whose distance has bits 23:22 of 00
    // (below 2^21) or 11 (above 2^21); at exactly 2^21 the lower m wins.
    logic [23:0] raw      [2];
    logic [23:0] distance [2];
    logic [23:0] unwrapped [2];

    for (genvar i = 0; i < 2; i++) begin : g_unwrap
        logic [23:0] delta;
        logic [1:0]  top;
        logic [21:0] low;
        logic        below;
        logic [1:0]  turns;

        assign delta = flat[i] ? 24'd0 : quotient[i];

        always_ff @(posedge gclk) begin
            if (step == StepWait && divider_finished) begin
                raw[i] <= coarse[i] + delta;
                distance[i] <= offset[i] + delta;
            end
        end

        assign top = distance[i][23:22];
        assign low = distance[i][21:0];
        assign below = (low > 22'h20_0000) || (low == 22'h20_0000 && top != 2'd2);
        assign turns = below ? ~top : 2'(-top);
        assign unwrapped[i] = {raw[i][23:22] + turns, raw[i][21:0]};
    end

    // Results, published together when the last pair is done
    logic [23:0] held_freq [6];
    logic [5:0]  held_zero;
    logic [5:0]  held_sat;
    logic        zero [2];
    logic        saturated [2];

    assign zero[0] = peak_value[0] == 32'd0;
    assign zero[1] = peak_value[1] == 32'd0;
    assign saturated[0] = peak_value[0] == 32'hFFFF_FFFF;
    assign saturated[1] = peak_value[1] == 32'hFFFF_FFFF;

    always_ff @(posedge gclk) begin
        if (active && step == StepStore && pair != 2'd3) begin
            held_freq[{pair, 1'b0}] <= unwrapped[0];
            held_freq[{pair, 1'b1}] <= unwrapped[1];
            held_zero[{pair, 1'b0}] <= zero[0];
            held_zero[{pair, 1'b1}] <= zero[1];
            held_sat[{pair, 1'b0}] <= saturated[0];
            held_sat[{pair, 1'b1}] <= saturated[1];
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            est_valid <= 1'b0;
            est_freq <= '0;
            est_zero <= '0;
            est_sat <= '0;
        end else begin
            est_valid <= active && step == StepStore && pair == 2'd3;
            if (active && step == StepStore && pair == 2'd3) begin
                est_freq <= {unwrapped[1], unwrapped[0], held_freq[5], held_freq[4], held_freq[3],
                             held_freq[2], held_freq[1], held_freq[0]};
                est_zero <= {zero[1], zero[0], held_zero};
                est_sat <= {saturated[1], saturated[0], held_sat};
            end
        end
    end

    // Checks
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(wb_valid && active))
                else $error("write-back while a pair is being refined");
            assert (!(|pair_done && active))
                else $error("pair %b done while the previous pair is being refined", pair_done);
            assert (!(fit_div_start && (active || |divider_busy)))
                else $error("fit claims the dividers while they are in use");
            assert ($countones(pair_done) <= 1)
                else $error("two pairs done at once");
        end
    end

endmodule
