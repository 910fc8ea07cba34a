// Fourth power of each symbol, rounded to 16 bits and shaped by the Hann window.
// We form y^4 as ((a + b)(a - b), 2ab) with y^2 = a + jb, so each component takes
// one 17x17 product, split in two halves of the second operand. The window product
// is split the same way. Every register advances only in run cycles.
module foe_fourth_power (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        run,
    input  logic        sym_valid,
    input  logic [7:0]  sym_i,
    input  logic [7:0]  sym_q,
    input  logic [7:0]  sym_index,
    input  logic        sym_pass,
    input  logic [2:0]  sym_carrier,
    output logic        fp_valid,
    output logic [15:0] fp_re,
    output logic [15:0] fp_im,
    output logic [7:0]  fp_index,
    output logic        fp_pass,
    output logic [2:0]  fp_carrier
);

    localparam int Depth = 6;

    logic gclk;

    foe_clock_gate u_clock_gate (
        .clk     (clk),
        .en      (run),
        .rst     (rst),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    // Sidebands
    logic       valid_pipe   [Depth];
    logic [7:0] index_pipe   [Depth];
    logic       pass_pipe    [Depth];
    logic [2:0] carrier_pipe [Depth];

    always_ff @(posedge gclk) begin
        if (rst) begin
            for (int k = 0; k < Depth; k++) begin
                valid_pipe[k] <= 1'b0;
            end
        end else begin
            valid_pipe[0] <= sym_valid;
            for (int k = 1; k < Depth; k++) begin
                valid_pipe[k] <= valid_pipe[k-1];
            end
        end
    end

    always_ff @(posedge gclk) begin
        index_pipe[0] <= sym_index;
        pass_pipe[0] <= sym_pass;
        carrier_pipe[0] <= sym_carrier;
        for (int k = 1; k < Depth; k++) begin
            index_pipe[k] <= index_pipe[k-1];
            pass_pipe[k] <= pass_pipe[k-1];
            carrier_pipe[k] <= carrier_pipe[k-1];
        end
    end

    // Input symbol
    logic signed [7:0] sample_i;
    logic signed [7:0] sample_q;

    always_ff @(posedge gclk) begin
        sample_i <= sym_i;
        sample_q <= sym_q;
    end

    // y^2 = a + jb with b = 2iq, kept as a, iq, a + b and a - b
    logic signed [15:0] square_a;
    logic signed [15:0] square_iq;
    logic signed [16:0] square_sum;
    logic signed [16:0] square_difference;

    logic signed [15:0] product_ii;
    logic signed [15:0] product_qq;
    logic signed [15:0] product_iq;

    assign product_ii = 16'(sample_i * sample_i);
    assign product_qq = 16'(sample_q * sample_q);
    assign product_iq = 16'(sample_i * sample_q);

    always_ff @(posedge gclk) begin
        square_a <= product_ii - product_qq;
        square_iq <= product_iq;
        square_sum <= 17'(product_ii) - 17'(product_qq) + 17'(2 * product_iq);
        square_difference <= 17'(product_ii) - 17'(product_qq) - 17'(2 * product_iq);
    end

    // y^4 partial products, split at bit 9 (real) and bit 8 (imaginary) of the second
    // operand. Nothing else is added below the split, so the low product is kept from
    // the split up and the high product only to the width that reaches the result.
    logic signed [21:0] real_high;
    logic signed [15:0] real_low;
    logic signed [20:0] imag_high;
    logic signed [14:0] imag_low;

    logic signed [9:0] difference_low;
    logic signed [7:0] difference_high;
    logic signed [8:0] iq_low;
    logic signed [7:0] iq_high;

    assign difference_low = {1'b0, square_difference[8:0]};
    assign difference_high = square_difference[16:9];
    assign iq_low = {1'b0, square_iq[7:0]};
    assign iq_high = square_iq[15:8];

    always_ff @(posedge gclk) begin
        real_high <= 22'(square_sum * difference_high);
        real_low <= 16'((27'(square_sum) * 27'(difference_low)) >>> 9);
        imag_high <= 21'(square_a * iq_high);
        imag_low <= 15'((25'(square_a) * 25'(iq_low)) >>> 8);
    end

    // Round at bit 15. The imaginary part is 4*a*iq, so it rounds at bit 13. Over all
    // 8-bit symbols the rounded real part lies in [-32768, 8192] and the imaginary part
    // in [-12612, 12612], so the model's saturation never acts and is left out here.
    logic signed [15:0] value_real;
    logic signed [15:0] value_imag;

    always_ff @(posedge gclk) begin
        value_real <= 16'((real_high + 22'(real_low) + 22'sd32) >>> 6);
        value_imag <= 16'((imag_high + 21'(imag_low) + 21'sd16) >>> 5);
    end

    // Window weight, looked up one stage ahead of its product
    logic [15:0] rom_weight;
    logic [15:0] weight;

    foe_hann_rom u_hann_rom (
        .index  (index_pipe[2]),
        .weight (rom_weight)
    );

    always_ff @(posedge gclk) begin
        weight <= rom_weight;
    end

    // Window partial products, split at bit 8 of the weight in the same way
    logic signed [22:0] window_real_high;
    logic signed [15:0] window_real_low;
    logic signed [22:0] window_imag_high;
    logic signed [15:0] window_imag_low;

    logic signed [8:0] weight_low;
    logic signed [8:0] weight_high;

    assign weight_low = {1'b0, weight[7:0]};
    assign weight_high = {1'b0, weight[15:8]};

    always_ff @(posedge gclk) begin
        window_real_high <= 23'(value_real * weight_high);
        window_real_low <= 16'((25'(value_real) * 25'(weight_low)) >>> 8);
        window_imag_high <= 23'(value_imag * weight_high);
        window_imag_low <= 16'((25'(value_imag) * 25'(weight_low)) >>> 8);
    end

    // Window rounding; |v * W| <= 2^30, so the result always fits 16 bits
    always_ff @(posedge gclk) begin
        fp_re <= 16'((window_real_high + 23'(window_real_low) + 23'sd64) >>> 7);
        fp_im <= 16'((window_imag_high + 23'(window_imag_low) + 23'sd64) >>> 7);
    end

    assign fp_valid = valid_pipe[Depth-1];
    assign fp_index = index_pipe[Depth-1];
    assign fp_pass = pass_pipe[Depth-1];
    assign fp_carrier = carrier_pipe[Depth-1];

endmodule
