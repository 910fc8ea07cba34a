// One accumulator bank with its port shared between the accumulator and the peak unit
module foe_accumulator_bank (
    input  logic        clk,
    input  logic        accumulate_read,
    input  logic [7:0]  accumulate_read_address,
    input  logic        accumulate_write,
    input  logic [7:0]  accumulate_write_address,
    input  logic [63:0] accumulate_write_data,
    input  logic        peak_read,
    input  logic [7:0]  peak_address,
    output logic [63:0] read_data
);

    logic       enable;
    logic [7:0] address;

    // The accumulator wins the port, so a misplaced peak read can only spoil its own data
    assign enable = accumulate_read | accumulate_write | peak_read;

    always_comb begin
        if (accumulate_write) begin
            address = accumulate_write_address;
        end else if (accumulate_read) begin
            address = accumulate_read_address;
        end else begin
            address = peak_address;
        end
    end

    foe_sram_256x64 u_sram (
        .clk          (clk),
        .enable       (enable),
        .write_enable (accumulate_write),
        .address      (address),
        .write_data   (accumulate_write_data),
        .read_data    (read_data)
    );

endmodule
