// Unit testbench of the register block and its readback register

module tb_foe_registers;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #1 clk = ~clk;

    // Device under test
    logic         cfg_wr = 1'b0;
    logic         cfg_rd = 1'b0;
    logic [7:0]   cfg_addr = '0;
    logic [31:0]  cfg_wdata = '0;
    logic [7:0]   cfg_period;
    logic [63:0]  cfg_weights;
    logic [23:0]  cfg_start_origin;
    logic [23:0]  cfg_start_spacing;
    logic [31:0]  cfg_target_origin;
    logic [31:0]  cfg_target_spacing;
    logic [191:0] est_freq = '0;
    logic [7:0]   est_zero = '0;
    logic [7:0]   est_sat = '0;
    logic         fit_done = 1'b0;
    logic         no_fit = 1'b0;
    logic         single_fit = 1'b0;
    logic [23:0]  fit_origin = '0;
    logic [23:0]  fit_spacing = '0;
    logic         out_of_turn = 1'b0;
    logic         bad_packet = 1'b0;
    logic         las_drop = 1'b0;
    logic [31:0]  ret_tdata;
    logic         ret_tvalid;
    logic         ret_tlast;
    logic         ret_tready = 1'b1;

    foe_registers dut (
        .clk                (clk),
        .rst                (rst),
        .rst_next           (rst),
        .scan_en            (1'b0),
        .cfg_wr             (cfg_wr),
        .cfg_rd             (cfg_rd),
        .cfg_addr           (cfg_addr),
        .cfg_wdata          (cfg_wdata),
        .cfg_period         (cfg_period),
        .cfg_weights        (cfg_weights),
        .cfg_start_origin   (cfg_start_origin),
        .cfg_start_spacing  (cfg_start_spacing),
        .cfg_target_origin  (cfg_target_origin),
        .cfg_target_spacing (cfg_target_spacing),
        .est_freq           (est_freq),
        .est_zero           (est_zero),
        .est_sat            (est_sat),
        .fit_done           (fit_done),
        .no_fit             (no_fit),
        .single_fit         (single_fit),
        .fit_origin         (fit_origin),
        .fit_spacing        (fit_spacing),
        .out_of_turn        (out_of_turn),
        .bad_packet         (bad_packet),
        .las_drop           (las_drop),
        .ret_tdata          (ret_tdata),
        .ret_tvalid         (ret_tvalid),
        .ret_tlast          (ret_tlast),
        .ret_tready         (ret_tready)
    );

    // Reference registers, written from the register map
    logic [31:0] writable[8];
    logic [31:0] write_mask[8] = '{32'h0, 32'hFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFF_FFFF, 32'hFF_FFFF,
                                   32'hFFFF_FFFF, 32'hFFFF_FFFF};
    logic [31:0] status;
    logic [15:0] out_of_turn_count;
    logic [15:0] bad_packet_count;
    logic [15:0] laser_drop_count;
    logic [15:0] read_drop_count;
    logic        read_drop_pending;
    logic [31:0] round_count;
    logic [31:0] last_origin;
    logic [31:0] last_spacing;
    logic [31:0] estimates[8];
    logic        reply_valid;
    logic [31:0] reply_data;

    int errors = 0;
    int replies = 0;
    int drops = 0;
    longint cycle = 0;
    int seed = 1;

    function automatic logic [31:0] sext24(input logic [23:0] value);
        return {{8{value[23]}}, value};
    endfunction

    function automatic logic [31:0] reference_read(input logic [7:0] address);
        if (address == 8'h00) return 32'h464F_4501;
        if (address >= 8'h01 && address <= 8'h07) return writable[address[2:0]];
        if (address == 8'h08) return status;
        if (address == 8'h09) return {bad_packet_count, out_of_turn_count};
        if (address == 8'h0A) return {read_drop_count, laser_drop_count};
        if (address == 8'h0B) return round_count;
        if (address == 8'h0C) return last_origin;
        if (address == 8'h0D) return last_spacing;
        if (address >= 8'h10 && address <= 8'h17) return estimates[address[2:0]];
        return 32'd0;
    endfunction

    function automatic logic [15:0] saturating_increment(input logic [15:0] value, input logic enable);
        return (enable && value != 16'hFFFF) ? value + 16'd1 : value;
    endfunction

    function automatic void reference_reset();
        for (int k = 0; k < 8; k++) begin
            writable[k] = 32'd0;
            estimates[k] = 32'd0;
        end
        status = 32'd0;
        out_of_turn_count = 16'd0;
        bad_packet_count = 16'd0;
        laser_drop_count = 16'd0;
        read_drop_count = 16'd0;
        read_drop_pending = 1'b0;
        round_count = 32'd0;
        last_origin = 32'd0;
        last_spacing = 32'd0;
        reply_valid = 1'b0;
        reply_data = 32'd0;
    endfunction

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    // Compare, then advance the reference by one cycle
    always @(posedge clk) begin
        logic [31:0] value;
        if (ret_tvalid !== reply_valid || (reply_valid && ret_tdata !== reply_data)) begin
            fail($sformatf("reply %b %h, expected %b %h", ret_tvalid, ret_tdata, reply_valid, reply_data));
        end
        if (ret_tlast !== ret_tvalid) begin
            fail("ret_tlast differs from ret_tvalid");
        end
        if (cfg_period !== writable[1][7:0] || cfg_weights !== {writable[3], writable[2]}
                || cfg_start_origin !== writable[4][23:0] || cfg_start_spacing !== writable[5][23:0]
                || cfg_target_origin !== writable[6] || cfg_target_spacing !== writable[7]) begin
            fail("configuration outputs differ from the written registers");
        end
        replies += int'(ret_tvalid && ret_tready);

        if (rst) begin
            reference_reset();
        end else begin
            if (cfg_rd) begin
                if (reply_valid && !ret_tready) begin
                    drops++;
                end else begin
                    reply_valid = 1'b1;
                    reply_data = reference_read(cfg_addr);
                end
            end else if (ret_tready) begin
                reply_valid = 1'b0;
            end

            read_drop_count = saturating_increment(read_drop_count, read_drop_pending);
            read_drop_pending = cfg_rd && ret_tvalid && !ret_tready;
            out_of_turn_count = saturating_increment(out_of_turn_count, out_of_turn);
            bad_packet_count = saturating_increment(bad_packet_count, bad_packet);
            laser_drop_count = saturating_increment(laser_drop_count, las_drop);

            if (cfg_wr && cfg_addr >= 8'h01 && cfg_addr <= 8'h07) begin
                writable[cfg_addr[2:0]] = cfg_wdata & write_mask[cfg_addr[2:0]];
            end

            if (fit_done) begin
                round_count = round_count + 32'd1;
                status = {8'd0, est_zero, 6'd0, single_fit, no_fit, est_sat};
                for (int c = 0; c < 8; c++) begin
                    estimates[c] = sext24(est_freq[24 * c +: 24]);
                end
                if (!no_fit) begin
                    last_origin = sext24(fit_origin);
                    last_spacing = sext24(fit_spacing);
                end
            end
        end
        cycle++;
    end

    // Stimulus helpers, all driven at the falling edge
    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            cfg_wr = 1'b0;
            cfg_rd = 1'b0;
            fit_done = 1'b0;
            out_of_turn = 1'b0;
            bad_packet = 1'b0;
            las_drop = 1'b0;
        end
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] value);
        @(negedge clk);
        cfg_wr = 1'b1;
        cfg_rd = 1'b0;
        cfg_addr = address;
        cfg_wdata = value;
        idle(1);
    endtask

    task automatic read_register(input logic [7:0] address);
        @(negedge clk);
        cfg_rd = 1'b1;
        cfg_wr = 1'b0;
        cfg_addr = address;
        cfg_wdata = $urandom();
        idle(1);
    endtask

    task automatic finish_round(input logic fit_none, input logic fit_single);
        @(negedge clk);
        for (int c = 0; c < 8; c++) begin
            est_freq[24 * c +: 24] = 24'($urandom());
        end
        est_zero = 8'($urandom());
        est_sat = 8'($urandom());
        no_fit = fit_none;
        single_fit = fit_single;
        fit_origin = 24'($urandom());
        fit_spacing = 24'($urandom());
        fit_done = 1'b1;
        idle(1);
        // The status inputs are held by their units only until the next round
        est_freq = {6{$urandom()}};
        fit_origin = 24'($urandom());
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        reference_reset();

        repeat (3) @(negedge clk);
        rst = 1'b0;
        idle(2);

        // Every address after reset
        for (int a = 0; a < 256; a++) begin
            read_register(8'(a));
        end

        // Writes to every address, then read everything back
        for (int a = 0; a < 256; a++) begin
            write_register(8'(a), $urandom());
        end
        for (int a = 0; a < 256; a++) begin
            read_register(8'(a));
        end

        // Rounds with a fit, a single-carrier fit and no fit
        finish_round(1'b0, 1'b0);
        for (int a = 8; a < 24; a++) begin
            read_register(8'(a));
        end
        finish_round(1'b0, 1'b1);
        finish_round(1'b1, 1'b0);
        for (int a = 8; a < 24; a++) begin
            read_register(8'(a));
        end

        // Counters up to saturation, with pulses together and apart
        for (int k = 0; k < 66000; k++) begin
            @(negedge clk);
            cfg_wr = 1'b0;
            cfg_rd = 1'b0;
            out_of_turn = 1'b1;
            bad_packet = (k % 3) != 0;
            las_drop = (k % 2) == 0;
            fit_done = 1'b0;
            if (k % 16384 == 0) begin
                idle(1);
                read_register(8'h09);
                read_register(8'h0A);
            end
        end
        idle(1);
        read_register(8'h09);
        read_register(8'h0A);

        // Readback with a stalled return stream; later reads are dropped
        @(negedge clk);
        ret_tready = 1'b0;
        for (int k = 0; k < 70; k++) begin
            read_register(8'($urandom_range(0, 31)));
        end
        @(negedge clk);
        ret_tready = 1'b1;
        idle(2);
        read_register(8'h0A);

        // Random traffic with a random return stream
        for (int k = 0; k < 20000; k++) begin
            @(negedge clk);
            ret_tready = $urandom_range(0, 3) != 0;
            cfg_wr = 1'b0;
            cfg_rd = 1'b0;
            case ($urandom_range(0, 9))
                0, 1: begin
                    cfg_wr = 1'b1;
                    cfg_addr = 8'($urandom_range(0, 31));
                    cfg_wdata = $urandom();
                end
                2, 3, 4: begin
                    cfg_rd = 1'b1;
                    cfg_addr = 8'($urandom_range(0, 31));
                end
                default: ;
            endcase
            out_of_turn = $urandom_range(0, 7) == 0;
            bad_packet = $urandom_range(0, 7) == 0;
            las_drop = $urandom_range(0, 7) == 0;
            fit_done = $urandom_range(0, 63) == 0;
            no_fit = 1'($urandom());
            single_fit = 1'($urandom());
            est_sat = 8'($urandom());
            est_zero = 8'($urandom());
            fit_origin = 24'($urandom());
            fit_spacing = 24'($urandom());
            est_freq = {6{$urandom()}};
            if (k == 9000 || k == 15000) begin
                rst = 1'b1;
            end else if (k == 9003 || k == 15001) begin
                rst = 1'b0;
            end
        end
        idle(4);
        @(negedge clk);
        ret_tready = 1'b1;
        idle(4);

        if (errors == 0) begin
            $display("PASS tb_foe_registers seed %0d, %0d replies, %0d dropped reads", seed, replies, drops);
        end else begin
            $display("FAIL tb_foe_registers seed %0d, %0d errors", seed, errors);
        end
        $finish;
    end

endmodule
