// Shift and capture through every scan chain of a rebab_foe netlist
// The bench keeps its own copy of every chain, flop by flop, so blocking assignments are intended.
/* verilator lint_off BLKSEQ */
module scan_shift_tb;
    timeunit 1ns;
    timeprecision 1ps;

    localparam real PERIOD_NS = 10.0;

    logic         clk;
    logic         fab_clk;
    logic         rst_n;
    logic         fab_rst_n;
    logic [127:0] mon_tdata;
    logic [4:0]   mon_tuser;
    logic         mon_tvalid;
    logic         mon_tlast;
    logic         mon_tready;
    logic [191:0] nco_word;
    logic         nco_valid;
    logic [31:0]  ret_tdata;
    logic         ret_tvalid;
    logic         ret_tlast;
    logic         ret_tready;
    logic [31:0]  las_data;
    logic         las_valid;
    logic         las_ready;
    logic         scan_en;
    logic [7:0]   scan_in;
    logic [7:0]   scan_out;

    rebab_foe dut (
        .clk        (clk),
        .fab_clk    (fab_clk),
        .rst_n      (rst_n),
        .fab_rst_n  (fab_rst_n),
        .mon_tdata  (mon_tdata),
        .mon_tuser  (mon_tuser),
        .mon_tvalid (mon_tvalid),
        .mon_tlast  (mon_tlast),
        .mon_tready (mon_tready),
        .nco_word   (nco_word),
        .nco_valid  (nco_valid),
        .ret_tdata  (ret_tdata),
        .ret_tvalid (ret_tvalid),
        .ret_tlast  (ret_tlast),
        .ret_tready (ret_tready),
        .las_data   (las_data),
        .las_valid  (las_valid),
        .las_ready  (las_ready),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Chain lengths and the D and CLK pin of every chained flop, written from the chain list
    `include "scan_chains.svh"

    // Expected Q of every flop, and what put it there
    localparam byte UNKNOWN = 0;
    localparam byte SHIFTED = 1;
    localparam byte CAPTURED = 2;

    logic model [CHAINS][MAX_LENGTH];
    byte origin [CHAINS][MAX_LENGTH];

    int shift_checks   [CHAINS];
    int capture_checks [CHAINS];
    int mismatches     [CHAINS];
    int printed;
    int unsigned seed;
    logic [FLOPS-1:0] d_before;
    logic [FLOPS-1:0] clock_after;

    // Output of a chain before the next edge: the last flop's QN
    task automatic compare();
        for (int c = 0; c < CHAINS; c++) begin
            int last = LENGTH[c] - 1;
            if (origin[c][last] == UNKNOWN) begin
                continue;
            end
            if (origin[c][last] == CAPTURED) begin
                capture_checks[c]++;
            end else begin
                shift_checks[c]++;
            end
            if (scan_out[c] !== ~model[c][last]) begin
                mismatches[c]++;
                if (printed < 20) begin
                    string kind;
                    kind = origin[c][last] == CAPTURED ? "captured" : "shifted";
                    printed++;
                    $display("scan_shift_tb: chain %0d at %0.1f ns: scan_out %b, expected %b (%s)",
                             c, $realtime, scan_out[c], ~model[c][last], kind);
                end
            end
        end
    endtask

    // Every chain moves one place; SDFH has QN only, so each hop inverts
    task automatic shift_cycle();
        compare();
        for (int c = 0; c < CHAINS; c++) begin
            scan_in[c] = 1'($urandom());
        end
        #(PERIOD_NS / 2);
        clk = 1'b1;
        fab_clk = 1'b1;
        for (int c = 0; c < CHAINS; c++) begin
            for (int k = LENGTH[c] - 1; k > 0; k--) begin
                model[c][k] = ~model[c][k - 1];
                origin[c][k] = origin[c][k - 1];
            end
            model[c][0] = scan_in[c];
            origin[c][0] = SHIFTED;
        end
        #(PERIOD_NS / 2);
        clk = 1'b0;
        fab_clk = 1'b0;
    endtask

    // One functional edge with scan_en low. A flop whose clock pin rose takes its D, and a
    // flop behind a closed clock gate keeps what was shifted in.
    int pulsed;
    int changed;
    int captured_unknown;

    task automatic capture_cycle();
        compare();
        scan_en = 1'b0;
        #(PERIOD_NS / 2 - 1.0);
        d_before = flop_d;
        #1.0;
        clk = 1'b1;
        fab_clk = 1'b1;
        #1.0;
        clock_after = flop_clk;
        for (int c = 0; c < CHAINS; c++) begin
            for (int k = 0; k < LENGTH[c]; k++) begin
                int index = FIRST[c] + k;
                if (clock_after[index]) begin
                    pulsed++;
                    if (model[c][k] !== d_before[index]) begin
                        changed++;
                    end
                    if ($isunknown(d_before[index])) begin
                        captured_unknown++;
                    end
                    model[c][k] = d_before[index];
                end
                origin[c][k] = CAPTURED;
            end
        end
        #(PERIOD_NS / 2 - 1.0);
        clk = 1'b0;
        fab_clk = 1'b0;
        scan_en = 1'b1;
    endtask

    initial begin
        int failed;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));

        clk = 1'b0;
        fab_clk = 1'b0;
        rst_n = 1'b1;
        fab_rst_n = 1'b1;
        mon_tdata = {4{$urandom()}};
        mon_tuser = 5'($urandom());
        mon_tvalid = 1'b1;
        mon_tlast = 1'b0;
        ret_tready = 1'b1;
        las_ready = 1'b1;
        scan_en = 1'b1;
        scan_in = '0;
        for (int c = 0; c < CHAINS; c++) begin
            for (int k = 0; k < MAX_LENGTH; k++) begin
                origin[c][k] = UNKNOWN;
            end
        end

        // First pattern, flushed through; then one capture; then the second pattern
        // carries the captured state out and is flushed through in turn
        #(PERIOD_NS / 2);
        repeat (2 * MAX_LENGTH) begin
            shift_cycle();
        end
        capture_cycle();
        repeat (2 * MAX_LENGTH) begin
            shift_cycle();
        end
        compare();

        failed = 0;
        for (int c = 0; c < CHAINS; c++) begin
            int want_shift;
            want_shift = 4 * MAX_LENGTH - 2 * LENGTH[c] + 2;
            $display("CHAIN %0d length %0d shifted %0d captured %0d mismatches %0d",
                     c, LENGTH[c], shift_checks[c], capture_checks[c], mismatches[c]);
            if (mismatches[c] != 0 || capture_checks[c] != LENGTH[c] || shift_checks[c] != want_shift) begin
                failed++;
            end
        end
        $display("CAPTURE clocked %0d of %0d flops, %0d took a value other than the one shifted in, %0d an unknown one",
                 pulsed, FLOPS, changed, captured_unknown);
        if (pulsed == 0 || changed == 0) begin
            $display("scan_shift_tb: the capture edge changed no flop");
            failed++;
        end
        if (failed == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL");
        end
        $finish;
    end
endmodule
