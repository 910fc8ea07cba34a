// Delay line of DEPTH run cycles in a two-port register file, registered on both sides
module foe_fft_delay_ram #(
    parameter int DEPTH = 128
) (
    input  logic        clk,
    input  logic        gclk,
    input  logic        rst,
    input  logic        run,
    input  logic [15:0] in_re,
    input  logic [15:0] in_im,
    output logic [15:0] feedback_re,
    output logic [15:0] feedback_im
);

    // The write and read registers take one cycle each, so the memory itself
    // cycles through DEPTH - 2 words. We read the word after the one being written,
    // which keeps the two ports off the same address.
    localparam int Words = DEPTH - 2;
    localparam int AddressBits = $clog2(DEPTH);

    logic [AddressBits-1:0] write_address;
    logic [AddressBits-1:0] read_address;

    always_ff @(posedge gclk) begin
        if (rst) begin
            write_address <= '0;
            read_address <= AddressBits'(1);
        end else begin
            write_address <= (write_address == AddressBits'(Words - 1)) ? '0 : write_address + 1'b1;
            read_address <= (read_address == AddressBits'(Words - 1)) ? '0 : read_address + 1'b1;
        end
    end

    // Write side
    logic [15:0] write_re;
    logic [15:0] write_im;

    always_ff @(posedge gclk) begin
        write_re <= in_re;
        write_im <= in_im;
    end

    // Memory, enabled only in run cycles so that its read data holds across a stop
    logic [31:0] read_data;

    generate
        if (DEPTH == 128) begin : g_128
            foe_rf_128x64 u_memory (
                .clk           (clk),
                .read_enable   (run),
                .read_address  (read_address),
                .read_data     (read_data),
                .write_enable  (run),
                .write_address (write_address),
                .write_data    ({write_im, write_re})
            );
        end else begin : g_64
            foe_rf_64x64 u_memory (
                .clk           (clk),
                .read_enable   (run),
                .read_address  (read_address),
                .read_data     (read_data),
                .write_enable  (run),
                .write_address (write_address),
                .write_data    ({write_im, write_re})
            );
        end
    endgenerate

    // Read side
    logic [15:0] read_re;
    logic [15:0] read_im;

    always_ff @(posedge gclk) begin
        read_re <= read_data[15:0];
        read_im <= read_data[31:16];
    end

    assign feedback_re = read_re;
    assign feedback_im = read_im;

endmodule
