// One radix-2^2 stage: BF2I, BF2II and, ahead of the last stage, the twiddle multiplier
module foe_fft_stage #(
    parameter int STAGE  = 0,
    parameter int OFFSET = 0
) (
    input  logic        clk,
    input  logic        gclk,
    input  logic        rst,
    input  logic        run,
    // Stage 3 has no twiddle to check
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        check,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [7:0]  index,
    input  logic [7:0]  next_index,
    input  logic [15:0] in_re,
    input  logic [15:0] in_im,
    output logic [15:0] out_re,
    output logic [15:0] out_im
);

    localparam int Span = 256 >> (2 * STAGE);
    localparam int SecondOffset = OFFSET + Span / 2 + 1;
    localparam int TwiddleOffset = SecondOffset + Span / 4 + 1;

    logic [15:0] first_re;
    logic [15:0] first_im;
    logic [15:0] second_re;
    logic [15:0] second_im;

    // Release 3.1 keeps both delay lines of stage 0 in one memory
    localparam bit PairedDelays = STAGE == 0 && foe_grade_pkg::SixMacro;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] first_delay_re;
    logic [15:0] first_delay_im;
    logic [15:0] second_delay_re;
    logic [15:0] second_delay_im;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0] first_back_re;
    logic [15:0] first_back_im;
    logic [15:0] second_back_re;
    logic [15:0] second_back_im;

    generate
        if (PairedDelays) begin : g_pair
            foe_fft_delay_pair #(
                .FIRST_DEPTH  (Span / 2),
                .SECOND_DEPTH (Span / 4)
            ) u_delays (
                .clk                (clk),
                .gclk               (gclk),
                .rst                (rst),
                .run                (run),
                .first_in_re        (first_delay_re),
                .first_in_im        (first_delay_im),
                .second_in_re       (second_delay_re),
                .second_in_im       (second_delay_im),
                .first_feedback_re  (first_back_re),
                .first_feedback_im  (first_back_im),
                .second_feedback_re (second_back_re),
                .second_feedback_im (second_back_im)
            );
        end else begin : g_apart
            assign first_back_re = 16'd0;
            assign first_back_im = 16'd0;
            assign second_back_re = 16'd0;
            assign second_back_im = 16'd0;
        end
    endgenerate

    foe_fft_butterfly #(
        .DEPTH        (Span / 2),
        .ROTATE       (1'b0),
        .OFFSET       (OFFSET),
        .SHARED_DELAY (PairedDelays)
    ) u_bf1 (
        .clk    (clk),
        .gclk   (gclk),
        .rst    (rst),
        .run    (run),
        .index  (OFFSET == 0 ? index : next_index),
        .in_re  (in_re),
        .in_im  (in_im),
        .out_re (first_re),
        .out_im (first_im),
        .delay_out_re (first_delay_re),
        .delay_out_im (first_delay_im),
        .delay_back_re (first_back_re),
        .delay_back_im (first_back_im)
    );

    foe_fft_butterfly #(
        .DEPTH        (Span / 4),
        .ROTATE       (1'b1),
        .OFFSET       (SecondOffset),
        .SHARED_DELAY (PairedDelays)
    ) u_bf2 (
        .clk    (clk),
        .gclk   (gclk),
        .rst    (rst),
        .run    (run),
        .index  (next_index),
        .in_re  (first_re),
        .in_im  (first_im),
        .out_re (second_re),
        .out_im (second_im),
        .delay_out_re (second_delay_re),
        .delay_out_im (second_delay_im),
        .delay_back_re (second_back_re),
        .delay_back_im (second_back_im)
    );

    generate
        if (STAGE < 3) begin : g_twiddle
            foe_fft_twiddle #(
                .STAGE  (STAGE),
                .OFFSET (TwiddleOffset)
            ) u_twiddle (
                .clk        (clk),
                .gclk       (gclk),
                .rst        (rst),
                .run        (run),
                .check      (check),
                .next_index (next_index),
                .in_re      (second_re),
                .in_im      (second_im),
                .out_re     (out_re),
                .out_im     (out_im)
            );
        end else begin : g_last
            assign out_re = second_re;
            assign out_im = second_im;
        end
    endgenerate

endmodule
