// Clock gate, held open while its domain is in reset
module foe_clock_gate (
    input  logic clk,
    input  logic en,
    input  logic rst,
    input  logic test_en,
    output logic gclk
);

    logic enable;

    assign enable = en | rst;

    ICGx2_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_en),
        .GCLK (gclk)
    );

endmodule
