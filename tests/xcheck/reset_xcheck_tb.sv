// Four-state start from all X: both resets, then no output may be unknown
module reset_xcheck_tb;
    timeunit 1ns;
    timeprecision 1ps;

    localparam real CLK_PERIOD_NS = 0.941;
    localparam real FAB_PERIOD_NS = 4.0;
    localparam int RESET_CYCLES = 16;
    localparam int FAB_RESET_CYCLES = 4;
    localparam int RUN_CYCLES = 256;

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

    initial begin
        clk = 1'b0;
        forever #(CLK_PERIOD_NS / 2) clk = ~clk;
    end

    initial begin
        fab_clk = 1'b0;
        forever #(FAB_PERIOD_NS / 2) fab_clk = ~fab_clk;
    end

    // Checked from the cycle in which each reset pin is released
    localparam int OUTPUTS = 8;
    localparam string NAMES [OUTPUTS] = '{"mon_tready", "nco_valid", "ret_tvalid", "ret_tlast", "las_valid",
                                          "nco_word", "ret_tdata", "las_data"};

    bit core_window;
    bit fab_window;
    int core_checks;
    int fab_checks;
    int errors;
    int unknowns [OUTPUTS];

    function automatic void check(int index, bit is_unknown, string value);
        if (!is_unknown) begin
            return;
        end
        unknowns[index]++;
        errors++;
        if (errors <= 20) begin
            $display("reset_xcheck_tb: %s unknown at %0.3f ns (%s)", NAMES[index], $realtime, value);
        end
    endfunction

    always @(negedge clk) begin
        if (core_window) begin
            core_checks++;
            check(0, $isunknown(mon_tready), $sformatf("%b", mon_tready));
            check(1, $isunknown(nco_valid), $sformatf("%b", nco_valid));
            check(2, $isunknown(ret_tvalid), $sformatf("%b", ret_tvalid));
            check(3, $isunknown(ret_tlast), $sformatf("%b", ret_tlast));
            check(5, $isunknown(nco_word), $sformatf("%h", nco_word));
            // Reply and laser data have no reset, so they count only while their valid is high
            check(6, (ret_tvalid !== 1'b0) && $isunknown(ret_tdata), $sformatf("%h", ret_tdata));
        end
    end

    always @(negedge fab_clk) begin
        if (fab_window) begin
            fab_checks++;
            check(4, $isunknown(las_valid), $sformatf("%b", las_valid));
            check(7, (las_valid !== 1'b0) && $isunknown(las_data), $sformatf("%h", las_data));
        end
    end

    // Forced X on one output, so that the check is seen to fail
    string inject;

    task automatic force_unknown();
        case (inject)
            "mon_tready": force dut.mon_tready = 1'bx;
            "nco_valid":  force dut.nco_valid = 1'bx;
            "ret_tvalid": force dut.ret_tvalid = 1'bx;
            "ret_tlast":  force dut.ret_tlast = 1'bx;
            "las_valid":  force dut.las_valid = 1'bx;
            "nco_word":   force dut.nco_word = {192{1'bx}};
            default: $fatal(1, "reset_xcheck_tb: cannot force %s", inject);
        endcase
    endtask

    task automatic release_unknown();
        case (inject)
            "mon_tready": release dut.mon_tready;
            "nco_valid":  release dut.nco_valid;
            "ret_tvalid": release dut.ret_tvalid;
            "ret_tlast":  release dut.ret_tlast;
            "las_valid":  release dut.las_valid;
            "nco_word":   release dut.nco_word;
            default: ;
        endcase
    endtask

    initial begin
        int control_known_at;

        // Idle ports. Data that no valid qualifies is left unknown, and so is scan_in, which
        // scan_en = 0 must keep out of the logic.
        rst_n = 1'b0;
        fab_rst_n = 1'b0;
        mon_tvalid = 1'b0;
        mon_tdata = 'x;
        mon_tuser = 'x;
        mon_tlast = 1'bx;
        ret_tready = 1'b1;
        las_ready = 1'b0;
        scan_en = 1'b0;
        scan_in = 'x;
        if (!$value$plusargs("inject_x=%s", inject)) begin
            inject = "";
        end

        // First cycle in reset at which the core's control outputs are known, for the log
        control_known_at = -1;
        for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
            @(negedge clk);
            if (control_known_at < 0 && !$isunknown({mon_tready, nco_valid, ret_tvalid, ret_tlast})) begin
                control_known_at = cycle + 1;
            end
        end

        fork
            begin
                @(posedge clk);
                rst_n = 1'b1;
                core_window = 1'b1;
            end
            begin
                repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
                fab_rst_n = 1'b1;
                fab_window = 1'b1;
            end
        join

        if (inject != "") begin
            repeat (RUN_CYCLES / 2) @(posedge clk);
            force_unknown();
            repeat (3) @(posedge fab_clk);
            release_unknown();
        end
        repeat (RUN_CYCLES) @(posedge clk);
        repeat (2) @(posedge fab_clk);

        $display("XCHECK control outputs known from cycle %0d of the reset, %0d core and %0d fabric checks after release",
                 control_known_at, core_checks, fab_checks);
        for (int index = 0; index < OUTPUTS; index++) begin
            $display("XCHECK OUTPUT %s unknown %0d", NAMES[index], unknowns[index]);
        end
        if (errors == 0 && core_checks > 0 && fab_checks > 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL");
        end
        $finish;
    end
endmodule
