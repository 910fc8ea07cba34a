// Both delay lines of FFT stage 0 in one 128x64 two-port: we pair two consecutive samples into
// a word, so each delay needs the ports only every second run cycle, the first delay in cycles of
// FIRST_PARITY and the second in the others. The gather, write, read and hold registers serve the
// two delays in alternate cycles. A word waits DEPTH - 4 cycles in the memory (gather, write,
// memory output and read registers take the other four), so each ring has DEPTH / 2 - 1 words,
// with the read address one word ahead of the write address as in foe_fft_delay_ram.
module foe_fft_delay_pair #(
    parameter int FIRST_DEPTH   = 128,
    parameter int SECOND_DEPTH  = 64,
    parameter int FIRST_WORDS   = (FIRST_DEPTH - 4) / 2 + 1,
    parameter int SECOND_WORDS  = (SECOND_DEPTH - 4) / 2 + 1,
    parameter bit FIRST_PARITY  = 1'b0,
    parameter bit SECOND_PARITY = 1'b1
) (
    input  logic        clk,
    input  logic        gclk,
    input  logic        rst,
    input  logic        run,
    input  logic [15:0] first_in_re,
    input  logic [15:0] first_in_im,
    input  logic [15:0] second_in_re,
    input  logic [15:0] second_in_im,
    output logic [15:0] first_feedback_re,
    output logic [15:0] first_feedback_im,
    output logic [15:0] second_feedback_re,
    output logic [15:0] second_feedback_im
);

    // The second ring starts at word 64, the first at word 0
    localparam logic [6:0] SecondBase = 7'd64;

    // Run-cycle parity: 0 in the first run cycle after reset
    logic phase;

    always_ff @(posedge gclk) begin
        if (rst) begin
            phase <= 1'b0;
        end else begin
            phase <= ~phase;
        end
    end

    // Port schedule: each delay asks for both ports in the run cycles of its parity
    logic first_port;
    logic second_port;

    assign first_port = run && (phase == FIRST_PARITY);
    assign second_port = run && (phase == SECOND_PARITY);

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(first_port && second_port))
            else $error("delay pair: both delays ask for the memory ports in one cycle");
        end
    end

    // Ring addresses, each advanced in its own delay's port cycles
    logic [5:0] first_write;
    logic [5:0] first_read;
    logic [4:0] second_write;
    logic [4:0] second_read;

    always_ff @(posedge gclk) begin
        if (rst) begin
            first_write <= 6'd0;
            first_read <= 6'd1;
            second_write <= 5'd0;
            second_read <= 5'd1;
        end else if (phase == FIRST_PARITY) begin
            first_write <= (first_write == 6'(FIRST_WORDS - 1)) ? 6'd0 : first_write + 6'd1;
            first_read <= (first_read == 6'(FIRST_WORDS - 1)) ? 6'd0 : first_read + 6'd1;
        end else begin
            second_write <= (second_write == 5'(SECOND_WORDS - 1)) ? 5'd0 : second_write + 5'd1;
            second_read <= (second_read == 5'(SECOND_WORDS - 1)) ? 5'd0 : second_read + 5'd1;
        end
    end

    logic [6:0] write_address;
    logic [6:0] read_address;

    assign write_address = (phase == FIRST_PARITY) ? {1'b0, first_write} : SecondBase + 7'(second_write);
    assign read_address = (phase == FIRST_PARITY) ? {1'b0, first_read} : SecondBase + 7'(second_read);

    // Write side: in the first delay's cycles the first sample of its pair is gathered and the
    // second's pair completed, in the others the other way round
    logic [15:0] gather_re;
    logic [15:0] gather_im;
    logic [15:0] write_first_re;
    logic [15:0] write_first_im;
    logic [15:0] write_second_re;
    logic [15:0] write_second_im;

    always_ff @(posedge gclk) begin
        if (phase == FIRST_PARITY) begin
            gather_re <= first_in_re;
            gather_im <= first_in_im;
            write_second_re <= second_in_re;
            write_second_im <= second_in_im;
        end else begin
            gather_re <= second_in_re;
            gather_im <= second_in_im;
            write_second_re <= first_in_re;
            write_second_im <= first_in_im;
        end
        write_first_re <= gather_re;
        write_first_im <= gather_im;
    end

    // Memory, enabled only in run cycles so that its read data holds across a stop
    logic [63:0] read_data;

    foe_rf_128x64 #(
        .FULL_WORD (1'b1)
    ) u_memory (
        .clk           (clk),
        .read_enable   (run),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (run),
        .write_address (write_address),
        .write_data    ({write_second_im, write_second_re, write_first_im, write_first_re})
    );

    // Read side: the register holds the first delay's word in the cycles after its reads
    logic [15:0] read_first_re;
    logic [15:0] read_first_im;
    logic [15:0] read_second_re;
    logic [15:0] read_second_im;
    logic [15:0] hold_re;
    logic [15:0] hold_im;

    always_ff @(posedge gclk) begin
        read_first_re <= read_data[15:0];
        read_first_im <= read_data[31:16];
        read_second_re <= read_data[47:32];
        read_second_im <= read_data[63:48];
        hold_re <= read_second_re;
        hold_im <= read_second_im;
    end

    // A word read in one delay's cycle is in the read register in the next cycle of that parity
    // (two cycles later): its first sample leaves then, its second a cycle later from hold
    assign first_feedback_re = (phase == FIRST_PARITY) ? read_first_re : hold_re;
    assign first_feedback_im = (phase == FIRST_PARITY) ? read_first_im : hold_im;
    assign second_feedback_re = (phase == SECOND_PARITY) ? read_first_re : hold_re;
    assign second_feedback_im = (phase == SECOND_PARITY) ? read_first_im : hold_im;

endmodule
