// Radix-2 butterfly of a single-path delay feedback stage.
// In the first half of each span of 2*DEPTH samples the input goes into the delay
// line and the delayed differences of the previous span leave. In the second half
// the delayed sample meets its partner, the halved sum leaves and the halved
// difference goes back into the delay line. With ROTATE the partner is turned by -j
// in the upper half of each span of 4*DEPTH samples (BF2II).
//
// With SHARED_DELAY the delay line is outside the butterfly (release 3.1's stage 0, whose two
// delays share one memory): delay_out leaves for it and delay_back returns.
module foe_fft_butterfly #(
    parameter int DEPTH        = 32,
    parameter bit ROTATE       = 1'b0,
    parameter int OFFSET       = 0,
    parameter bit SHARED_DELAY = 1'b0
) (
    // clk, rst and run serve only the register-file delay
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        clk,
    input  logic        rst,
    input  logic        run,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        gclk,
    input  logic [7:0]  index,
    input  logic [15:0] in_re,
    input  logic [15:0] in_im,
    output logic [15:0] out_re,
    output logic [15:0] out_im,
    // The shared delay line, used only with SHARED_DELAY
    output logic [15:0] delay_out_re,
    output logic [15:0] delay_out_im,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] delay_back_re,
    input  logic [15:0] delay_back_im
    /* verilator lint_on UNUSEDSIGNAL */
);

    localparam int HalfBit = $clog2(DEPTH);

    // Control, from the position of the sample at the input
    logic second_half;
    logic rotate;

    generate
        if (OFFSET == 0) begin : g_direct
            // The butterfly at the FFT input takes the index of the sample in front of
            // it, because that index is resynchronized to fp_index in the cycle it
            // arrives. Every later butterfly takes the index the input will have in the
            // next cycle and registers its control.
            assign second_half = index[HalfBit];
            assign rotate = 1'b0;
        end else begin : g_registered
            logic [7:0] position;

            assign position = index - 8'(OFFSET);

            always_ff @(posedge gclk) begin
                second_half <= position[HalfBit];
            end

            if (ROTATE) begin : g_rotate
                always_ff @(posedge gclk) begin
                    rotate <= position[HalfBit+1];
                end
            end else begin : g_no_rotate
                assign rotate = 1'b0;
            end
        end
    endgenerate

    // Delayed sample
    logic [15:0] feedback_re;
    logic [15:0] feedback_im;
    logic [15:0] delay_in_re;
    logic [15:0] delay_in_im;

    generate
        if (SHARED_DELAY) begin : g_shared
            assign feedback_re = delay_back_re;
            assign feedback_im = delay_back_im;
        end else if (DEPTH >= 64) begin : g_ram
            foe_fft_delay_ram #(
                .DEPTH (DEPTH)
            ) u_delay (
                .clk         (clk),
                .gclk        (gclk),
                .rst         (rst),
                .run         (run),
                .in_re       (delay_in_re),
                .in_im       (delay_in_im),
                .feedback_re (feedback_re),
                .feedback_im (feedback_im)
            );
        end else begin : g_flops
            logic [15:0] delay_re [DEPTH];
            logic [15:0] delay_im [DEPTH];

            always_ff @(posedge gclk) begin
                delay_re[0] <= delay_in_re;
                delay_im[0] <= delay_in_im;
                for (int k = 1; k < DEPTH; k++) begin
                    delay_re[k] <= delay_re[k-1];
                    delay_im[k] <= delay_im[k-1];
                end
            end

            assign feedback_re = delay_re[DEPTH-1];
            assign feedback_im = delay_im[DEPTH-1];
        end
    endgenerate

    assign delay_out_re = SHARED_DELAY ? delay_in_re : 16'd0;
    assign delay_out_im = SHARED_DELAY ? delay_in_im : 16'd0;

    // Halved sum and difference; -j swaps the partner's parts and negates its real part.
    // A halved result of 32768 wraps to -32768, as in the model.
    logic signed [17:0] a_re;
    logic signed [17:0] a_im;
    logic signed [17:0] b_re;
    logic signed [17:0] b_im;
    logic [15:0] sum_re;
    logic [15:0] sum_im;
    logic [15:0] difference_re;
    logic [15:0] difference_im;

    assign a_re = 18'(signed'(feedback_re));
    assign a_im = 18'(signed'(feedback_im));
    assign b_re = 18'(signed'(in_re));
    assign b_im = 18'(signed'(in_im));

    always_comb begin
        if (rotate) begin
            sum_re = 16'((a_re + b_im + 18'sd1) >>> 1);
            sum_im = 16'((a_im - b_re + 18'sd1) >>> 1);
            difference_re = 16'((a_re - b_im + 18'sd1) >>> 1);
            difference_im = 16'((a_im + b_re + 18'sd1) >>> 1);
        end else begin
            sum_re = 16'((a_re + b_re + 18'sd1) >>> 1);
            sum_im = 16'((a_im + b_im + 18'sd1) >>> 1);
            difference_re = 16'((a_re - b_re + 18'sd1) >>> 1);
            difference_im = 16'((a_im - b_im + 18'sd1) >>> 1);
        end
    end

    always_comb begin
        if (second_half) begin
            delay_in_re = difference_re;
            delay_in_im = difference_im;
        end else begin
            delay_in_re = in_re;
            delay_in_im = in_im;
        end
    end

    always_ff @(posedge gclk) begin
        if (second_half) begin
            out_re <= sum_re;
            out_im <= sum_im;
        end else begin
            out_re <= feedback_re;
            out_im <= feedback_im;
        end
    end

endmodule
