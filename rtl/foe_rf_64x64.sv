// FFT delay memory, 64 words of 32 bits in the lower half of the macro word
module foe_rf_64x64 (
    input  logic        clk,
    input  logic        read_enable,
    input  logic [5:0]  read_address,
    output logic [31:0] read_data,
    input  logic        write_enable,
    input  logic [5:0]  write_address,
    input  logic [31:0] write_data
);

    // The upper half of the macro word is masked off and its read data is left unused
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] macro_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [63:0] macro_write_data;
    logic [63:0] macro_write_mask;

    assign macro_write_data = {32'd0, write_data};
    assign macro_write_mask = {32'd0, 32'hFFFF_FFFF};
    assign read_data = macro_read_data[31:0];

    fakeregfile_64x64 u_macro (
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
