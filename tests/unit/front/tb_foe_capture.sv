// Unit testbench of the capture unit and its block sequencer

module tb_foe_capture;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #1 clk = ~clk;

    // Device under test
    logic [127:0] mon_tdata = '0;
    logic [4:0]   mon_tuser = '0;
    logic         mon_tvalid = 1'b0;
    logic         mon_tlast = 1'b0;
    logic         mon_tready;
    logic         run;
    logic         sym_valid;
    logic [7:0]   sym_i;
    logic [7:0]   sym_q;
    logic [7:0]   sym_index;
    logic         sym_pass;
    logic [2:0]   sym_carrier;
    logic         cfg_wr;
    logic         cfg_rd;
    logic [7:0]   cfg_addr;
    logic [31:0]  cfg_wdata;
    logic         out_of_turn;
    logic         bad_packet;

    foe_capture dut (
        .clk         (clk),
        .rst         (rst),
        .rst_next    (rst),
        .scan_en     (1'b0),
        .mon_tdata   (mon_tdata),
        .mon_tuser   (mon_tuser),
        .mon_tvalid  (mon_tvalid),
        .mon_tlast   (mon_tlast),
        .mon_tready  (mon_tready),
        .run         (run),
        .sym_valid   (sym_valid),
        .sym_i       (sym_i),
        .sym_q       (sym_q),
        .sym_index   (sym_index),
        .sym_pass    (sym_pass),
        .sym_carrier (sym_carrier),
        .cfg_wr      (cfg_wr),
        .cfg_rd      (cfg_rd),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .out_of_turn (out_of_turn),
        .bad_packet  (bad_packet)
    );

    // Stimulus queue
    typedef struct packed {
        logic [127:0] data;
        logic [4:0]   user;
        logic         last;
    } beat_t;

    beat_t beats[$];
    int    valid_percent = 100;
    int    errors = 0;
    int    seed = 1;

    function automatic logic [127:0] random_data();
        return {$urandom(), $urandom(), $urandom(), $urandom()};
    endfunction

    task automatic add_packet(input logic [1:0] kind, input logic [2:0] carrier, input int length);
        beat_t beat;
        for (int k = 0; k < length; k++) begin
            beat.data = random_data();
            beat.user = {kind, carrier};
            beat.last = (k == length - 1);
            beats.push_back(beat);
        end
    endtask

    task automatic add_config(input logic [1:0] kind, input logic [7:0] address, input logic [31:0] value);
        beat_t beat;
        beat.data = random_data();
        beat.data[7:0] = address;
        beat.data[63:32] = value;
        beat.user = {kind, 3'($urandom_range(0, 7))};
        beat.last = 1'b1;
        beats.push_back(beat);
    endtask

    // Reference state
    typedef struct packed {
        logic [7:0] i;
        logic [7:0] q;
        logic [7:0] index;
        logic       pass;
        logic [2:0] carrier;
    } symbol_t;

    longint  cycle = 0;
    symbol_t expected_symbols[longint];
    longint  commit_cycles[$];
    longint  start_cycles[$];
    beat_t   packet[$];
    logic [2:0] expected_carrier = 3'd0;
    logic    reset_history[3] = '{1'b1, 1'b1, 1'b1};

    logic       expect_cfg_wr = 1'b0;
    logic       expect_cfg_rd = 1'b0;
    logic       expect_out_of_turn = 1'b0;
    logic       expect_bad = 1'b0;
    logic [7:0] expect_addr;
    logic [31:0] expect_wdata;

    int blocks_committed = 0;
    int out_of_turn_seen = 0;
    int bad_seen = 0;
    int config_seen = 0;
    int last_gap = 0;
    int gaps_512 = 0;

    // First cycle of block b: S_b = C_b + 2 after a stop, else the next free
    // 512-cycle boundary of the running sequence (a drain period counts as one)
    function automatic longint schedule_start(input longint commit_cycle);
        longint previous;
        if (start_cycles.size() == 0) begin
            return commit_cycle + 2;
        end
        previous = start_cycles[$];
        if (commit_cycle + 2 > previous + 1024) begin
            return commit_cycle + 2;
        end
        if (commit_cycle + 2 <= previous + 512) begin
            return previous + 512;
        end
        return previous + 1024;
    endfunction

    task automatic commit_block(input longint commit_cycle);
        longint start;
        symbol_t symbol;
        start = schedule_start(commit_cycle);
        if (start_cycles.size() != 0) begin
            last_gap = int'(start - start_cycles[$]);
            if (last_gap == 512) begin
                gaps_512++;
            end
        end
        commit_cycles.push_back(commit_cycle);
        start_cycles.push_back(start);
        for (int pass = 0; pass < 2; pass++) begin
            for (int n = 0; n < 256; n++) begin
                symbol.i = packet[n / 4].data[32 * (n % 4) + 16 * pass +: 8];
                symbol.q = packet[n / 4].data[32 * (n % 4) + 16 * pass + 8 +: 8];
                symbol.index = 8'(n);
                symbol.pass = 1'(pass);
                symbol.carrier = expected_carrier;
                expected_symbols[start + 256 * pass + n + 3] = symbol;
            end
        end
        blocks_committed++;
    endtask

    task automatic take_packet(input longint handshake_cycle);
        logic [1:0] kind;
        kind = packet[0].user[4:3];
        if (kind == 2'd0 && packet.size() == 64) begin
            if (packet[0].user[2:0] == expected_carrier) begin
                commit_block(handshake_cycle);
                expected_carrier = expected_carrier + 3'd1;
            end else begin
                expect_out_of_turn = 1'b1;
            end
        end else if (kind == 2'd1 && packet.size() == 1) begin
            expect_cfg_wr = 1'b1;
            expect_addr = packet[0].data[7:0];
            expect_wdata = packet[0].data[63:32];
        end else if (kind == 2'd2 && packet.size() == 1) begin
            expect_cfg_rd = 1'b1;
            expect_addr = packet[0].data[7:0];
        end else begin
            expect_bad = 1'b1;
        end
        packet.delete();
    endtask

    function automatic void reference_reset();
        expected_symbols.delete();
        commit_cycles.delete();
        start_cycles.delete();
        packet.delete();
        expected_carrier = 3'd0;
        expect_cfg_wr = 1'b0;
        expect_cfg_rd = 1'b0;
        expect_out_of_turn = 1'b0;
        expect_bad = 1'b0;
    endfunction

    // Expected sequencer outputs in the current cycle
    function automatic logic expected_run();
        for (int b = start_cycles.size() - 1; b >= 0; b--) begin
            if (start_cycles[b] <= cycle) begin
                return cycle - start_cycles[b] < 1024;
            end
        end
        return 1'b0;
    endfunction

    function automatic int expected_phase();
        for (int b = start_cycles.size() - 1; b >= 0; b--) begin
            if (start_cycles[b] <= cycle) begin
                return int'((cycle - start_cycles[b]) % 512);
            end
        end
        return 0;
    endfunction

    // Blocks committed by the end of the last cycle and not yet released
    function automatic int expected_ring_count();
        int count;
        count = 0;
        for (int b = 0; b < commit_cycles.size(); b++) begin
            if (commit_cycles[b] <= cycle - 1 && start_cycles[b] + 508 > cycle - 1) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic logic expected_ready();
        logic read_slot;
        read_slot = expected_run() && (expected_phase() % 4 == 0);
        return !reset_history[1] && !reset_history[2] && !read_slot && expected_ring_count() < 4;
    endfunction

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    // Checks and reference, once per cycle
    always @(posedge clk) begin
        logic handshake;
        handshake = mon_tvalid && mon_tready;
        reset_history[0] = rst;

        if (mon_tready !== expected_ready()) begin
            fail($sformatf("mon_tready %b, expected %b (ring %0d)", mon_tready, expected_ready(), expected_ring_count()));
        end
        if (run !== expected_run()) begin
            fail($sformatf("run %b, expected %b", run, expected_run()));
        end else if (run && int'(dut.u_sequencer.phase) != expected_phase()) begin
            fail($sformatf("phase %0d, expected %0d", dut.u_sequencer.phase, expected_phase()));
        end

        if (expected_symbols.exists(cycle)) begin
            if (!sym_valid || {sym_i, sym_q, sym_index, sym_pass, sym_carrier} !== expected_symbols[cycle]) begin
                fail($sformatf("symbol %b %h %h %0d %b %0d, expected %h", sym_valid, sym_i, sym_q, sym_index,
                               sym_pass, sym_carrier, expected_symbols[cycle]));
            end
            expected_symbols.delete(cycle);
        end else if (sym_valid !== 1'b0) begin
            fail("unexpected symbol");
        end
        if (sym_valid && !run) begin
            fail("symbol outside a run cycle");
        end

        if (cfg_wr !== expect_cfg_wr || cfg_rd !== expect_cfg_rd) begin
            fail($sformatf("cfg_wr %b cfg_rd %b, expected %b %b", cfg_wr, cfg_rd, expect_cfg_wr, expect_cfg_rd));
        end else if (cfg_wr && (cfg_addr !== expect_addr || cfg_wdata !== expect_wdata)) begin
            fail("configuration write address or data");
        end else if (cfg_rd && cfg_addr !== expect_addr) begin
            fail("configuration read address");
        end
        if (out_of_turn !== expect_out_of_turn) begin
            fail($sformatf("out_of_turn %b, expected %b", out_of_turn, expect_out_of_turn));
        end
        if (bad_packet !== expect_bad) begin
            fail($sformatf("bad_packet %b, expected %b", bad_packet, expect_bad));
        end
        out_of_turn_seen += int'(out_of_turn);
        bad_seen += int'(bad_packet);
        config_seen += int'(cfg_wr || cfg_rd);
        expect_cfg_wr = 1'b0;
        expect_cfg_rd = 1'b0;
        expect_out_of_turn = 1'b0;
        expect_bad = 1'b0;

        if (rst) begin
            reference_reset();
        end else if (handshake) begin
            packet.push_back(beats[0]);
            if (beats[0].last) begin
                take_packet(cycle);
            end
        end

        if (handshake) begin
            void'(beats.pop_front());
        end

        reset_history[2] = reset_history[1];
        reset_history[1] = reset_history[0];
        cycle++;

        // Drive the next cycle; a beat once offered is held until taken
        if ((mon_tvalid && !handshake) || (beats.size() != 0 && $urandom_range(1, 100) <= valid_percent)) begin
            mon_tvalid <= beats.size() != 0;
            mon_tdata <= beats[0].data;
            mon_tuser <= beats[0].user;
            mon_tlast <= beats[0].last;
        end else begin
            mon_tvalid <= 1'b0;
            mon_tdata <= random_data();
            mon_tuser <= 5'($urandom());
            mon_tlast <= 1'($urandom());
        end
    end

    task automatic wait_quiet();
        while (beats.size() != 0 || expected_symbols.size() != 0 || run) begin
            @(posedge clk);
        end
        repeat (4) @(posedge clk);
    endtask

    task automatic reset_for(input int length);
        @(negedge clk);
        rst = 1'b1;
        repeat (length) @(negedge clk);
        rst = 1'b0;
    endtask

    task automatic random_packet(input int mix);
        int choice;
        choice = $urandom_range(1, 100);
        if (choice <= mix) begin
            add_packet(2'd0, expected_carrier_of_queue(), 64);
        end else if (choice <= mix + 6) begin
            add_packet(2'd0, expected_carrier_of_queue() + 3'($urandom_range(1, 7)), 64);
        end else if (choice <= mix + 10) begin
            add_packet(2'd0, expected_carrier_of_queue(), $urandom_range(1, 63));
        end else if (choice <= mix + 14) begin
            add_packet(2'd0, expected_carrier_of_queue(), $urandom_range(65, 70));
        end else if (choice <= mix + 22) begin
            add_config(2'd1, 8'($urandom()), $urandom());
        end else if (choice <= mix + 29) begin
            add_config(2'd2, 8'($urandom()), $urandom());
        end else if (choice <= mix + 31) begin
            add_packet(2'd3, 3'($urandom()), $urandom_range(1, 3));
        end else begin
            add_packet(2'($urandom_range(1, 2)), 3'd0, $urandom_range(2, 3));
        end
    endtask

    // Carrier the next good block in the queue must carry
    logic [2:0] queued_carrier = 3'd0;

    function automatic logic [2:0] expected_carrier_of_queue();
        return queued_carrier;
    endfunction

    // Keep only the rest of the packet on the bus, as a source would after a reset
    task automatic drop_queued_packets();
        int keep;
        keep = 0;
        while (keep < beats.size() && !beats[keep].last) begin
            keep++;
        end
        while (beats.size() > keep + 1) begin
            void'(beats.pop_back());
        end
    endtask

    task automatic queue_good_blocks(input int count);
        for (int b = 0; b < count; b++) begin
            add_packet(2'd0, queued_carrier, 64);
            queued_carrier = queued_carrier + 3'd1;
        end
    endtask

    initial begin
        int scenario_errors;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));

        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (3) @(posedge clk);

        // Sustained blocks from a source that is never idle
        valid_percent = 100;
        queue_good_blocks(24);
        wait_quiet();
        if (gaps_512 < 20) begin
            fail($sformatf("only %0d back-to-back block starts", gaps_512));
        end
        $display("sustained: %0d blocks, %0d starts 512 cycles apart", blocks_committed, gaps_512);

        // Random packet mix at several source rates, with pauses
        for (int round = 0; round < 12; round++) begin
            valid_percent = (round % 3 == 0) ? 30 : ((round % 3 == 1) ? 75 : 100);
            for (int k = 0; k < 12; k++) begin
                int first_new;
                first_new = beats.size();
                random_packet(55);
                if (beats.size() - first_new == 64 && beats[first_new].user[2:0] == queued_carrier
                        && beats[first_new].user[4:3] == 2'd0) begin
                    queued_carrier = queued_carrier + 3'd1;
                end
            end
            while (beats.size() != 0) begin
                @(posedge clk);
            end
            repeat ($urandom_range(0, 1600)) @(posedge clk);
        end
        wait_quiet();
        $display("mixed: %0d blocks, %0d out of turn, %0d bad, %0d config", blocks_committed, out_of_turn_seen,
                 bad_seen, config_seen);

        // Core resets in mid-traffic; the source finishes its packet afterwards
        for (int k = 0; k < 16; k++) begin
            valid_percent = (k % 2 == 0) ? 100 : 60;
            queue_good_blocks(6);
            repeat ($urandom_range(20, 2500)) @(posedge clk);
            reset_for($urandom_range(1, 4));
            queued_carrier = 3'd0;
            drop_queued_packets();
            while (beats.size() != 0) begin
                @(posedge clk);
            end
            queue_good_blocks(3);
            wait_quiet();
        end
        $display("resets: %0d blocks, %0d bad", blocks_committed, bad_seen);

        // Access in the first cycle after reset, source already waiting
        valid_percent = 100;
        @(negedge clk);
        rst = 1'b1;
        queued_carrier = 3'd0;
        queue_good_blocks(2);
        add_config(2'd2, 8'h00, 32'd0);
        repeat (3) @(negedge clk);
        rst = 1'b0;
        wait_quiet();

        scenario_errors = errors;
        if (scenario_errors == 0) begin
            $display("PASS tb_foe_capture seed %0d, %0d blocks", seed, blocks_committed);
        end else begin
            $display("FAIL tb_foe_capture seed %0d, %0d errors", seed, scenario_errors);
        end
        $finish;
    end

    initial begin
        #100000000;
        $display("FAIL tb_foe_capture time-out");
        $finish;
    end

endmodule
