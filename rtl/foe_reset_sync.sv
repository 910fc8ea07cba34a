// Reset synchronizer, active-low pin in, active-high synchronous reset out
module foe_reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic rst_next,
    output logic rst
);

    logic stage1;
    logic stage2;
    logic stage3;

    // The domain's reset follows the synchronizer by one more register, so that
    // port ready and valid registers can fall one cycle ahead of it (rst_next)
    // and no port takes a transfer while the logic behind it is in reset.
    always_ff @(posedge clk) begin
        stage1 <= rst_n;
        stage2 <= stage1;
        stage3 <= stage2;
    end

    assign rst_next = ~stage2;
    assign rst = ~stage3;

endmodule
