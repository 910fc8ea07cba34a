// Weighted least-squares comb through the eight carrier estimates. We form the five sums
// in a short pipeline, then the determinant and the two numerators on three sequential
// multipliers, and divide on the peak unit's two dividers. One weighted carrier keeps the
// last spacing and solves for the origin alone, and none leaves the comb as it was.
// New NCO words and the laser request follow every fit.
module foe_fit (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    // pair_done[3] of the accumulator, where the weights and targets are latched
    input  logic         round_last_bin,
    input  logic         est_valid,
    input  logic [191:0] est_freq,
    input  logic [7:0]   est_zero,
    input  logic [63:0]  cfg_weights,
    input  logic [31:0]  cfg_target_origin,
    input  logic [31:0]  cfg_target_spacing,
    input  logic [23:0]  cfg_start_origin,
    input  logic [23:0]  cfg_start_spacing,
    output logic [23:0]  comb_origin,
    output logic [23:0]  comb_spacing,
    output logic [191:0] nco_word,
    output logic         nco_valid,
    output logic         las_req_valid,
    output logic [63:0]  las_req_data,
    input  logic         las_req_ready,
    output logic         las_drop,
    output logic         fit_done,
    output logic         no_fit,
    output logic         single_fit,
    output logic [23:0]  fit_origin,
    output logic [23:0]  fit_spacing,
    // Dividers of the peak unit
    output logic         fit_div_start,
    output logic [50:0]  fit_div_numerator_a,
    output logic [50:0]  fit_div_numerator_b,
    output logic [26:0]  fit_div_divisor,
    input  logic         fit_div_done,
    input  logic [23:0]  fit_div_quotient_a,
    input  logic [23:0]  fit_div_quotient_b
);

    typedef enum logic [3:0] {
        Idle,
        Sum,
        FirstProducts,
        SecondProducts,
        Divide,
        SingleProduct,
        SingleOrigin,
        Publish
    } state_t;

    state_t state;
    logic   nco_update;
    logic   gclk;
    logic   nco_clock;

    foe_clock_gate u_clock_gate (
        .clk     (clk),
        .en      (round_last_bin | est_valid | (state != Idle) | las_req_valid | las_drop | fit_done),
        .rst     (rst),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    // The NCO lanes have their own gate, so the 192 port registers need no load enable
    foe_clock_gate u_nco_clock_gate (
        .clk     (clk),
        .en      (nco_update | nco_valid),
        .rst     (rst),
        .test_en (scan_en),
        .gclk    (nco_clock)
    );

    // Configuration, latched at the round's last bin
    logic [63:0] weights;
    logic [31:0] target_origin;
    logic [31:0] target_spacing;

    always_ff @(posedge gclk) begin
        if (rst) begin
            weights <= '0;
            target_origin <= '0;
            target_spacing <= '0;
        end else if (round_last_bin) begin
            weights <= cfg_weights;
            target_origin <= cfg_target_origin;
            target_spacing <= cfg_target_spacing;
        end
    end

    // Last comb, or the start comb before the first fit
    logic fitted;

    assign comb_origin = fitted ? fit_origin : cfg_start_origin;
    assign comb_spacing = fitted ? fit_spacing : cfg_start_spacing;

    // Sums: feed, split product w * f, join, accumulate
    logic [3:0] sum_index;
    logic       sum_last;

    assign sum_last = state == Sum && sum_index == 4'd11;

    logic               feed_valid;
    logic [7:0]         feed_weight;
    logic signed [23:0] feed_freq;
    logic [2:0]         feed_carrier;
    logic [5:0]         feed_square;

    always_ff @(posedge gclk) begin
        if (rst) begin
            feed_valid <= 1'b0;
        end else begin
            feed_valid <= state == Sum && !sum_index[3];
        end
    end

    always_ff @(posedge gclk) begin
        feed_weight <= est_zero[sum_index[2:0]] ? 8'd0 : weights[8 * sum_index[2:0] +: 8];
        feed_freq <= est_freq[24 * sum_index[2:0] +: 24];
        feed_carrier <= sum_index[2:0];
        feed_square <= 6'(sum_index[2:0] * sum_index[2:0]);
    end

    logic               part_valid;
    logic [2:0]         part_carrier;
    logic signed [27:0] part_low;
    logic signed [27:0] part_high;
    logic [10:0]        sum_weight;
    logic [12:0]        sum_x;
    logic [15:0]        sum_xx;
    logic [1:0]         used;
    logic [2:0]         single_carrier;

    always_ff @(posedge gclk) begin
        if (rst) begin
            part_valid <= 1'b0;
        end else begin
            part_valid <= feed_valid;
        end
    end

    always_ff @(posedge gclk) begin
        part_carrier <= feed_carrier;
        part_low <= 28'(feed_freq) * $signed({24'd0, feed_weight[3:0]});
        part_high <= 28'(feed_freq) * $signed({24'd0, feed_weight[7:4]});
        if (state == Idle) begin
            sum_weight <= '0;
            sum_x <= '0;
            sum_xx <= '0;
            used <= '0;
        end else if (feed_valid) begin
            sum_weight <= sum_weight + 11'(feed_weight);
            sum_x <= sum_x + 13'(feed_weight) * 13'(feed_carrier);
            sum_xx <= sum_xx + 16'(feed_weight) * 16'(feed_square);
            if (feed_weight != 8'd0) begin
                used <= (used == 2'd2) ? 2'd2 : used + 2'd1;
                single_carrier <= feed_carrier;
            end
        end
    end

    logic               weighted_valid;
    logic [2:0]         weighted_carrier;
    logic signed [31:0] weighted_freq;

    always_ff @(posedge gclk) begin
        if (rst) begin
            weighted_valid <= 1'b0;
        end else begin
            weighted_valid <= part_valid;
        end
    end

    always_ff @(posedge gclk) begin
        weighted_carrier <= part_carrier;
        weighted_freq <= (32'(part_high) <<< 4) + 32'(part_low);
    end

    logic signed [34:0] sum_y;
    logic signed [36:0] sum_xy;

    always_ff @(posedge gclk) begin
        if (state == Idle) begin
            sum_y <= '0;
            sum_xy <= '0;
        end else if (weighted_valid) begin
            sum_y <= sum_y + 35'(weighted_freq);
            sum_xy <= sum_xy + 37'(weighted_freq) * $signed({34'd0, weighted_carrier});
        end
    end

    // Determinant and numerators: S*Sxx - Sx*Sx, S*Sxy - Sx*Sy, Sxx*Sy - Sx*Sxy
    logic               products_start;
    logic               second;
    logic [16:0]        det_multiplicand;
    logic [36:0]        spacing_multiplicand;
    logic [36:0]        origin_multiplicand;
    logic [15:0]        det_multiplier;
    logic [15:0]        spacing_multiplier;
    logic [15:0]        origin_multiplier;
    logic [2:0]         product_done;
    logic [2:0]         product_busy;
    logic               products_done;
    logic [27:0]        determinant;
    logic [48:0]        spacing_numerator;
    logic [50:0]        origin_numerator;

    assign products_done = &product_done;

    // The second products start in the last cycle of FirstProducts
    assign second = state == FirstProducts;
    assign products_start = (sum_last && used == 2'd2) || (state == FirstProducts && products_done);
    assign det_multiplicand = second ? 17'(sum_x) : 17'(sum_xx);
    assign det_multiplier = second ? 16'(sum_x) : 16'(sum_weight);
    assign spacing_multiplicand = second ? 37'(sum_y) : sum_xy;
    assign spacing_multiplier = second ? 16'(sum_x) : 16'(sum_weight);
    assign origin_multiplicand = second ? sum_xy : 37'(sum_y);
    assign origin_multiplier = second ? 16'(sum_x) : sum_xx;

    foe_multiplier #(
        .MULTIPLICAND_WIDTH (17),
        .MULTIPLIER_WIDTH   (16),
        .PRODUCT_WIDTH      (28)
    ) u_determinant (
        .clk          (gclk),
        .rst          (rst),
        .start        (products_start),
        .accumulate   (second),
        .subtract     (second),
        .multiplicand (det_multiplicand),
        .multiplier   (det_multiplier),
        .busy         (product_busy[0]),
        .done         (product_done[0]),
        .product      (determinant)
    );

    foe_multiplier #(
        .MULTIPLICAND_WIDTH (37),
        .MULTIPLIER_WIDTH   (16),
        .PRODUCT_WIDTH      (49)
    ) u_spacing (
        .clk          (gclk),
        .rst          (rst),
        .start        (products_start),
        .accumulate   (second),
        .subtract     (second),
        .multiplicand (spacing_multiplicand),
        .multiplier   (spacing_multiplier),
        .busy         (product_busy[1]),
        .done         (product_done[1]),
        .product      (spacing_numerator)
    );

    foe_multiplier #(
        .MULTIPLICAND_WIDTH (37),
        .MULTIPLIER_WIDTH   (16),
        .PRODUCT_WIDTH      (51)
    ) u_origin (
        .clk          (gclk),
        .rst          (rst),
        .start        (products_start),
        .accumulate   (second),
        .subtract     (second),
        .multiplicand (origin_multiplicand),
        .multiplier   (origin_multiplier),
        .busy         (product_busy[2]),
        .done         (product_done[2]),
        .product      (origin_numerator)
    );

    assign fit_div_numerator_a = origin_numerator;
    assign fit_div_numerator_b = 51'($signed(spacing_numerator));
    assign fit_div_divisor = determinant[26:0];

    // One weighted carrier: A = f_j - B * j with the last spacing
    logic [23:0] single_offset;
    logic [23:0] new_origin;
    logic [23:0] new_spacing;

    always_ff @(posedge gclk) begin
        if (state == SingleProduct) begin
            single_offset <= 24'(comb_spacing * {21'd0, single_carrier});
        end
    end

    always_comb begin
        if (state == SingleOrigin) begin
            new_origin = est_freq[24 * single_carrier +: 24] - single_offset;
            new_spacing = comb_spacing;
        end else begin
            new_origin = fit_div_quotient_a;
            new_spacing = fit_div_quotient_b;
        end
    end

    // Sequence
    always_ff @(posedge gclk) begin
        if (rst) begin
            state <= Idle;
            sum_index <= 4'd0;
            fit_div_start <= 1'b0;
        end else begin
            fit_div_start <= 1'b0;
            case (state)
                Idle: begin
                    sum_index <= 4'd0;
                    if (est_valid) begin
                        state <= Sum;
                    end
                end
                Sum: begin
                    sum_index <= sum_index + 4'd1;
                    if (sum_last) begin
                        if (used == 2'd2) begin
                            state <= FirstProducts;
                        end else if (used == 2'd1) begin
                            state <= SingleProduct;
                        end else begin
                            state <= Idle;
                        end
                    end
                end
                FirstProducts: begin
                    if (products_done) begin
                        state <= SecondProducts;
                    end
                end
                SecondProducts: begin
                    if (products_done) begin
                        state <= Divide;
                        fit_div_start <= 1'b1;
                    end
                end
                Divide: begin
                    if (fit_div_done) begin
                        state <= Publish;
                    end
                end
                SingleProduct: begin
                    state <= SingleOrigin;
                end
                SingleOrigin: begin
                    state <= Publish;
                end
                default: begin
                    state <= Idle;
                end
            endcase
        end
    end

    // Comb and status
    always_ff @(posedge gclk) begin
        if (rst) begin
            fitted <= 1'b0;
            fit_origin <= '0;
            fit_spacing <= '0;
            fit_done <= 1'b0;
            no_fit <= 1'b0;
            single_fit <= 1'b0;
        end else begin
            fit_done <= (sum_last && used == 2'd0) || state == Publish;
            if ((state == Divide && fit_div_done) || state == SingleOrigin) begin
                fitted <= 1'b1;
                fit_origin <= new_origin;
                fit_spacing <= new_spacing;
            end
            if (sum_last) begin
                no_fit <= used == 2'd0;
                single_fit <= used == 2'd1;
            end
        end
    end

    // Lanes and laser request
    logic [23:0] lane_origin;
    logic [23:0] lane_spacing;

    always_ff @(posedge gclk) begin
        if (rst) begin
            lane_origin <= '0;
            lane_spacing <= '0;
            nco_update <= 1'b0;
            las_req_valid <= 1'b0;
            las_drop <= 1'b0;
        end else begin
            nco_update <= state == Publish;
            las_req_valid <= state == Publish;
            las_drop <= las_req_valid & ~las_req_ready;
            if (state == Publish) begin
                lane_origin <= -fit_origin;
                lane_spacing <= -fit_spacing;
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (state == Publish) begin
            las_req_data <= {32'($signed(fit_origin)) - target_origin, 32'($signed(fit_spacing)) - target_spacing};
        end
    end

    // The gate stays open for the cycle after nco_update, when nco_valid falls. The lane
    // inputs do not change then, so nco_word takes the same words a second time.
    always_ff @(posedge nco_clock) begin
        if (rst) begin
            nco_valid <= 1'b0;
            nco_word <= '0;
        end else begin
            nco_valid <= nco_update;
            for (int c = 0; c < 8; c++) begin
                nco_word[24 * c +: 24] <= lane_origin + 24'(c) * lane_spacing;
            end
        end
    end

    // Checks
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(est_valid && state != Idle))
                else $error("estimates arrived while the fit is busy");
            assert (!(round_last_bin && state != Idle))
                else $error("round ended while the fit is busy");
            assert (!(state == Divide && fit_div_done && determinant[27]))
                else $error("negative determinant");
            assert (product_busy == {3{product_busy[0]}})
                else $error("fit multipliers out of step");
        end
    end

endmodule
