// Self-checking top-level testbench of rebab_foe
// The monitors update their own state in order within each edge, so blocking assignments are intended.
/* verilator lint_off BLKSEQ */
module rebab_foe_tb;
    timeunit 1ns;
    timeprecision 1ps;

    // Cycles from a block's start (phase 0) to its last Y-pass bin, T_LAST of the interface
    // specification's block schedule
    localparam longint T_LAST = 800;

    localparam longint NCO_LATENCY_LIMIT = 1024;
    localparam longint ROUND_CYCLES = 4096;
    localparam int BLOCK_CYCLES = 512;

    localparam int STIM_DEPTH = 16384;
    localparam int NCO_DEPTH = 256;
    localparam int RET_DEPTH = 1024;
    localparam int LAS_DEPTH = 256;
    localparam int BLOCK_DEPTH = 1024;

    localparam longint QUIET_CYCLES = 2500;
    localparam longint QUIET_MARGIN = 300;
    localparam int HANDSHAKE_TIMEOUT = 20000;
    localparam longint WATCHDOG_CYCLES = 400000;
    localparam int PRINT_LIMIT = 12;
    localparam real FAB_PERIOD_NS = 4.0;
    localparam real PHASE_STEP_NS = 0.5;

    // Stimulus entry kinds, bits [135:134]
    localparam logic [1:0] BEAT = 2'd0;
    localparam logic [1:0] QUIET = 2'd1;
    localparam logic [1:0] ACTION = 2'd2;
    localparam logic [1:0] SEGMENT_END = 2'd3;

    // Actions
    localparam logic [7:0] LASER_MODE = 8'h01;
    localparam logic [7:0] RETURN_MODE = 8'h02;
    localparam logic [7:0] SOURCE_MODE = 8'h03;
    localparam logic [7:0] IDLE = 8'h04;
    localparam logic [7:0] FAB_RESET = 8'h05;
    localparam logic [7:0] LASER_CHECK = 8'h06;
    localparam logic [7:0] SYNC_LAST_BIN = 8'h07;

    localparam logic [7:0] KEEP_MODE = 8'hFF;
    localparam logic [7:0] ANY_PHASE = 8'hFF;
    localparam int SOURCE_GAPS = 1;

    // Design ports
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
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]   scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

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

    // Port models
    logic [1:0]  laser_mode;
    logic [1:0]  return_mode;
    int unsigned seed;
    logic        pair_valid;
    logic [63:0] pair_data;
    int          laser_words;
    int          laser_errors;
    int          return_errors;

    tb_laser_controller u_laser (
        .fab_clk    (fab_clk),
        .fab_rst_n  (fab_rst_n),
        .las_data   (las_data),
        .las_valid  (las_valid),
        .las_ready  (las_ready),
        .mode       (laser_mode),
        .seed       (seed),
        .pair_valid (pair_valid),
        .pair_data  (pair_data),
        .words      (laser_words),
        .errors     (laser_errors)
    );

    tb_return_sink u_return (
        .clk        (clk),
        .rst_n      (rst_n),
        .ret_tdata  (ret_tdata),
        .ret_tvalid (ret_tvalid),
        .ret_tlast  (ret_tlast),
        .ret_tready (ret_tready),
        .mode       (return_mode),
        .seed       (seed),
        .errors     (return_errors)
    );

    // Run settings
    string test_name;
    string cases;
    real   period_ns;
    int    errors;
    int    printed;

    // Runs that make their own stimulus leave the scenario monitors off
    logic   own_stimulus = 1'b0;
    longint watchdog_cycles = WATCHDOG_CYCLES;

    // Scenario data of the current segment
    logic [135:0] stim_mem [0:STIM_DEPTH-1];
    logic [191:0] nco_mem [0:NCO_DEPTH-1];
    logic [31:0]  ret_mem [0:RET_DEPTH-1];
    logic [63:0]  las_mem [0:LAS_DEPTH-1];
    int           stim_count;
    int           nco_count;
    int           ret_count;
    logic [63:0]  las_expected [$];
    logic         las_subsequence;

    // Monitor state, updated at clk rising edges
    longint cycle;
    logic   core_sync1;
    logic   core_sync2;
    logic   core_sync3;
    logic   reset_seen;
    logic   reset_seen_before;
    int     release_count;
    logic   reset_strict;
    logic   armed;
    logic   accepted;

    int         monitor_index;
    logic       in_packet;
    logic [1:0] packet_type;
    logic [2:0] packet_carrier;
    int         packet_beats;
    logic [2:0] expected_carrier;

    int     committed;
    int     started;
    longint commit_cycle [0:BLOCK_DEPTH-1];
    longint start_cycle [0:BLOCK_DEPTH-1];
    logic   running;
    logic   draining;
    int     phase;
    int     finished;
    int     ring_count;
    int     rounds_started;
    int     stops;
    longint last_bin [0:BLOCK_DEPTH/8-1];

    int     nco_seen;
    longint last_event_cycle;
    int     last_event_round;
    longint latency_max;
    longint interval_max;
    longint interval_min;
    int     intervals;
    int     events_total;
    logic   last_nco_valid;
    logic [191:0] last_nco_word;

    int     ret_seen;
    longint rate_cycles;
    longint rate_beats;
    longint rate_stretches;
    logic   rate_counting;
    logic   first_beat_pending;

    int     las_seen;
    int     las_next;

    int     fab_resets_active;
    int     source_mode;
    int unsigned source_state;

    function automatic void fail(input string message);
        errors++;
        if (printed < PRINT_LIMIT) begin
            $display("BENCH FAIL %s at cycle %0d (%0.1f ns): %s", test_name, cycle, $realtime, message);
        end else if (printed == PRINT_LIMIT) begin
            $display("BENCH FAIL %s: further failures are counted but not printed", test_name);
        end
        printed++;
    endfunction

    task automatic finish_run();
        int total;
        total = errors + laser_errors + return_errors;
        if (total == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d failures (bench %0d, laser port %0d, return stream %0d)",
                     test_name, total, errors, laser_errors, return_errors);
        end
        $finish;
    endtask

    // Clocks
    initial begin
        int high_ps;
        int low_ps;
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.941;
        end
        low_ps = int'(period_ns * 1000.0) / 2;
        high_ps = int'(period_ns * 1000.0) - low_ps;
        forever begin
            #(real'(low_ps) / 1000.0);
            clk = 1'b1;
            #(real'(high_ps) / 1000.0);
            clk = 1'b0;
        end
    end

    // fab_clk starts off the clk grid so that the two never share an edge at time 0
    real fab_rise_time;

    initial begin
        fab_clk = 1'b0;
        fab_rise_time = 0.0;
        #1.3;
        forever begin
            fab_clk = 1'b1;
            #(FAB_PERIOD_NS / 2.0);
            fab_clk = 1'b0;
            #(FAB_PERIOD_NS / 2.0);
        end
    end

    always @(posedge fab_clk) begin
        fab_rise_time = $realtime;
    end

    initial begin
        cycle = 0;
        core_sync1 = 1'b0;
        core_sync2 = 1'b0;
        core_sync3 = 1'b0;
        reset_seen = 1'b1;
        reset_seen_before = 1'b1;
        release_count = 0;
        reset_strict = 1'b1;
        armed = 1'b0;
        accepted = 1'b0;
        monitor_index = 1;
        in_packet = 1'b0;
        packet_type = '0;
        packet_carrier = '0;
        packet_beats = 0;
        expected_carrier = '0;
        committed = 0;
        started = 0;
        running = 1'b0;
        draining = 1'b0;
        phase = 0;
        finished = 0;
        ring_count = 0;
        rounds_started = 0;
        stops = 0;
        nco_seen = 0;
        last_event_cycle = 0;
        last_event_round = -1;
        latency_max = 0;
        interval_max = 0;
        interval_min = 0;
        intervals = 0;
        events_total = 0;
        last_nco_valid = 1'b0;
        last_nco_word = '0;
        ret_seen = 0;
        rate_cycles = 0;
        rate_beats = 0;
        rate_stretches = 0;
        rate_counting = 1'b0;
        first_beat_pending = 1'b0;
        las_seen = 0;
        las_next = 0;
        fab_resets_active = 0;
        source_mode = 0;
        source_state = 32'h0BAD_5EED;
        errors = 0;
        printed = 0;
        stim_count = 0;
        nco_count = 0;
        ret_count = 0;
        las_subsequence = 1'b0;
    end

    function automatic void clear_schedule();
        in_packet = 1'b0;
        packet_beats = 0;
        expected_carrier = '0;
        committed = 0;
        started = 0;
        running = 1'b0;
        draining = 1'b0;
        phase = 0;
        finished = 0;
        ring_count = 0;
        rounds_started = 0;
        last_event_round = -1;
    endfunction

    // Processor start and stop, with a block starting in the cycle after the one that follows its commit
    function automatic void advance_schedule();
        if (!running || phase == BLOCK_CYCLES - 1) begin
            if (started < committed && commit_cycle[started] <= cycle - 2) begin
                start_cycle[started] = cycle;
                started++;
                running = 1'b1;
                draining = 1'b0;
                phase = 0;
                if (started % 8 == 0) begin
                    last_bin[rounds_started] = cycle + T_LAST;
                    rounds_started++;
                end
            end else if (running && !draining) begin
                draining = 1'b1;
                phase = 0;
            end else begin
                if (running) begin
                    stops++;
                end
                running = 1'b0;
            end
        end else begin
            phase++;
        end
    endfunction

    function automatic string state_name();
        if (!running) begin
            return "idle";
        end
        return draining ? "draining" : "running";
    endfunction

    // mon_tready as the specification sets it: 1 expected, 0 expected, or -1 where it is free
    function automatic int expected_ready();
        // A ring slot is free again from the cycle after the last read, in phase 508
        while (finished < started && start_cycle[finished] + 509 <= cycle) begin
            finished++;
        end
        ring_count = committed - finished;
        if (reset_seen || release_count <= 2) begin
            return reset_strict ? 0 : -1;
        end
        if (release_count <= 4) begin
            return -1;
        end
        if (running && phase % 4 == 0) begin
            return 0;
        end
        return ring_count < 4 ? 1 : 0;
    endfunction

    function automatic void take_beat();
        logic [135:0] entry;
        while (monitor_index <= stim_count && stim_mem[monitor_index][135:134] != BEAT) begin
            monitor_index++;
        end
        if (monitor_index > stim_count) begin
            fail($sformatf("a beat was taken beyond the end of the stimulus (%h)", mon_tdata));
            return;
        end
        entry = stim_mem[monitor_index];
        if ({mon_tlast, mon_tuser, mon_tdata} !== entry[133:0]) begin
            fail($sformatf("beat %0d taken as %h, stimulus has %h", monitor_index,
                           {mon_tlast, mon_tuser, mon_tdata}, entry[133:0]));
        end
        monitor_index++;

        // Packet sort, as capture does it
        if (!in_packet) begin
            in_packet = 1'b1;
            packet_type = mon_tuser[4:3];
            packet_carrier = mon_tuser[2:0];
            packet_beats = 0;
        end
        packet_beats++;
        if (mon_tlast) begin
            in_packet = 1'b0;
            if (packet_type == 2'd0 && packet_beats == 64 && packet_carrier == expected_carrier) begin
                expected_carrier = expected_carrier + 3'd1;
                if (committed < BLOCK_DEPTH) begin
                    commit_cycle[committed] = cycle;
                    committed++;
                end else begin
                    fail("too many blocks in one segment for the bench");
                end
            end
        end
    endfunction

    function automatic void take_nco_event();
        int round;
        longint latency;
        events_total++;
        if (nco_seen >= nco_count) begin
            fail($sformatf("NCO event %0d not expected (the model has %0d), words %h",
                           nco_seen + 1, nco_count, nco_word));
        end else if (nco_word !== nco_mem[nco_seen + 1]) begin
            fail($sformatf("NCO event %0d: words %h, model %h", nco_seen + 1, nco_word,
                           nco_mem[nco_seen + 1]));
        end

        // Latency from the last bin of the latest round
        round = -1;
        for (int r = 0; r < rounds_started; r++) begin
            if (last_bin[r] <= cycle) begin
                round = r;
            end
        end
        if (round < 0) begin
            fail($sformatf("NCO event %0d before the last bin of any round", nco_seen + 1));
        end else if (round == last_event_round) begin
            fail($sformatf("NCO events %0d and %0d both follow the last bin of round %0d",
                           nco_seen, nco_seen + 1, round));
        end else begin
            latency = cycle - last_bin[round];
            if (latency > latency_max) begin
                latency_max = latency;
            end
            if (latency > NCO_LATENCY_LIMIT) begin
                fail($sformatf("NCO event %0d comes %0d cycles after the last bin of round %0d",
                               nco_seen + 1, latency, round));
            end
        end
        last_event_round = round;

        if (nco_seen > 0) begin
            if (intervals == 0 || cycle - last_event_cycle > interval_max) begin
                interval_max = cycle - last_event_cycle;
            end
            if (intervals == 0 || cycle - last_event_cycle < interval_min) begin
                interval_min = cycle - last_event_cycle;
            end
            intervals++;
        end
        last_event_cycle = cycle;
        nco_seen++;
    endfunction

    always @(posedge clk) begin
        int want;
        cycle++;

        // The design's reset synchronizer
        reset_seen_before = reset_seen;
        reset_seen = !core_sync3;
        core_sync3 = core_sync2;
        core_sync2 = core_sync1;
        core_sync1 = rst_n;
        if (reset_seen) begin
            release_count = 0;
        end else if (release_count < 1000) begin
            release_count++;
        end

        accepted = mon_tvalid && (mon_tready === 1'b1);

        if (armed) begin
            if ($isunknown({mon_tready, nco_valid, nco_word})) begin
                fail($sformatf("unknown value on mon_tready, nco_valid or nco_word (%b %b %h)",
                               mon_tready, nco_valid, nco_word));
            end

            // Schedule of this cycle
            if (reset_seen) begin
                clear_schedule();
            end else begin
                advance_schedule();
            end

            want = expected_ready();
            if (want >= 0 && mon_tready !== want[0]) begin
                if (accepted && reset_seen) begin
                    fail("a beat was taken while the core is in reset");
                end else begin
                    fail($sformatf("mon_tready %b, expected %0d (%s, phase %0d, committed %0d, started %0d, released %0d)",
                                   mon_tready, want, state_name(),
                                   phase, committed, started, release_count));
                end
            end

            // Stream rate while a block is processed and the ring has room
            if (running && !draining && release_count > 4 && ring_count < 4 && mon_tvalid) begin
                if (!rate_counting) begin
                    rate_stretches++;
                end
                rate_counting = 1'b1;
                rate_cycles++;
                if (accepted) begin
                    rate_beats++;
                end
            end else begin
                rate_counting = 1'b0;
            end

            if (accepted && !reset_seen) begin
                take_beat();
                if (first_beat_pending) begin
                    $display("rebab_foe_tb: first beat after the reset taken %0d cycles after the synchronized reset ended",
                             release_count);
                    first_beat_pending = 1'b0;
                end
            end
            if (reset_seen) begin
                first_beat_pending = mon_tvalid;
            end

            // NCO words
            if (reset_seen_before) begin
                if (reset_strict && (nco_valid !== 1'b0 || nco_word !== '0)) begin
                    fail($sformatf("nco_valid %b, nco_word %h in reset", nco_valid, nco_word));
                end
            end else begin
                if (nco_valid === 1'b1) begin
                    take_nco_event();
                end else if (nco_word !== last_nco_word) begin
                    fail($sformatf("nco_word changed from %h to %h without nco_valid", last_nco_word, nco_word));
                end
                if (nco_valid === 1'b1 && last_nco_valid === 1'b1) begin
                    fail("nco_valid high for more than one cycle");
                end
            end

            // Replies
            if ((reset_seen_before || release_count == 2) && reset_strict && ret_tvalid !== 1'b0) begin
                fail("ret_tvalid high in reset or in the two cycles after it");
            end
            if (ret_tvalid === 1'b1 && ret_tready === 1'b1) begin
                if (ret_seen >= ret_count) begin
                    fail($sformatf("reply %0d (%h) not expected (the model has %0d)", ret_seen + 1,
                                   ret_tdata, ret_count));
                end else if (ret_tdata !== ret_mem[ret_seen + 1]) begin
                    fail($sformatf("reply %0d: %h, model %h", ret_seen + 1, ret_tdata, ret_mem[ret_seen + 1]));
                end
                ret_seen++;
            end
        end

        last_nco_valid = nco_valid;
        last_nco_word = nco_word;
        if (reset_seen && cycle >= 4 && !own_stimulus) begin
            armed = 1'b1;
        end
    end

    // Laser requests, compared when a pair is complete
    always @(posedge fab_clk) begin
        int found;
        if (pair_valid) begin
            las_seen++;
            found = -1;
            if (las_subsequence) begin
                for (int j = las_next; j < las_expected.size(); j++) begin
                    if (found < 0 && las_expected[j] == pair_data) begin
                        found = j;
                    end
                end
            end else if (las_next < las_expected.size() && las_expected[las_next] == pair_data) begin
                found = las_next;
            end
            if (found < 0) begin
                fail($sformatf("laser request %0d (%h) is not %s the model's requests (next is %0d of %0d)",
                               las_seen, pair_data, las_subsequence ? string'("in order among") : string'("the next of"),
                               las_next + 1, las_expected.size()));
            end else begin
                las_next = found + 1;
            end
        end
    end

    // Stimulus

    function automatic int unsigned source_random();
        source_state ^= source_state << 13;
        source_state ^= source_state >> 17;
        source_state ^= source_state << 5;
        return source_state;
    endfunction

    task automatic load_segment(input int index);
        string folder;
        folder = $sformatf("%s/%s/seg%0d", cases, test_name, index);

        stim_mem[0] = '1;
        $readmemh({folder, "/stim.hex"}, stim_mem);
        stim_count = int'(stim_mem[0]);
        if (stim_mem[0] === '1 || $isunknown(stim_mem[0]) || stim_count >= STIM_DEPTH || stim_count == 0) begin
            fail($sformatf("%s/stim.hex is missing or unreadable", folder));
            finish_run();
        end

        nco_mem[0] = '1;
        $readmemh({folder, "/nco.hex"}, nco_mem);
        nco_count = int'(nco_mem[0]);
        if (nco_mem[0] === '1 || $isunknown(nco_mem[0]) || nco_count >= NCO_DEPTH) begin
            fail($sformatf("%s/nco.hex is missing or unreadable", folder));
            finish_run();
        end

        ret_mem[0] = '1;
        $readmemh({folder, "/ret.hex"}, ret_mem);
        ret_count = int'(ret_mem[0]);
        if (ret_mem[0] === '1 || $isunknown(ret_mem[0]) || ret_count >= RET_DEPTH) begin
            fail($sformatf("%s/ret.hex is missing or unreadable", folder));
            finish_run();
        end

        las_mem[0] = '1;
        $readmemh({folder, "/las.hex"}, las_mem);
        if (las_mem[0] === '1 || $isunknown(las_mem[0]) || int'(las_mem[0]) >= LAS_DEPTH) begin
            fail($sformatf("%s/las.hex is missing or unreadable", folder));
            finish_run();
        end
        for (int i = 1; i <= int'(las_mem[0]); i++) begin
            las_expected.push_back(las_mem[i]);
        end

        monitor_index = 1;
        nco_seen = 0;
        ret_seen = 0;
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic send_beat(input logic [135:0] entry, input logic packet_start);
        int unsigned draw;
        int gap;
        int waited;
        gap = 0;
        if (source_mode == SOURCE_GAPS) begin
            draw = source_random();
            if (packet_start && draw % 3 == 0) begin
                gap = 1 + int'((draw >> 8) % 40);
            end else if (draw % 8 == 1) begin
                gap = 1 + int'((draw >> 8) % 6);
            end
        end
        if (gap > 0) begin
            mon_tvalid = 1'b0;
            wait_cycles(gap);
        end

        mon_tdata = entry[127:0];
        mon_tuser = entry[132:128];
        mon_tlast = entry[133];
        mon_tvalid = 1'b1;
        waited = 0;
        do begin
            @(negedge clk);
            waited++;
            if (waited > HANDSHAKE_TIMEOUT) begin
                fail($sformatf("no handshake for %0d cycles on beat %h", waited, entry[133:0]));
                finish_run();
            end
        end while (!accepted);
        mon_tvalid = 1'b0;
    endtask

    task automatic wait_quiet(input logic [135:0] entry);
        longint begin_cycle;
        longint target;
        int low;
        int high;
        mon_tvalid = 1'b0;
        begin_cycle = cycle;
        forever begin
            @(negedge clk);
            target = begin_cycle + QUIET_CYCLES;
            if (started > 0 && start_cycle[started - 1] + T_LAST + NCO_LATENCY_LIMIT + QUIET_MARGIN > target) begin
                target = start_cycle[started - 1] + T_LAST + NCO_LATENCY_LIMIT + QUIET_MARGIN;
            end
            if (started == committed && cycle >= target && fab_resets_active == 0) begin
                break;
            end
            if (cycle - begin_cycle > WATCHDOG_CYCLES / 4) begin
                fail("the design does not go quiet");
                finish_run();
            end
        end

        low = int'(entry[47:32]);
        high = int'(entry[63:48]);
        if (nco_seen != int'(entry[15:0])) begin
            fail($sformatf("quiet point: %0d NCO events in this segment, the model has %0d", nco_seen, entry[15:0]));
        end
        if (ret_seen != int'(entry[31:16])) begin
            fail($sformatf("quiet point: %0d replies in this segment, the model has %0d", ret_seen, entry[31:16]));
        end
        if (las_seen < low || las_seen > high) begin
            if (low == high) begin
                fail($sformatf("quiet point: %0d laser requests, expected %0d", las_seen, low));
            end else begin
                fail($sformatf("quiet point: %0d laser requests, expected %0d to %0d", las_seen, low, high));
            end
        end
    endtask

    task automatic pulse_fab_reset(input int width, input logic [7:0] mode_after, input longint delay);
        fab_resets_active++;
        fork
            begin
                automatic int fab_cycles = width;
                automatic logic [7:0] mode = mode_after;
                automatic int wait_for = int'(delay);
                wait_cycles(wait_for);
                @(negedge fab_clk);
                fab_rst_n = 1'b0;
                repeat (fab_cycles - 1) @(negedge fab_clk);

                // The ready policy changes a cycle early so that it holds from the first cycle after the reset
                if (mode != KEEP_MODE) begin
                    laser_mode = mode[1:0];
                end
                @(negedge fab_clk);
                fab_rst_n = 1'b1;
                repeat (4) @(negedge fab_clk);
                fab_resets_active--;
            end
        join_none
    endtask

    task automatic do_action(input logic [135:0] entry);
        logic [7:0] opcode;
        logic [7:0] a;
        int b;
        longint n;
        int target;
        opcode = entry[7:0];
        a = entry[15:8];
        b = int'(entry[31:16]);
        n = longint'(entry[63:32]);
        case (opcode)
            LASER_MODE: laser_mode = a[1:0];
            RETURN_MODE: return_mode = a[1:0];
            SOURCE_MODE: source_mode = int'(a);
            IDLE: begin
                mon_tvalid = 1'b0;
                wait_cycles(int'(n));
            end
            FAB_RESET: pulse_fab_reset(b, a, n);
            LASER_CHECK: las_subsequence = a[0];
            SYNC_LAST_BIN: begin
                mon_tvalid = 1'b0;
                target = committed - 1;
                while (started <= target) begin
                    @(negedge clk);
                end
                while (cycle < start_cycle[target] + T_LAST + n) begin
                    @(negedge clk);
                end
            end
            default: begin
                fail($sformatf("unknown action %h in the stimulus", opcode));
                finish_run();
            end
        endcase
    endtask

    // Core reset, released so that the next segment's first beat is first offered in reset
    task automatic pulse_core_reset(input int width, input logic [7:0] step);
        real offset;
        @(negedge clk);
        if (step != ANY_PHASE) begin
            forever begin
                offset = $realtime - fab_rise_time;
                if (offset >= PHASE_STEP_NS * step && offset < PHASE_STEP_NS * (step + 1)) begin
                    break;
                end
                @(negedge clk);
            end
        end
        if (step != ANY_PHASE) begin
            $display("rebab_foe_tb: core reset of %0d cycles, %0.3f ns after a fab_clk rising edge", width,
                     $realtime - fab_rise_time);
        end
        reset_strict = width >= 2;
        rst_n = 1'b0;
        for (int k = 1; k <= (width > 3 ? width : 3); k++) begin
            @(negedge clk);
            if (k == width) begin
                rst_n = 1'b1;
            end
        end
    endtask

    // Runs one segment, returns whether another follows
    task automatic run_segment(output logic more);
        logic [135:0] entry;
        logic packet_start;
        packet_start = 1'b1;
        more = 1'b0;
        for (int index = 1; index <= stim_count; index++) begin
            entry = stim_mem[index];
            case (entry[135:134])
                BEAT: begin
                    send_beat(entry, packet_start);
                    packet_start = entry[133];
                end
                QUIET: wait_quiet(entry);
                ACTION: do_action(entry);
                SEGMENT_END: begin
                    more = entry[0];
                    if (more) begin
                        pulse_core_reset(int'(entry[15:8]), entry[23:16]);
                    end
                    return;
                end
            endcase
        end
        fail("the stimulus has no end marker");
        finish_run();
    endtask

    // Laser drops. The controller holds las_ready low while the fit makes more than 1,024
    // requests, one per round, and LASER_DROPS is read back at quiet points. Each carrier
    // sends the same tone in every block, so every round must give the same NCO words.
    // +rounds=N sets the number of rounds. Saturation needs 65,541 of them (about 270
    // million cycles), far beyond the default.
    localparam int KEPT_REQUESTS = 5;
    localparam int DROP_ROUNDS = 1030;
    localparam int SATURATED_DROPS = 65535;
    localparam longint QUIET_POINT_CYCLES = 5000;
    localparam real TONE_AMPLITUDE = 90.0;
    localparam real TONE_ORIGIN_BINS = 10.3;
    localparam real TONE_SPACING_BINS = 3.1;
    localparam logic [31:0] DROP_TARGET_ORIGIN = 32'h0002_0000;
    localparam logic [31:0] DROP_TARGET_SPACING = 32'hFFFF_F000;
    localparam logic [1:0] LASER_READY_HIGH = 2'd0;
    localparam logic [1:0] LASER_READY_LOW = 2'd2;

    localparam logic [7:0] ADDR_WEIGHT_LO = 8'h02;
    localparam logic [7:0] ADDR_WEIGHT_HI = 8'h03;
    localparam logic [7:0] ADDR_TARGET_ORIGIN = 8'h06;
    localparam logic [7:0] ADDR_TARGET_SPACING = 8'h07;
    localparam logic [7:0] ADDR_OTHER_DROPS = 8'h0A;
    localparam logic [7:0] ADDR_ROUNDS = 8'h0B;

    logic [127:0] tone_beat [0:511];
    logic         counting_fits = 1'b0;
    int           fits_seen = 0;
    logic [191:0] first_words;
    logic [63:0]  kept_requests [0:KEPT_REQUESTS-1];

    // Request of a fit as the laser port must send it, from the NCO words of the same fit
    function automatic logic [63:0] laser_request(input logic [191:0] words);
        logic [23:0] origin;
        logic [23:0] spacing;
        origin = -words[23:0];
        spacing = words[23:0] - words[47:24];
        return {32'($signed(origin)) - DROP_TARGET_ORIGIN, 32'($signed(spacing)) - DROP_TARGET_SPACING};
    endfunction

    always @(posedge clk) begin
        if (counting_fits && nco_valid === 1'b1) begin
            if (fits_seen == 0) begin
                first_words = nco_word;
            end else if (nco_word !== first_words) begin
                fail($sformatf("NCO event %0d: words %h, the first round gave %h", fits_seen + 1, nco_word,
                               first_words));
            end
            if (fits_seen < KEPT_REQUESTS) begin
                kept_requests[fits_seen] = laser_request(nco_word);
            end
            fits_seen++;
        end
    end

    // Carrier c at TONE_ORIGIN_BINS + c * TONE_SPACING_BINS, the same on both polarizations
    function automatic void make_tones();
        real offset_bins;
        real angle;
        int  i_value;
        int  q_value;
        for (int c = 0; c < 8; c++) begin
            offset_bins = TONE_ORIGIN_BINS + TONE_SPACING_BINS * real'(c);
            for (int k = 0; k < 64; k++) begin
                tone_beat[64 * c + k] = '0;
                for (int s = 0; s < 4; s++) begin
                    angle = 2.0 * 3.141592653589793 * offset_bins * real'(4 * k + s) / 1024.0;
                    i_value = int'(TONE_AMPLITUDE * $cos(angle));
                    q_value = int'(TONE_AMPLITUDE * $sin(angle));
                    for (int p = 0; p < 2; p++) begin
                        tone_beat[64 * c + k][32 * s + 16 * p +: 8] = 8'(i_value);
                        tone_beat[64 * c + k][32 * s + 16 * p + 8 +: 8] = 8'(q_value);
                    end
                end
            end
        end
    endfunction

    task automatic write_register(input logic [7:0] address, input logic [31:0] value);
        send_beat({BEAT, 1'b1, 2'd1, 3'd0, 64'd0, value, 24'd0, address}, 1'b1);
    endtask

    task automatic read_register(input logic [7:0] address, output logic [31:0] value);
        int waited;
        send_beat({BEAT, 1'b1, 2'd2, 3'd0, 64'd0, 32'd0, 24'd0, address}, 1'b1);
        waited = 0;
        while (!(ret_tvalid === 1'b1 && ret_tready === 1'b1)) begin
            @(negedge clk);
            waited++;
            if (waited > HANDSHAKE_TIMEOUT) begin
                fail($sformatf("no reply to the read of register %h", address));
                finish_run();
            end
        end
        value = ret_tdata;
        @(negedge clk);
    endtask

    task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input string name);
        logic [31:0] value;
        read_register(address, value);
        if (value !== expected) begin
            fail($sformatf("%s reads %h after %0d fits, expected %h", name, value, fits_seen, expected));
        end else begin
            $display("rebab_foe_tb: %s %h after %0d fits", name, value, fits_seen);
        end
    endtask

    task automatic send_round();
        for (int c = 0; c < 8; c++) begin
            for (int k = 0; k < 64; k++) begin
                send_beat({BEAT, k == 63, 2'd0, 3'(c), tone_beat[64 * c + k]}, k == 0);
            end
        end
    endtask

    task automatic run_laser_drops();
        int     rounds;
        int     sent;
        int     drops;
        int     points [$];
        int     candidates [$];
        longint begin_cycle;
        if (!$value$plusargs("rounds=%d", rounds)) begin
            rounds = DROP_ROUNDS;
        end

        // Quiet points around the first drop, bit 10 of the count and saturation, and the end
        candidates = '{KEPT_REQUESTS, KEPT_REQUESTS + 1, KEPT_REQUESTS + 1023, KEPT_REQUESTS + 1024,
                       KEPT_REQUESTS + 1025, KEPT_REQUESTS + SATURATED_DROPS - 1,
                       KEPT_REQUESTS + SATURATED_DROPS, KEPT_REQUESTS + SATURATED_DROPS + 1};
        foreach (candidates[i]) begin
            if (candidates[i] < rounds) begin
                points.push_back(candidates[i]);
            end
        end
        points.push_back(rounds);
        watchdog_cycles = longint'(rounds) * (ROUND_CYCLES + 64) + longint'(points.size()) * QUIET_POINT_CYCLES
                        + QUIET_CYCLES;
        $display("rebab_foe_tb: %0d rounds with las_ready low, %0d quiet points", rounds, points.size());

        // Outputs count once the power-on reset has acted
        counting_fits = 1'b1;
        make_tones();
        write_register(ADDR_WEIGHT_LO, 32'h0101_0101);
        write_register(ADDR_WEIGHT_HI, 32'h0101_0101);
        write_register(ADDR_TARGET_ORIGIN, DROP_TARGET_ORIGIN);
        write_register(ADDR_TARGET_SPACING, DROP_TARGET_SPACING);

        sent = 0;
        foreach (points[i]) begin
            while (sent < points[i]) begin
                send_round();
                sent++;
            end

            // Every round has made its request once its NCO words are out
            begin_cycle = cycle;
            while (fits_seen < sent) begin
                @(negedge clk);
                if (cycle - begin_cycle > 2 * ROUND_CYCLES) begin
                    fail($sformatf("%0d NCO events after %0d rounds", fits_seen, sent));
                    finish_run();
                end
            end
            repeat (16) @(negedge clk);
            if (fits_seen != sent) begin
                fail($sformatf("%0d NCO events after %0d rounds", fits_seen, sent));
            end
            drops = sent - KEPT_REQUESTS;
            if (drops < 0) begin
                drops = 0;
            end else if (drops > SATURATED_DROPS) begin
                drops = SATURATED_DROPS;
            end
            check_register(ADDR_OTHER_DROPS, {16'd0, 16'(drops)}, "OTHER_DROPS");
            check_register(ADDR_ROUNDS, 32'(sent), "ROUNDS");
        end

        // Released, the port sends the five kept requests and nothing else
        if (las_valid !== 1'b1) begin
            fail("no laser request is waiting at the end");
        end
        for (int i = 0; i < KEPT_REQUESTS; i++) begin
            las_expected.push_back(kept_requests[i]);
        end
        laser_mode = LASER_READY_HIGH;
        repeat (400) @(negedge clk);
        if (las_seen != KEPT_REQUESTS || las_valid !== 1'b0) begin
            fail($sformatf("%0d laser requests after the release (las_valid %b), expected %0d",
                           las_seen, las_valid, KEPT_REQUESTS));
        end
        check_register(ADDR_OTHER_DROPS, {16'd0, 16'(drops)}, "OTHER_DROPS");
        $display("rebab_foe_tb: %0d clk cycles, %0d NCO events, %0d laser requests in %0d words, %0d dropped",
                 cycle, fits_seen, las_seen, laser_words, drops);
        $display("rebab_foe_tb: NCO words of every round %h, kept request %h", first_words, kept_requests[0]);
    endtask

    // Main sequence
    initial begin
        logic more;
        int segment;
        longint commit_interval_max;
        commit_interval_max = 0;
        rst_n = 1'b0;
        fab_rst_n = 1'b0;
        mon_tdata = '0;
        mon_tuser = '0;
        mon_tvalid = 1'b0;
        mon_tlast = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        laser_mode = 2'd0;
        return_mode = 2'd0;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "";
        end
        if (!$value$plusargs("cases=%s", cases)) begin
            cases = "tests/cases";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        source_state = source_state ^ (seed * 32'h9E37_79B9);
        if (test_name == "") begin
            $display("BENCH FAIL no +test=NAME given");
            $finish;
        end
        $display("rebab_foe_tb: test %s, seed %0d, clk period %0.3f ns, cases in %s", test_name, seed,
                 period_ns, cases);

        if (test_name == "laser_drops") begin
            own_stimulus = 1'b1;
            laser_mode = LASER_READY_LOW;
        end else begin
            segment = 0;
            load_segment(segment);
        end

        // Power-on reset of both domains
        repeat (10) @(negedge clk);
        @(negedge fab_clk);
        fab_rst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;

        if (own_stimulus) begin
            run_laser_drops();
        end else begin
            forever begin
                run_segment(more);
                if (!more) begin
                    break;
                end
                segment++;
                load_segment(segment);
            end

            // Final counts
            if (nco_seen != nco_count) begin
                fail($sformatf("%0d NCO events in the last segment, the model has %0d", nco_seen, nco_count));
            end
            if (ret_seen != ret_count) begin
                fail($sformatf("%0d replies in the last segment, the model has %0d", ret_seen, ret_count));
            end

            $display("rebab_foe_tb: %0d clk cycles, %0d NCO events, %0d laser requests in %0d words, largest NCO latency %0d cycles (T_LAST %0d)",
                     cycle, events_total, las_seen, laser_words, latency_max, T_LAST);
            if (rate_cycles > 0) begin
                $display("rebab_foe_tb: stream took %0d beats in %0d offered cycles (%0d stretches) while a block was processed",
                         rate_beats, rate_cycles, rate_stretches);
            end
            $display("rebab_foe_tb: the processor stopped %0d times", stops);
            if (test_name == "stalls" && stops < 2) begin
                fail("the gaps did not let the processor drain and stop twice");
            end
            if (test_name == "workload") begin
                // Three beats in four cycles, give or take one beat at the ends of each stretch
                if (rate_cycles < 1000 || 4 * rate_beats < 3 * rate_cycles - 4 * rate_stretches
                    || 4 * rate_beats > 3 * rate_cycles + 4 * rate_stretches) begin
                    fail($sformatf("the stream took %0d beats in %0d cycles, not three in four", rate_beats, rate_cycles));
                end
                if (interval_max > ROUND_CYCLES) begin
                    fail($sformatf("NCO events are up to %0d cycles apart in sustained traffic", interval_max));
                end
                // Commit-to-commit of carrier 0 over rounds 1 onwards, for comparison
                for (int r = 1; 8 * r + 8 < committed; r++) begin
                    if (commit_cycle[8 * r + 8] - commit_cycle[8 * r] > commit_interval_max) begin
                        commit_interval_max = commit_cycle[8 * r + 8] - commit_cycle[8 * r];
                    end
                end
                $display("rebab_foe_tb: NCO events %0d to %0d cycles apart, carrier 0 commits at most %0d apart",
                         interval_min, interval_max, commit_interval_max);
                if (intervals == 0) begin
                    fail("fewer than two NCO events, so round_cycles and nco_latency_cycles are not measured");
                end else begin
                    $display("FIGURE round_cycles %0d", interval_max);
                    $display("FIGURE nco_latency_cycles %0d", latency_max);
                end
            end
        end
        finish_run();
    end

    // Watchdog
    initial begin
        wait (cycle >= watchdog_cycles);
        fail($sformatf("watchdog: the run is still going after %0d cycles", watchdog_cycles));
        finish_run();
    end

endmodule
