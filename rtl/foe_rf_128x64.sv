// FFT delay memory, 128 words of 32 bits in the lower half of the macro word, or of the whole
// 64 bits with FULL_WORD
module foe_rf_128x64 #(
    parameter bit FULL_WORD = 1'b0,
    localparam int DATA_BITS = FULL_WORD ? 64 : 32
) (
    input  logic                 clk,
    input  logic                 read_enable,
    input  logic [6:0]           read_address,
    output logic [DATA_BITS-1:0] read_data,
    input  logic                 write_enable,
    input  logic [6:0]           write_address,
    input  logic [DATA_BITS-1:0] write_data
);

    // Without FULL_WORD the upper half of the macro word is masked off and its read data is left
    // unused
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] macro_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [63:0] macro_write_data;
    logic [63:0] macro_write_mask;

    assign macro_write_data = 64'(write_data);
    assign macro_write_mask = 64'({DATA_BITS{1'b1}});
    assign read_data = macro_read_data[DATA_BITS-1:0];

    fakeregfile_128x64 u_macro (
        .rdata_out (macro_read_data),
        .raddr_in  (read_address),
        .ren_in    (read_enable),
        .rclk      (clk),
        .waddr_in  (write_address),
        .wdata_in  (macro_write_data),
        .wmask_in  (macro_write_mask),
        .wen_in    (write_enable),
        .wclk      (clk)
    );

endmodule
